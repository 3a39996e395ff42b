.. ===========================================================================
.. 23_release.rst    Release 1.7: three layouts from a clean checkout
.. ===========================================================================

==================================
Run 23: release run of release 1.7
==================================

1. Run
======

Release 1.7 is commit ``332cc82``. A clean clone of it, with an empty
build folder and an empty HOME, ran on 8 threads::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

The run rebuilt the strip's revision 0 from the RTL to its GDS and views
and signed it off at both grades, ran the project's scripts on it, built
revision 1 by the metal ECO of ``eco/rev1`` and signed it off at both
grades, then built the 2:1 derivative from its patched RTL to its GDS and
views, signed it off at both grades and ran its checks and its metal
revision trial. The sign-off runs ran one at a time. The run took
195.6 minutes.

2. Verdicts
===========

The last lines of the six sign-off runs are given below.

.. code-block:: text

   SIGNOFF PASS bis: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bis_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bis_rev1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS bis_rev1_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bis_2to1: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS bis_2to1_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layouts equal those of the runs before. Revision 0's DEF and GDS have
the MD5 of release 1.6, revision 1's those of release 1.6, and the
derivative's those of its recording runs in run record 22.

=================  ==========  ==========
Layout             DEF MD5     GDS MD5
=================  ==========  ==========
Strip, revision 0  4fd59f91    0145d166
Strip, revision 1  83fed2c1    25a76a6a
2:1 derivative     c03da1bb    a3d03cc7
=================  ==========  ==========

The sign-off figures of the six configurations are given below. They equal
those of the recording runs to the last digit. Power and IR drop rest on the
typical-only SRAM views and are estimates.

==================  ==========  ==========  ==============  ==============  ===========
Configuration       Setup SS    Hold FF     Power (est.)    IR, worst rail  Wire (um)
==================  ==========  ==========  ==============  ==============  ===========
``bis``             +170.2 ps   +9.1 ps     63.50 mW        0.99%           506,822
``bis_1000``        +59.2 ps    +9.1 ps     70.27 mW        1.09%           506,822
``bis_rev1``        +170.2 ps   +9.1 ps     63.50 mW        0.99%           506,886
``bis_rev1_1000``   +59.2 ps    +9.1 ps     70.27 mW        1.09%           506,886
``bis_2to1``        +164.3 ps   +4.3 ps     63.48 mW        0.96%           522,110
``bis_2to1_1000``   +53.3 ps    +4.3 ps     70.23 mW        1.07%           522,110
==================  ==========  ==========  ==============  ==============  ===========

3. Project scripts
==================

Every script of ``make signoff`` passed on the three layouts. Excerpts of
the derivative's are given below.

.. code-block:: text

   CLOCK SS insertion_ps 292.7 skew_ps 68.1 flop_mean_ps 263.7
   CLOCK FF insertion_ps 173.5 skew_ps 47.8 flop_mean_ps 153.4
   READBACK PASS
   WINDOW SS  ring_rst_n  ... window  -109.4 to  -48.9 ps  stated -150.0 to   50.0 ps  PASS
   WINDOW FF  ring_rst_n  ... window   -49.6 to  -16.0 ps  stated -150.0 to   50.0 ps  PASS
   HOLD buffers 2903 area_um2 206.1 cell_area_um2 7540.2 share_pct 2.73 limit_pct 10.0 spares_excluded 1150
   VT cells 47121 LVT 44401 SLVT 2657 RVT 63 slvt_pct 5.64 limit_pct 25.0 spares_excluded 1150
   SPARE distance worst_um 32.21 cell u_decide._06655_ limit_um 40.0 logic_cells 47121
   CHECK PASS
   PATHS setup func SS 20 endpoints, worst 53.3 ps
   PATHS hold func FF 20 endpoints, worst 4.3 ps
   12 passed, 0 failed
   3 passed, 0 failed
   RESULT scan_shift PASS
   SIGNOFF PARTIAL bis_2to1-next-trial (not signed off): 7 passed; not run: lock, ...
   MASKS changed: M2 drawing V1 drawing V2 drawing M3 drawing

4. Time
=======

The run took 195.6 minutes, against 118.5 for release 1.6, which built
the strip alone. Times are read from the build's files and the sign-off
reports, and are rounded.

===============================================================  ==========
Step                                                             Minutes
===============================================================  ==========
Revision 0: flow to GDS, views, read-back, scripts               27
Revision 0: sign-off at both grades                              21
Revision 0: paths, four-state runs, scan, units                  5
Revision 1: ECO, views, layout scripts, trials                   13
Revision 1: sign-off at both grades                              22
Revision 1: changed paths, comparisons, masks                    10
Derivative: synthesis to GDS                                     2
Derivative: views and their read-back at both grades             17
Derivative: clock, reset window, layout and floorplan scripts    4
Derivative: sign-off at both grades                              42
Derivative: layout scripts again, paths by class at both grades  21
Derivative: four-state runs, scan shift, metal revision trial    11
===============================================================  ==========

The derivative adds 97 minutes. Its two sign-off runs take twice the
strip's. ``bis_2to1`` runs its three planted faults, and in both runs the
clock, constraint and SDC checks end after 1,158 s, against 669 s on the
strip, for a cause that was not looked into. The
strip's part took 98 minutes, against 118.5 in release 1.6, with the same
steps. The six sign-off runs take 85 minutes, 43% of the run. As for
revision 1, ``part-checks`` runs the derivative's layout scripts a second
time (about 6 minutes), because it names ``part`` as a prerequisite and
those targets are always run. The read-back of the derivative's views
takes 13 minutes (the strip's 16), most of it in timing the flat layout at
both grades and corners, which the views are compared with.
The metal revision trial's seven checks take 6 minutes and its mask
comparison 5.

5. Traced after the run
=======================

Run record 22 left three figures of the derivative untraced. They were read
on the release layouts.

* **Insertion delay.** The root buffer ``clkbuf_0_clk`` is placed at the
  centre of its sinks, at (133.2, 69.7) um, 62 um below the clock pin at
  mid-north. On the strip it stands 12 um below the pin. Its output
  switches at 60.3 ps at SS, against 41.2 ps on the strip
  (``report_arrival`` on the layout's extracted parasitics, which the clock
  report reads), and the 19.1 ps reach every branch. The mean
  flop arrival is 10.0 ps later and the latest 15.3 ps later.
* **Wire length.** ``make wire-split`` divides the routed wire by the nets'
  place in the hierarchy. The wire between units is 27,155 um shorter than
  on the strip, and the clock's 4,741 um shorter, but the way slices' own
  nets are 22,811 um longer. The slices of the north row spread their cells
  over both rows toward the pipeline column (integration notes, section
  11.4).
* **Way 0's SRAM clock lead.** The ECO's last lead trim added
  ``clk_sram_way0_stage18859`` at the place of the lead buffer, and
  legalization moved it 20 um out of the full channel, to (7.8, 61.8) um
  west of the bank 0 SRAM. Its wire to the two clock pins adds 24 ps at SS,
  which the trim, judging the step before routing, did not see. The lead is
  3.2 ps and hold into those SRAMs +4.3 ps at FF. The fix would change the
  derivative's layout, and it was not made in this release.

6. Not run
==========

The model check (``make model``) is outside ``make signoff`` and was not
run. The arrangement runs of run record 22 (``make part-arrangements``) are
not part of the release run.
