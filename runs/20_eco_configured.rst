.. ===========================================================================
.. 20_eco_configured.rst    Trial metal ECO: CONFIGURED flag, release 1.5 base
.. ===========================================================================

=======================================
Run 20: metal ECO trial ``configured``
=======================================

1. Change
=========

The trial is the CONFIGURED flag (REVISION bit 8, set by a write to SCRATCH
and cleared by the ring reset) on the routed layout of release 1.5 (the
layout ``a5`` of run record 19, built again from the tree of commit
``5dfa89e`` into ``build/flow``, with the same DEF as the release run). The
RTL patch is unchanged. The synthesis of ``bis_config`` is the same as on
the trial base ``build/a2`` of run record 19, so the three synthesis names
of the list held. Two layout names did not: the ring reset's repair inverter
is now ``rebuffer995`` (net ``net995``), and the repair merged the unit's
AND3 ``_0757_`` and the inverter behind it into the NAND3 ``remap5751``,
whose pin C takes the address-0 term. The clock leaf moved too. The list was
written again for these (``eco/configured/changes.txt``). The stage ran as::

    make eco-trials THREADS=8

========================================  ==================  ==================
Net or pin                                Trial base (a2)     Release 1.5 base
========================================  ==================  ==================
Low on a SCRATCH write or in reset        ``_0425_``          ``_0425_``
High in ring reset                        ``net3526``         ``net995``
High off address 0x07                     ``_0215_``          ``_0215_``
High off address 0x00                     ``_0223_``          ``_0223_``
Address-0 term of read data bit 8         ``_0757_/A``        ``remap5751/C``
Clock leaf                                ``clknet_leaf_8``   ``clknet_leaf_4``
========================================  ==================  ==================

The stage counted 0 base nets of the RTL, 1 of the flow and 4 generated
(the remapped gate's pin is the fourth). It touched five cells and eleven
nets and rerouted them in 1.2 s, with no wiring fault and no net removed.
Group 34 stands about 8 um from ``remap5751``.

2. Clock leaf
=============

The flop's clock pin joined ``clknet_leaf_4_ring_clk``, whose sinks stand
about 5.6 um from the group on average. Figures from the stage's log (base
parasitics against the extracted trial):

===============================  ===============  ===============
Figure                           Base             Trial
===============================  ===============  ===============
Sinks                            30               31
Load at SS (fF)                  14.73 to 18.46   15.62 to 19.48
Load at FF (fF)                  17.61 to 20.79   18.60 to 21.88
Mean sink arrival at SS (ps)     142.8            143.3
Mean sink arrival at FF (ps)     95.6             95.9
``ring_clk`` setup skew, SS      45.6             45.6
``ring_clk`` setup skew, FF      43.4             43.4
===============================  ===============  ===============

3. Timing of the changed paths
==============================

``make eco-paths ECO_TRIAL=configured`` timed the worst path through each
changed pin on the ECO'd DEF with the sign-off parasitics of section 5 and
the functional constraints: setup at SS at each grade, hold at FF, in ps.

====================================  ============  ============  ============
Pin                                   Setup, 1000   Setup, 1111   Hold, FF
====================================  ============  ============  ============
``spare_g34_dff_0/D``                 +9,504.4      +9,504.4      +21.2
``spare_g34_aoi21_0/A2``              +9,504.4      +9,504.4      +77.3
``spare_g34_oai21_0/A1``              +9,530.9      +9,530.9      +97.8
``remap5751/C``                       +9,530.9      +9,530.9      +53.6
====================================  ============  ============  ============

Every changed path lies in the ``ring_clk`` domain (10 ns), so the main
clock's grade does not move it. The worst hold, the flag's own loop, is
above the flow's 12 ps margin. ``make eco-paths`` was seen to stop on a
pin that the layout lacks (``FAIL no pin no_such_cell/A in the layout``).

4. Unit comparison
==================

.. code-block:: text

   bis_config               719     727     528    231    232     95 patched
   PASS no cell or register cone differs outside the patched modules

5. Sign-off
===========

.. code-block:: text

   signoff run signoff/bis_eco.toml -D trial=configured -D base=build/flow \
       --only frozen,equiv,drc,lvs,routing,slack,rtl --out build/signoff/eco_configured

   PASS  equiv        6 of 6 items passed, 100 s
   PASS  frozen       7 of 7 items passed, 143 s
   PASS  slack        42 of 42 items passed, 186 s
   PASS  lvs          7 of 7 items passed, 232 s
   PASS  rtl          7 of 7 items passed, 281 s
   PASS  routing      6 of 6 items passed, 304 s
   PASS  drc          3 of 3 items passed, 398 s
   figures: wire_length_um=5.0688e+05 period_ns=1.111 setup_slack_ns=0.17017 hold_slack_ns=0.009122

All seven checks passed, the run alone on the machine. The RTL comparison
left 95 of 32,628 compare points to 20,000 random cycles (the wide write
data of ``bis_decide``, outside the patch), as on every trial.

Not run: the locked bench on the patched RTL, which expects 0 at bit 8
after SCRATCH writes and fails by design, and the whole sign-off of the
ECO'd layout.
