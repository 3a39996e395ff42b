.. ===========================================================================
.. 15_eco_revision.rst    Trial metal ECO: REVISION from 0x00 to 0x01
.. ===========================================================================

=====================================
Run 15: metal ECO trial ``revision``
=====================================

1. Change
=========

The trial sets REVISION to 0x01 by moving the wire of bit 0 from its
tie-low to the tie-high beside it. The change list is
``eco/revision/changes.txt`` and the RTL patch ``eco/revision/rtl.patch``,
which makes ``bis_revision`` read a ``VALUE`` of 0x01. The trial is not
released. The base is a copy of the first routed layout of release 1.3 with
spare cells, taken from the working tree into ``build/eco_base`` (DEF
SHA-256 ``9beb4789ef55...``). The stage ran as::

    make eco-metal ECO_TRIAL=revision ECO_BASE=build/eco_base THREADS=4

It took 19 s, of which the synthesis of the patched copy took 15 s. The
cells and nets that the stage touched are listed below.

===========================================  ===============================================
Object                                       Change
===========================================  ===============================================
``u_config.u_revision.g_bit[0].u_low``       L disconnected, output left open
``u_config.u_revision.g_bit[0].u_high``      H moved from its open net to ``u_config.revision[0]``
``u_config.revision[0]``                     rerouted, 1 net
``_39635_``                                  removed, the open net of the tie-high
===========================================  ===============================================

The reroute (incremental global route and detailed route) took 1.8 to
2.6 s of wall time over four runs, with 0 violations in every iteration and
no wiring fault. Only the one net changed in the DEF, and a rerun gave the
same DEF (``e1dc28ac979b...``).

2. Timing of the changed paths
==============================

A tie has no timing arc, so the stage times the changed paths through the
output of the read multiplexer cell that ``u_config.revision[0]`` feeds
(``_56612_``). The figures below are on extracted wires with the flow
constraints, setup at SS and hold at FF, in ps.

=========================  ==========  ==========
Path through ``_56612_``   Base        Trial
=========================  ==========  ==========
Setup at SS                +9,460.5    +9,460.5
Hold at FF                 +93.0       +95.6
=========================  ==========  ==========

Both ends lie in the ``ring_clk`` domain (``reg_address[5]`` and
``uncorr_log[0]`` to ``ring_out_data[0]``), which has a 10 ns period.

3. Sign-off
===========

The configuration is ``signoff/bis_eco.toml`` with the base's limits and
modes and a ``[frozen]`` table that holds the base layers, pins, outline
and the grid's own layers V7, M8, V8 and M9. The run was::

    signoff run signoff/bis_eco.toml -D trial=revision \
        --only frozen,equiv,drc,lvs,routing,slack --out build/signoff/eco_revision

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 105 s
   PASS  frozen       7 of 7 items passed, 154 s
   PASS  lvs          7 of 7 items passed, 254 s
   PASS  slack        42 of 42 items passed, 452 s
   PASS  routing      6 of 6 items passed, 531 s
   PASS  drc          3 of 3 items passed, 703 s
           note: the deck ran on 74 of the die's 370 windows; --seed draws others
   figures: wire_length_um=5.0085e+05 period_ns=1.111 setup_slack_ns=0.10351 hold_slack_ns=0.008629
   SIGNOFF PARTIAL bis-revision (not signed off): 6 passed

The trial's design file (``build/eco/revision/design.json``, written by
``make eco-metal``) names the patched copy of the RTL, so the sign-off RTL
comparison could be added to the same checks. The run was repeated so::

    signoff run signoff/bis_eco.toml -D trial=revision \
        --only frozen,equiv,drc,lvs,routing,slack,rtl --out build/signoff/eco_revision2

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 112 s
   PASS  frozen       7 of 7 items passed, 151 s
   PASS  lvs          7 of 7 items passed, 246 s
   PASS  slack        42 of 42 items passed, 275 s
   PASS  rtl          7 of 7 items passed, 288 s
           note: not a full proof: 90 of 32622 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed, 319 s
   PASS  drc          3 of 3 items passed, 450 s
   SIGNOFF PARTIAL bis-revision (not signed off): 7 passed

The frozen check read 0 changes on every kept item and layer, 0 cells added
or moved and 1 net rerouted. It counts 1 cell removed, since the tie-low is
left without a signal connection, while the cell itself stays in the DEF at
its place. The worst slacks (setup +103.5 ps at SS, hold +8.6 ps at FF) are
those of the main domain and equal the base's.

4. Not run
==========

The bench was not run. The locked testbench writes REVISION and expects 0
back, so its read of address 0x07 fails by design on this trial. The other
sign-off groups (design, power, ir, electrical and the rest) were not
run, since the cells and all wires but one net are those of the base. The
DRC deck covered 74 of 370 windows, which the default draw chose.
