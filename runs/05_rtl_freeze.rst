.. ===========================================================================
.. 05_rtl_freeze.rst    RTL and outline freeze
.. ===========================================================================

=========================
Run 05: RTL freeze
=========================

The RTL is frozen as it stands at commit ``f328f4a``, its last change, and
the outline with it. The freeze follows the first full sign-off of the
routed layout (run 03), which passed every check of the sign-off command,
and the mutation and coverage runs (run 04), which passed their bars with
coverage in CI.

The RTL changes after the first synthesis each had a reason from a report or
a failing test, as listed below.

========  ==========================================  ======================================
Commit    Change                                      Reason
========  ==========================================  ======================================
a2ee004   ``TRACKER_ENTRIES`` 40                      trial synthesis nearest 50,000 cells
                                                      (run 01)
f328f4a   status request of ``bis_config`` reset      four-state run: STATE read as unknown
          with the main domain                        after power-up
========  ==========================================  ======================================

The frozen outline is given below. The core follows from the synthesized
area at 54% utilization as a 4:1 strip (the plan, section 8).

=============================  =============================
Figure                         Value
=============================  =============================
Die                            366.34 x 95.04 um, 34,817 um²
Core                           362.02 x 90.72 um, 32,842 um²
Macro area                     11,704 um²
Utilization at the floorplan   54.0%
Utilization after routing      59.0% (cells, taps and macros)
=============================  =============================

A later RTL change needs a reason from a report, a review or a failing test,
and goes through the same review as the plan when it changes the
architecture.
