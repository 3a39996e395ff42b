.. ===========================================================================
.. 17_eco_revision.rst    Trial metal ECO: REVISION 0x01 on release 1.4
.. ===========================================================================

=====================================
Run 17: metal ECO trial ``revision``
=====================================

1. Change
=========

The trial sets REVISION to 0x01 by moving the wire of bit 0 from its
tie-low to the tie-high beside it, with the change list and RTL patch of
release 1.3 unchanged (``eco/revision``). The list names only RTL names (the
tie cells and ``u_config.revision[0]``), so it held through the rebuild.
The base is ``build/eco_base``, a copy of the 1.4 build whose DEF equals
that of the recording and release runs (``d434abef102e...``), and the stage ran as::

    make eco-metal ECO_TRIAL=revision ECO_BASE=build/eco_base THREADS=4

==========================================  ===============================================
Object                                      Change
==========================================  ===============================================
``u_config.u_revision.g_bit[0].u_low``      L disconnected, output left open
``u_config.u_revision.g_bit[0].u_high``     H moved from its open net to ``u_config.revision[0]``
``u_config.revision[0]``                    rerouted, 1 net, in 1.6 to 3.2 s
``u_config._0658_``                         removed, the open net of the tie-high
==========================================  ===============================================

2. Timing
=========

A tie has no timing arc. On this base ``u_config.revision[0]`` reaches the
read multiplexer through an inverter, which the timer holds constant, so
the stage found no path through the changed pin at either corner. The path
from the multiplexer on is the base's: ``ring_clk``, 10 ns.

3. Unit comparison
==================

.. code-block:: text

   bis_config               702     702       8    231    231      1 patched
   PASS no cell or register cone differs outside the patched modules

4. Sign-off
===========

.. code-block:: text

   signoff run signoff/bis_eco.toml -D trial=revision \
       --only frozen,equiv,drc,lvs,routing,slack,rtl --out build/signoff/eco_revision

   PASS  equiv        6 of 6 items passed, 103 s
   PASS  frozen       7 of 7 items passed, 148 s
   PASS  slack        42 of 42 items passed, 195 s
   PASS  lvs          7 of 7 items passed, 222 s
   PASS  rtl          7 of 7 items passed, 286 s
   PASS  routing      6 of 6 items passed, 318 s
   PASS  drc          3 of 3 items passed, 520 s
   figures: wire_length_um=5.0936e+05 period_ns=1.111 setup_slack_ns=0.086521 hold_slack_ns=0.007577
   SIGNOFF PARTIAL bis-revision (not signed off): 7 passed

The locked bench expects REVISION to read 0 at address 0x07, so its
register read fails on this trial by design, and it was not run.
