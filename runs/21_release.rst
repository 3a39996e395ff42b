.. ===========================================================================
.. 21_release.rst    Release 1.6: both revisions from a clean checkout
.. ===========================================================================

==================================
Run 21: release run of release 1.6
==================================

1. Run
======

Release 1.6 is commit ``97cf600``. A clean clone of it, with an empty
build folder and an empty HOME, ran on 8 threads::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

The run rebuilt revision 0 from the RTL to its GDS and views, signed it off
under ``signoff/bis.toml`` and ``signoff/bis_1000.toml``, ran the project's
scripts on it, built revision 1 by the metal ECO of ``eco/rev1`` with its
views and layout scripts, ran the ECO trial and the stage's faults, signed
revision 1 off under ``signoff/bis_rev1.toml`` and
``signoff/bis_rev1_1000.toml``, and ran revision 1's checks. It took
118.5 minutes.

2. Verdicts
===========

The last lines of the four sign-off runs are given below.

.. code-block:: text

   SIGNOFF PASS bis: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bis_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bis_rev1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS bis_rev1_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revision 0's DEF (MD5 4fd59f91) and GDS (MD5 0145d166) equal those of the
release 1.5 run. Revision 1's DEF (MD5 83fed2c1) and GDS (MD5 25a76a6a)
equal those of the recording runs of run record 21.

3. Project scripts
==================

Every script of ``make signoff`` passed. Excerpts of revision 1's are given
below.

.. code-block:: text

   READBACK PASS
   WINDOW SS  ring_rst_n  ... window   -91.2 to  -27.2 ps  stated -150.0 to   50.0 ps  PASS
   WINDOW FF  ring_rst_n  ... window   -33.5 to    3.3 ps  stated -150.0 to   50.0 ps  PASS
   SPARE record 1288 layout 1288 used 5
   PASS scan_shift build/rev1/6_final.v (10327 scan flops, 1 s)
   PASS no cell or register cone differs outside the patched modules
   PASS outline, pins and arcs of the base are all present in the new views
   MASKS changed: M2 drawing V1 drawing V2 drawing M3 drawing V3 drawing M4 drawing

4. Time
=======

The run took 118.5 minutes, against 59 for release 1.5, which built one
revision. Times are read from the build's files and are rounded.

====================================================  ==========
Step                                                  Minutes
====================================================  ==========
Revision 0: flow to GDS, views, read-back, scripts    about 30
Revision 0: sign-off at both grades                   26
Revision 0: paths, four-state runs, scan, units       8
Revision 1: ECO, views, layout scripts, trial         14
Revision 1: sign-off at both grades                   27
Revision 1: changed paths, comparisons, masks         13
====================================================  ==========

Revision 1 adds about 55 minutes, half of it in its two sign-off runs. Its
mask comparison takes about 5 minutes, and ``rev1-checks`` runs revision
1's layout scripts a second time (about 3 minutes), because it names
``rev1`` as a prerequisite and those targets are always run.
