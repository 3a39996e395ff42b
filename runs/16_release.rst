.. ===========================================================================
.. 16_release.rst    Release 1.3: the release run and its figures
.. ===========================================================================

=========================
Run 16: release 1.3
=========================

1. Run
======

Release 1.3 is commit ``b0c14bf``. It differs from release 1.2 in the
revision register, the spare cells, the metal-only ECO stage, the project's
own checks of the spares and the placed timing report, and the documents
(run record 15). The constraints, the outline and the tree, repair and
routing settings are those of release 1.2.

The layout changed, so the sign-off figures were recorded again. A clean
checkout of ``d9e556b`` ran ``make signoff SIGNOFF_FLAGS=--record``, which
gave SIGNOFF PASS and passed every script of the project in 61 minutes. The
commits up to ``b0c14bf`` add the ECO stage, the report's allowance for the
spare flops' clock pins and the documents, none of which the base build
reads, and ``b0c14bf`` adds ``runs/signoff.csv``. A clean checkout of
``b0c14bf``, with an empty build folder, then ran::

    make signoff SIGNOFF_FLAGS=--release

on 8 threads, in 49 minutes, without an error. The routed DEF and the GDS
of the recording run and of the release run have the same SHA-256
(``9beb4789...`` and ``c4025309...``), and so does the base of both ECO
trials.

2. Sign-off summary
===================

.. code-block:: text

   signoff 1.6d: bis (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed
   SIGNOFF PASS bis: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. Project scripts
==================

Every script of ``make signoff`` passed. Their main lines were:

.. code-block:: text

   CLOCK SS insertion_ps 288.6 skew_ps 62.4 flop_mean_ps 266.6
   CLOCK FF insertion_ps 172.9 skew_ps 44.4 flop_mean_ps 153.4
   HOLD buffers 2745 area_um2 190.5 cell_area_um2 7376.0 share_pct 2.58 limit_pct 10.0 spares_excluded 1288
   VT cells 45788 LVT 45372 SLVT 356 RVT 60 slvt_pct 0.78 limit_pct 25.0 spares_excluded 1288
   UTIL core_um2 32842.1 cells_um2 7535.2 taps_um2 158.9 macros_um2 11704.0 utilization_pct 59.1 ...
   SPARE groups 56 cells 1288
   SPARE area_um2 159.2 cell_area_um2 7376.0 share_pct 2.16 range_pct 1.5-3.0 ...
   SPARE distance worst_um 32.13 cell input4056 limit_um 40.0 logic_cells 45788
   SPARE record 1288 layout 1288
   PATHS setup func SS 20 endpoints, worst 103.5 ps
   PATHS hold func FF 20 endpoints, worst 8.6 ps
   RESULT reset_four_state PASS   (RTL, synthesized and final netlist)
   RESULT scan_shift PASS         (9 chains, 10,324 scan flops, final netlist)

The fault cases of the measurement scripts, the spare check's missing and
floating spare among them, each failed as they must, and the views' read-back
passed with its fault case.

4. Figures
==========

Run record 15 gives the figures of release 1.3 against release 1.2, and the
README's target table gives them against the requirements. The release run
repeated the recording run's figures (the ``record`` check).
