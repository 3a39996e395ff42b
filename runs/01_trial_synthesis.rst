.. ===========================================================================
.. 01_trial_synthesis.rst    First synthesis and the tracker size
.. ===========================================================================

===========================
Run 01: trial synthesis
===========================

1. Purpose
==========

The first synthesis of the full RTL counts the cells at each end of the
tracker range and at its default, so that TRACKER_ENTRIES can be set nearest
to the planned 50,000 cells. Synthesis ran with ``tools/synth.tcl`` at the
SS corner, LVT with SLVT allowed, register policy keep and same polarity,
against ``constraints/bis_flow.sdc``.

2. Results
==========

The counts below come from the RTL as it stood after the first landing of
every unit. Area is the standard-cell area, without the 11,466 um2 that the
SRAM views declare.

=================  =======  =========  ===========  ==========  ============
TRACKER_ENTRIES    Cells    Registers  Area (um2)   SLVT cells  Slack (ps)
=================  =======  =========  ===========  ==========  ============
24                 28,870   8,274      4,608        194         +2
32                 32,592   9,082      5,148        230         +5
40                 36,230   9,890      5,677        314         +1
=================  =======  =========  ===========  ==========  ============

Each tracker entry costs about 460 cells and 66 um2. At the top of the
range the block reaches 36,230 cells, 28% below the planned 50,000, so 40
entries is nearest to the plan. No logic is added to close the gap, and
the planned size is corrected in the documents instead. Later RTL
revisions gave 35,046 cells at 32 entries and 38,543 at 40, so the counts
still move by a few percent with the RTL.

3. Cause and fix
================

The first count at 40 entries placed with a setup slack of -79.5 ps, in
the SEC-DED parity of ``u_way3``. Synthesis had built the 64-bit parity
tree from full adders, whose sum output took 250 ps with a 340 ps slew:

::

    _56458_/SN (FAx1_ASAP7_75t_L)      249.8   756.1 v
    _56459_/SN (FAx1_ASAP7_75t_L)      168.3   933.3 v
    u_way3.parity_error_q$_DFF_P_/D            1128.9
    slack (VIOLATED)                            -79.5

FAx1 was barred in synthesis. The same placement then met the clock.

=================  ==============  ==============
TRACKER_ENTRIES    WNS with FAx1   WNS without
=================  ==============  ==============
40                 -79.5 ps        +26.4 ps
=================  ==============  ==============

4. Not checked
==============

The counts are from synthesis alone. Timing here is placed timing with
ideal clocks and the typical-only SRAM views under a 10% derate, so the
SRAM paths are estimates.
