.. ===========================================================================
.. 20_release.rst    Release 1.5: recording and release runs at both grades
.. ===========================================================================

===========================================
Run 20: release 1.5, 900 and 1,000 MHz
===========================================

Release 1.5 signs the layout ``a5`` of run record 19 off at 900 MHz
(``signoff/bis.toml``) and at 1,000 MHz (``signoff/bis_1000.toml``, which
includes the locked limits of that grade). Every build below came from a
clean checkout, with an empty home and 8 threads, and gave the same routed
DEF (MD5 ``4fd59f91563e3ee7107a7cd8f9904827``) and GDS (MD5
``0145d166423ffcf8fe38bdeabde0abc6``) as ``a5``, which was built from the
working tree. Figures at 1,000 MHz come from ``bis_1000``, all others from
``bis`` unless the period is named.

1. Runs
=======

=====  ===========  ===================================================  ============================================
Step   Commit       Run                                                  Result
=====  ===========  ===================================================  ============================================
1      ``beea9d8``  ``make signoff SIGNOFF_FLAGS=--record``              stopped in ``check-scripts-faults``
2      ``f9b5860``  the same checkout after the fix, ``make signoff``    ``bis``: every check passed but ``record``;
                    ``SIGNOFF_FLAGS=--record`` again                     the run stopped there
3      ``907a3a8``  ``signoff run signoff/bis_1000.toml --record``       SIGNOFF PASS, figures written
4      ``b199331``  ``make signoff SIGNOFF_FLAGS=--release``             SIGNOFF PASS under both configurations;
                                                                         ``make timing-paths`` stopped after them
5      ``0569416``  ``make signoff SIGNOFF_FLAGS=--release``             SIGNOFF PASS under both configurations,
                                                                         every project script passed
=====  ===========  ===================================================  ============================================

- Step 1 failed in the fault case of ``make reset-window``. The fault
  script slowed the ring reset by swapping each buffer after the pin for a
  delay cell, but on the 1.5 layout the chain from ``ring_rst_n`` starts
  with a hold cell (``HB1xp67``), so it found no buffer and stopped. The
  script now swaps the buffers and the hold delay cells of the chain
  (``tests/cases/layout_faults.tcl``); the window check then fails on the
  fault at -328.3 to -214.4 ps at SS, as it must.
- Step 2 pulled that fix into the same checkout, whose layout and views
  stood unchanged, and ran ``make signoff SIGNOFF_FLAGS=--record`` again.
  The ``bis`` run passed 28 checks and wrote its 16 figures to
  ``runs/signoff.csv``, but ``record`` failed on the list: ``nothing fails
  under the pending row bis:record: remove the row``. Make stopped there,
  so ``bis_1000`` and the scripts after it did not run in this step.
  ``907a3a8`` commits the figures and removes both record rows.
- Step 3 ran the ``bis_1000`` recording alone, in the same checkout pulled
  to ``907a3a8``, and gave SIGNOFF PASS in 17 minutes with its figures
  written. ``b199331`` commits them.
- Step 4, a fresh clone of ``b199331`` into an empty build folder, gave
  SIGNOFF PASS under ``--release`` for both configurations, and then
  ``make timing-paths`` stopped in shift mode (``STA-2200``, a property of
  no path). The hold-cell report of ``scripts/timing_paths.tcl`` asked
  for the shortest path through each hold cell on the worst setup path of
  each class. In shift mode the worst port path is the ring reset's, whose
  six hold cells lie on no hold-checked path, since sign-off's constraints
  set the reset's hold check false; they serve the removal check of the
  ring reset window, which only the layout's constraints hold. The report
  now writes such cells as ``no check``. Nothing after ``timing-paths``
  ran in this step.
- Step 5 is the release run: a fresh clone of ``0569416``, which adds only
  that fix, into an empty build folder, with an empty home, on 8 threads.
  It ran ``make signoff SIGNOFF_FLAGS=--release`` in 59 minutes without an
  error. The commits after ``0569416`` change only the documents, the
  records and the report of ``make borders-record``.

2. Sign-off
===========

.. code-block:: text

   signoff run signoff/bis.toml --release -D flow=build/flow --out build/signoff/full
   PASS  lock, placement, size, structure, grid, design, crossings, equiv,
         electrical, parasitics, slack, corners, lvs, bench, macros, coverage,
         power, routing, gatesim, rtl, drc, ir, mutants, clocks, constrained,
         exceptions, sdc, goals, record (18 of 18)
   figures: synth_cells=40204 cell_area_um2=7703 wire_length_um=5.0682e+05 power_mw=63.498
            period_ns=1.111 setup_slack_ns=0.17017 hold_slack_ns=0.009122
   SIGNOFF PASS bis: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/bis_1000.toml --release -D flow=build/flow --out build/signoff/full_1000
   PASS  the same 29 checks, record among them (18 of 18)
   figures: synth_cells=40204 cell_area_um2=7703 wire_length_um=5.0682e+05 power_mw=70.271
            period_ns=1 setup_slack_ns=0.059165 hold_slack_ns=0.009122
   SIGNOFF PASS bis_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup path at SS runs from ``u_tracker.gen_entry[15].pending_q[6]``
