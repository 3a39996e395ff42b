.. ===========================================================================
.. 19_eco_revision.rst    Trial metal ECO: REVISION 0x01 on the 1,000 MHz base
.. ===========================================================================

=====================================
Run 19: metal ECO trial ``revision``
=====================================

1. Change
=========

The trial sets REVISION to 0x01 by moving the wire of bit 0 from its
tie-low to the tie-high beside it. The change list and the RTL patch are
those of release 1.4, unchanged (``eco/revision``). The list names only RTL
names (the tie cells and ``u_config.revision[0]``), so it held through the
new synthesis and layout of the 1,000 MHz base, and the stage counted one
base net of the RTL and none generated. The base is ``build/a2``, read
only, and the stage ran as::

    make eco-metal ECO_TRIAL=revision ECO_BASE=build/a2 THREADS=4

The changed objects are listed below.

==========================================  ===============================================
Object                                      Change
==========================================  ===============================================
``u_config.u_revision.g_bit[0].u_low``      L disconnected, output left open
``u_config.u_revision.g_bit[0].u_high``     H moved from its open net to ``u_config.revision[0]``
``u_config.revision[0]``                    rerouted, 1 net, in 2.6 s
``u_config._0675_``                         removed, the open net of the tie-high
==========================================  ===============================================

2. Timing
=========

A tie has no timing arc, and ``u_config.revision[0]`` reaches the read
multiplexer through an inverter that the timer holds constant, so no path
runs through the changed pin at either corner or at either grade::

    ECO setup slow  no path  u_config.u_revision.g_bit\[0\].u_high/H
    ECO hold  fast  no path  u_config.u_revision.g_bit\[0\].u_high/H

The path from the multiplexer on is the base's, in the ``ring_clk`` domain
(10 ns), which the main clock's grade does not touch.

3. Unit comparison
==================

.. code-block:: text

   bis_config               719     719       8    231    231      1 patched
   PASS no cell or register cone differs outside the patched modules

4. Sign-off
===========

.. code-block:: text

   signoff run signoff/bis_eco.toml -D trial=revision -D base=build/a2 \
       --only frozen,equiv,drc,lvs,routing,slack,rtl --out build/signoff/eco_revision

   PASS  equiv        6 of 6 items passed, 103 s
   PASS  frozen       7 of 7 items passed, 175 s
   ERROR routing      5 of 6 items passed, 288 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 39 STEP 2428 ;
   PASS  lvs          7 of 7 items passed, 295 s
   PASS  slack        45 of 45 items passed, 358 s
   PASS  rtl          7 of 7 items passed, 415 s
   PASS  drc          3 of 3 items passed, 611 s
   figures: wire_length_um=5.1679e+05 period_ns=1.111 setup_slack_ns=0.016815 hold_slack_ns=0.007957
   SIGNOFF FAIL bis-revision (not signed off): 6 passed; failed: routing

The routing check's rule tile was stopped by the machine's memory limit,
once in this run and once when the check ran again alone
(``--only routing``), each time while other sign-off runs shared the
machine. The check stays failed until it runs to its end. This run read
the sign-off configuration and the constraints as they stood before the
reset windows were added, so its slack figures are not those of the other
two trials.

The locked bench expects REVISION to read 0 at address 0x07, so its
register read fails on this trial by design, and it was not run.
