.. ===========================================================================
.. 18_release.rst    Release 1.4: the release run and its figures
.. ===========================================================================

=========================
Run 18: release 1.4
=========================

1. Run
======

Release 1.4 is commit ``48a29cc``. It differs from release 1.3 in the
synthesis within unit borders, the RTL moves that these need (the STATE
source register into ``bis_config``, the tracker's counts into
``bis_entry_count``, the reset bypass built of cells), the SRAM clock
lead's aim of 35 ps, the ECO stage's slew repair, the unit comparison, the
three metal ECO trials with their directed test, and the documents (run
record 17). The outline, the pins, the constraints, the spare grid and the
locked limits are those of release 1.3.

A clean checkout of ``5b8d9b0`` ran ``make signoff SIGNOFF_FLAGS=--record``,
which gave SIGNOFF PASS and passed every script of the project in 42
minutes. ``48a29cc`` adds only ``runs/signoff.csv``. A clean checkout of
``48a29cc``, with an empty build folder and an empty home, then ran::

    make signoff SIGNOFF_FLAGS=--release

on 8 threads, in 34 minutes, without an error. Its routed DEF
(``d434abef102e...``) and GDS (``571fa85c9417...``) equal the recording
run's and the base of the three trials.

2. Sign-off summary
===================

.. code-block:: text

   signoff 1.6d: bis (block, asap7)
   PASS  lock         3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       18 of 18 items passed
   figures: synth_cells=40737 cell_area_um2=7686.2 wire_length_um=5.0936e+05 power_mw=63.407
            period_ns=1.111 setup_slack_ns=0.086521 hold_slack_ns=0.007577
   SIGNOFF PASS bis: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. Project scripts
==================

Every script of ``make signoff`` passed. Their main lines were:

.. code-block:: text

   CLOCK SS insertion_ps 283.7 skew_ps 63.1 flop_mean_ps 261.6
   CLOCK FF insertion_ps 169.1 skew_ps 41.2 flop_mean_ps 152.8
   HOLD buffers 3179 area_um2 232.4 cell_area_um2 7527.0 share_pct 3.09 limit_pct 10.0 spares_excluded 1288
   VT cells 47314 LVT 46736 SLVT 515 RVT 63 slvt_pct 1.09 limit_pct 25.0 spares_excluded 1288
   UTIL core_um2 32842.1 cells_um2 7686.2 taps_um2 158.9 macros_um2 11704.0 utilization_pct 59.5 ...
   SPARE area_um2 159.2 cell_area_um2 7527.0 share_pct 2.12 range_pct 1.5-3.0 ...
   SPARE distance worst_um 22.36 cell input3372 limit_um 40.0 logic_cells 47314
   SPARE record 1288 layout 1288
   PATHS setup func SS 20 endpoints, worst 86.5 ps
   PATHS hold func FF 20 endpoints, worst 7.6 ps
   RESULT reset_four_state PASS   (RTL, synthesized and final netlist)
   RESULT scan_shift PASS         (10,327 scan flops, final netlist)
   PASS no cell or register cone differs outside the patched modules   (each trial and the tracker probe)
   RESULT snoop_spacing strap=0 PASS, strap=1 PASS   (patched RTL and ECO'd netlist)

The fault cases of the measurement scripts, of the unit comparison and of
the ECO stage each failed as they must, and the views' read-back passed
with its fault case.

4. Not run
==========

``make reset-window`` is not part of ``make signoff``. Run by hand on the
release layout it reads the ``ring_rst_n`` window outside the interface
specification's (run record 17, section 5), which stays open.