into ``u_response.buffer_q[436]`` at both grades, and the worst hold at FF
into ``u_dir_b1_w5.u_macro/wd_in[3]`` (est.). The ``rst_n`` to
``link_snp_valid`` assertion path keeps +65.6 ps at 1,000 MHz. Power on the
workload reads 63.5 mW at 900 MHz and 70.3 mW at 1,000 MHz (est.), of which
the SRAMs take 50.9 and 56.3 mW by their Liberty: 2.82 mW for each 256x64
and 5.51 mW for each 64x64 at 1,000 MHz, above the 2.78 and 1.67 mW that
the requirements take at full rate at that clock. The static drop reads
0.99% and 0.96% at 900 MHz and 1.09% and 1.07% at 1,000 MHz on VDD and VSS
(est.).

3. Project scripts
==================

Every script of ``make signoff`` passed. Their main lines were:

.. code-block:: text

   CLOCK SS insertion_ps 277.4 skew_ps 62.4 flop_mean_ps 253.7
   CLOCK FF insertion_ps 172.1 skew_ps 48.4 flop_mean_ps 149.6
   HOLD buffers 3011 area_um2 214.6 cell_area_um2 7543.8 share_pct 2.84 limit_pct 10.0 spares_excluded 1288
   VT cells 46967 LVT 45730 SLVT 1174 RVT 63 slvt_pct 2.50 limit_pct 25.0 spares_excluded 1288
   UTIL core_um2 32842.1 cells_um2 7703.0 taps_um2 158.9 macros_um2 11704.0 utilization_pct 59.6 ...
   SPARE area_um2 159.2 cell_area_um2 7543.8 share_pct 2.11 range_pct 1.5-3.0 ...
   SPARE distance worst_um 22.57 cell input3957 limit_um 40.0 logic_cells 46967
   SPARE record 1288 layout 1288
   READBACK PASS                  (views at 1,000 and 900 MHz, SS and FF)
   PATHS setup func SS 20 endpoints, worst 59.2 ps      (1000 ps)
   PATHS hold func FF 20 endpoints, worst 9.1 ps
   12 passed, 0 failed            (every bench run on the RTL in four states)
   RESULT reset_four_state PASS   (RTL, synthesized and final netlist)
   RESULT scan_shift PASS         (10,327 scan flops, final netlist)
   PASS no cell or register cone differs outside the patched modules   (each trial and the tracker probe)
   RESULT snoop_spacing strap=0 PASS, strap=1 PASS   (patched RTL and ECO'd netlist)

The fault cases of the measurement scripts (the slow ring reset among
them), of the views' read-back, of the unit comparison and of the ECO stage
each failed as they must. The classes at 1111 ps were timed by ``make
timing-paths CLK_PERIOD_PS=1111.0`` on the same parasitics: worst setup
+170.2 ps.

In shift mode the class report lists the ring reset's six hold cells
(101.0 ps at FF) on the worst port path as ``no check``: sign-off's
constraints set the reset's hold check false, and the cells serve the
removal side of the ring reset window, which ``make reset-window`` judges.

4. Before and after
===================

Release 1.4 (run record 18, 900 MHz) against release 1.5. The setup and
hold classes come from ``make timing-paths`` on the sign-off parasitics,
with the main period at 1111 ps and at 1000 ps; the other rows come from
sign-off and the project's scripts. The 1.4 layout at 1000 ps is that of
run record 19, section 2.

==================================  ========================  ========================  ========================  ========================
Figure                              1.4 at 900 MHz            1.4 at 1,000 MHz          1.5 at 900 MHz            1.5 at 1,000 MHz
==================================  ========================  ========================  ========================  ========================
Setup at SS, flop to flop           +86.5 ps                  -24.5 ps                  +170.2 ps                 +59.2 ps
Setup at SS, port                   +154.9 ps                 -82.4 ps                  +171.4 ps                 +60.4 ps
Setup at SS, into an SRAM           +136.5 ps                 +25.5 ps                  +188.3 ps                 +77.3 ps
Setup at SS, from an SRAM           +163.6 ps                 +52.6 ps                  +217.2 ps                 +106.2 ps
Setup at SS, scan shift             +297.5 ps                 +242.0 ps                 +303.7 ps                 +248.2 ps
Setup at SS, way capture            +678.8 ps                 +567.8 ps                 +676.9 ps                 +565.9 ps
Hold at FF, flop to flop            +10.9 ps                                            +13.0 ps
Hold at FF, port                    +9.5 ps                                             +14.0 ps
Hold at FF, into an SRAM            +11.7 ps                                            +9.1 ps
Hold at FF, scan shift              +7.6 ps                                             +9.2 ps
Hold at FF, way capture             +55.7 ps                                            +57.1 ps
Cells synthesized                   40,737                                              40,204
Logic cells placed, spares          47,314, 1,288                                       46,967, 1,288
Standard-cell area, logic           7,527.0 um2                                         7,543.8 um2
Hold cells, share                   3,179, 3.09%                                        3,011, 2.84%
Skew at SS / FF                     63.1 / 41.2 ps                                      62.4 / 48.4 ps
Insertion at SS / FF                283.7 / 169.1 ps                                    277.4 / 172.1 ps
SLVT share                          1.09%                                               2.50%
Utilization, routed                 59.5%                                               59.6%
Static IR drop, VDD / VSS           0.99 / 0.96%                                        0.99 / 0.96%              1.09 / 1.07%
Power on the workload, SS           63.41 mW                                            63.50 mW                  70.27 mW
Wire length                         509,365 um                                          506,822 um
Spare share, furthest cell          2.12%, 22.4 um                                      2.11%, 22.6 um
==================================  ========================  ========================  ========================  ========================

The 1.4 port class at 1000 ps is the ring reset's recovery under the
layout's reset windows (run record 19, section 3); under the functional
constraints 1.4 kept its port paths. Hold does not depend on the period.
The skew at FF rose by 7.2 ps, since the latest flops
(``u_decide.write_data_q``) now come 22.5 ps after the mean at FF, against
16.3 ps on 1.4; it stays inside the plan's 70 ps and the specification's
80 ps, though over the plan's FF budget of 40 ps.

5. How 1,000 MHz was reached
============================

Run record 19 gives the paths and the five layouts in full. In short:

- The 1.4 netlist placed at 1000 ps had no register endpoint below +30 ps,
  but routed it had 4 endpoints below 0 and 79 below +30 ps. 41 of the
  near ones, and all four misses, ran from ``u_way*`` into ``u_decide``,
  worst -24.5 ps on ``word_q`` into ``write_data_q``, with 300 ps in three
  weak cells across the border.
- ``a1`` aimed the layout's repair at 1000 ps and held the reset windows;
  ``a2`` also synthesized at 1000 ps (40,528 cells) and set the window
  margins by the clock uncertainty; ``a4`` froze the pins at their 1.4
  positions; ``a5`` bounds the main reset's assertion at the outputs as
  sign-off counts it. No RTL, unit border or pipeline stage changed; the
  same-line check stays one cycle and the lookup seven.
- No layout had to be recorded as a miss of 1,000 MHz: ``a5``, the fourth
  layout, met it with +59.2 ps, over the +20 ps aimed for.
- ``make borders-record`` gives the endpoints below 0 and below +30 ps at
  1000 ps by class and by the units passed, and the 20 worst paths unit by
  unit. ``runs/19_paths_1000_placed_14.txt`` holds the 1.4 netlist placed
  at 1000 ps, ``runs/19_paths_1000_routed_14.txt`` the routed 1.4 layout
  and ``runs/20_paths_1000_routed_15.txt`` the release layout of 1.5, on
  which no endpoint lies below +30 ps.

6. Reset release windows
========================

``make reset-window`` in the release run, in ps from the clock edge at the
pin, with the 30 ps margin:

.. code-block:: text

   WINDOW SS  rst_n       window   174.8 to  235.6 ps  stated    0.0 to  350.0 ps  PASS
   WINDOW SS  ring_rst_n  window   -91.2 to  -27.2 ps  stated -150.0 to   50.0 ps  PASS
   WINDOW FF  rst_n       window   106.2 to  139.3 ps  stated    0.0 to  350.0 ps  PASS
   WINDOW FF  ring_rst_n  window   -33.5 to    3.3 ps  stated -150.0 to   50.0 ps  PASS

Cause, fix and the 1.4 figures are in run record 19, section 4, and the
release history, section Release 1.5.

7. Not run or open
==================

- The recording of ``bis`` (step 2) ended in ``record``'s FAIL on the stale
  pending row, after it had written the figures; the release run's
  ``record`` check compared them and passed.
- The ECO trials' whole sign-off was not run; each passed its seven checks
  on this base (run record 20, trial records).
- Equivalence and the RTL comparison of ``snoop_spacing`` cover only the
  strap's base value.
