.. ===========================================================================
.. 20_eco_revision.rst    Trial metal ECO: REVISION 0x01 on the release 1.5 base
.. ===========================================================================

=====================================
Run 20: metal ECO trial ``revision``
=====================================

1. Change
=========

The trial sets REVISION to 0x01 by moving the wire of bit 0 from its tie-low
to the tie-high beside it, on the routed layout of release 1.5 (the layout
``a5`` of run record 19, built again from the tree of commit ``5dfa89e``
into ``build/flow``, with the same DEF as the release run, MD5
``4fd59f91563e3ee7107a7cd8f9904827``). The change list and the RTL patch are
those of release 1.4, unchanged (``eco/revision``): the list names only RTL
names, and the stage counted one base net of the RTL and none generated. The
stage ran as::

    make eco-trials THREADS=8

==========================================  ===============================================
Object                                      Change
==========================================  ===============================================
``u_config.u_revision.g_bit[0].u_low``      L disconnected, output left open
``u_config.u_revision.g_bit[0].u_high``     H moved from its open net to ``u_config.revision[0]``
``u_config.revision[0]``                    rerouted, 1 net, in 1.3 s
``u_config._0675_``                         removed, the open net of the tie-high
==========================================  ===============================================

2. Timing
=========

A tie has no timing arc, and ``u_config.revision[0]`` reaches the read
multiplexer through an inverter that the timer holds constant, so no path
runs through the changed pin at either corner or at either grade::

    ECO setup slow  no path  u_config.u_revision.g_bit\[0\].u_high/H
    ECO hold  fast  no path  u_config.u_revision.g_bit\[0\].u_high/H

3. Unit comparison
==================

.. code-block:: text

   bis_config               719     719       8    231    231      1 patched
   PASS no cell or register cone differs outside the patched modules

4. Sign-off
===========

.. code-block:: text

   signoff run signoff/bis_eco.toml -D trial=revision -D base=build/flow \
       --only frozen,equiv,drc,lvs,routing,slack,rtl --out build/signoff/eco_revision

   PASS  equiv        6 of 6 items passed, 90 s
   PASS  frozen       7 of 7 items passed, 136 s
   PASS  slack        42 of 42 items passed, 172 s
   PASS  lvs          7 of 7 items passed, 230 s
   PASS  rtl          7 of 7 items passed, 285 s
   PASS  routing      6 of 6 items passed, 319 s
   PASS  drc          3 of 3 items passed, 435 s
   figures: wire_length_um=5.0682e+05 period_ns=1.111 setup_slack_ns=0.17017 hold_slack_ns=0.009122

All seven checks passed, the run alone on the machine. The slack check
judges the 900 MHz grade of ``bis_eco.toml``; the trial changes no timed
path, so the 1,000 MHz figures are the base's.

Not run: the locked bench, which expects REVISION to read 0 at address
0x07 and fails on this trial by design, and the whole sign-off of the
ECO'd layout.
