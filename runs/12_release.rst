.. ===========================================================================
.. 12_release.rst    Release 1.1: the release run and its figures
.. ===========================================================================

=========================
Run 12: release 1.1
=========================

1. Run
======

Release 1.1 is commit ``c7378df``. It differs from release 1.0 in the bench
(run record 11), the bench scripts, the documents and the records. The RTL,
the constraints and the layout scripts are those of release 1.0.

The bench's new reset phases move the workload's measurement window, and so
the power, so the sign-off figures were recorded again. A clean checkout of
``277b1a0`` ran ``make signoff SIGNOFF_FLAGS=--record``, which passed with
every script of the project. The commits after it up to ``6fd2a40`` change
only documents, records and the project's bench scripts, none of which the
record measures, and ``c7378df`` adds only ``runs/signoff.csv``. A clean
checkout of ``c7378df``, with an empty build folder, then ran::

    make signoff SIGNOFF_FLAGS=--release

on 8 threads, in 36 minutes, without an error. The routed DEF and the GDS of
the recording run and of the release run have the SHA-256 of release 1.0
(``1fb61f0f...`` and ``7c6ef539...``), so the design is unchanged and the
layout picture stands.

2. Sign-off summary
===================

.. code-block:: text

   signoff 1.6d: bis (block, asap7)
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS bis: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other 17 checks passed as in run record 10.

3. Figures that moved
=====================

The figures below differ from release 1.0. Every other figure of the record,
and every figure of the project's scripts, is unchanged.

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.1
=====================================  ==================  ==================
Workload window                        2,108.9-4,386.3 ns  2,070.0-4,347.4 ns
Power at SS on the workload (est.)     63.56 mW            63.49 mW
Power of the 18 SRAMs (est.)           50.9 mW             50.9 mW
Static IR drop, VDD and VSS (est.)     0.99%, 0.96%        0.99%, 0.96%
``reset_ring``, ``reset_main`` cycles  17,352, 18,009      27,388, 27,955
Bench runs in four states              not run             12 of 12 passed
=====================================  ==================  ==================

4. Project scripts
==================

.. code-block:: text

   CLOCK SS insertion_ps 295.9 skew_ps 69.1 flop_mean_ps 267.7
   CLOCK FF insertion_ps 178.6 skew_ps 50.8 flop_mean_ps 154.8
   HOLD buffers 5823 area_um2 384.0 cell_area_um2 7601.0 share_pct 5.05 limit_pct 10.0
   VT cells 48658 LVT 48303 SLVT 311 RVT 44 slvt_pct 0.64 limit_pct 25.0
   UTIL core_um2 32842.1 cells_um2 7601.0 taps_um2 158.9 macros_um2 11704.0 utilization_pct 59.3
   READBACK PASS
   PATHS hold func FF 20 endpoints, worst 13.7 ps
   PASS +test=reset_main (0 s)
   PASS +test=reset_ring (1 s)
   PASS +test=reset_both (0 s)
   12 passed, 0 failed
   RESULT reset_four_state PASS   (RTL, synthesized netlist, final netlist)
   PASS scan_shift build/flow/6_final.v (10324 scan flops)

The fault cases of the check scripts failed on their bad inputs in the same
run, as the Makefile expects.

5. Open
=======

The open items of release 1.0 stand, except the failing four-state bench
run. The SRAM timing paths, the SRAM clock leads, the skew, the power and
the drop rest on the typical-only SRAM views and are estimates. The reset
release windows come from static timing of this layout, and inside a window
the RTL shows one of the two allowed release edges only (run record 11).
