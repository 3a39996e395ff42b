.. ===========================================================================
.. 06_own_checks.rst    The project's own checks and their failing inputs
.. ===========================================================================

===============================
Run 06: own checks on bad input
===============================

Each check that the project writes was run once on an input that breaks
it, and failed. The table below gives the input and what the check printed.
The floorplan and layout checks repeat their failing inputs on every run of
their make targets; the simulation checks were failed by hand on scratch
copies, which are not kept.

=========================  ===========================================  ==========================================
Check                      Bad input                                    Result
=========================  ===========================================  ==========================================
Floorplan and scan         rotated SRAM, ``clk`` on the south edge,     each fault named, exit 1
(``check-floorplan``)      a broken chain, an unsupplied flop           (``make check-floorplan-faults``, in CI)
Floorplan and scan         a clean rebuild with a CKINVDC inverter in   570 faults; the trace was mended to
                           a scan path                                  follow clock inverters
Hold-buffer area           layout with hold buffers over the limit      ``FAIL hold buffers take``
SLVT share                 layout with SLVT cells over the limit        ``FAIL SLVT is``
Utilization                layout with no core rows                     ``has no core rows``
Clock report               layout with an SRAM clock pin cut off        ``FAIL SRAM pin ... has no clock arrival``
                                                                        (all four by ``make check-scripts-faults``)
Four-state reset           RTL copy with the reset of the response      ``ha_rsp_valid`` unknown after the reset,
                           count removed                                exit 1
Four-state reset           the RTL before commit ``f328f4a``            STATE read unknown after power-up, exit 1
Scan shift                 netlist copy with one scan input open        chain 4 stays unknown, exit 1
Scan shift                 netlist copy with a chain that skips a flop  flop count 10,323 against 10,324, exit 1
Tracker range              ``TRACKER_ENTRIES`` 0 and 1, a broken RTL    elaboration fails, exit 1
                           copy, a missing file list
=========================  ===========================================  ==========================================

The four-state check on the placed netlist, which is not one of its runs,
showed ``scan_out[7:5]`` unknown in functional mode, since chains 5 to 7
end on tracker flops that have no reset. The RTL and the synthesized
netlist tie ``scan_out`` low, and the check runs on those two.

The RTL has no check of the range of ``TRACKER_ENTRIES``, so the
elaboration script passes at 41 and above as well. The range is held by the
specification and the default alone.
