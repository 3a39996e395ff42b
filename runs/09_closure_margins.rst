.. ===========================================================================
.. 09_closure_margins.rst    Hold margin, SRAM leads, skew and scan outputs
.. ===========================================================================

===========================================
Run 09: hold margin, skew and scan outputs
===========================================

The layout of commit ``7679a81`` passed sign-off with thin margins. Hold at
FF was +3.7 ps in both modes, the SRAM clock leads at SS spread from 24 to
49 ps, and the skew over flops and SRAM pins was 74.0 ps against the plan's
budget of 70 ps. On the placed netlist three scan outputs were unknown in
functional mode. This run record gives the causes, the fixes and the figures
before and after. Figures named "after" come from the sign-off run and the
project's scripts on the layout of the release build (section 6).

1. Hold at FF
=============

The 20 worst hold endpoints of the old layout were listed by class with
``scripts/timing_paths.tcl`` on the sign-off's own parasitics
(``runs/09_hold_before.txt``). The script reads 3.7 ps in both modes, as
sign-off did. The classes are given below.

===============  ==========  ===========
Class            func, FF    shift, FF
===============  ==========  ===========
Scan shift       18          18
Into SRAM        2           2
From SRAM        0           0
Flop to flop     0           0
Ports            0           0
===============  ==========  ===========

The worst path is a shift step from a write-slot data flop to a tracker
flop, with nothing but one HB1xp67 between them.

.. code-block:: text

   141.5 ^ u_dir_write.gen_bank[0].gen_slot[0].data_q[179]$_DFF_P_/CLK
    30.6   172.1 v .../QN (SDFHx1_ASAP7_75t_L)
    13.5   185.6 v hold8986/Y (HB1xp67_ASAP7_75t_L)
   171.6   clock network delay at u_tracker.gen_entry[33].mask_q[3]$_DFF_P_
     3.7   slack (MET)

The two flops hang on different clock gates, whose branches reach them
30 ps apart, and the repair had padded the step only to its 5 ps margin. The
fixes are listed below.

* Hold is repaired to 12 ps at placement and global route (was 5 ps). The
  two-corner estimate of the flow read 0.8 ps above sign-off before.
* Chains are restitched after the tree by 16.2 um tiles, and inside a tile
  from the latest clock leaf to the earliest, so that a shift step between
  leaves launches late and captures early.
* The ECO stage repairs hold on the extracted layout wherever an endpoint is
  under 12 ps at FF, and setup under 10 ps at SS. It moves no standing cell
  and reroutes only the nets of new, resized or reconnected cells. On the
  release layout it changed 1,536 cells and rerouted 1,662 nets, which took
  the flow's hold at FF from 4.5 to 13.7 ps. The endpoints that it found
  under the margins are in ``build/flow/6_2_eco_before.rpt``.

After the fixes the 20 worst hold endpoints are all shift steps, at 13.7 to
14.2 ps in both modes (``runs/09_worst_paths.txt``). The SRAM inputs are no
longer among them.

2. SRAM leads and skew
======================

The groups were trimmed on global routes only, and detailed routing moved
their leads by up to 20 ps. On the release layout they read 14 to 54 ps
before the ECO. The ECO stage now trims every group again on the extracted
wires, within 37 +/- 3 ps. The skew is the latest flop against the earliest
SRAM pin, so the ECO also speeds up the latest clock leaves. A late leaf
behind a clock gate moves the gate one tree level up, because the tree
builder may hang a gate on a leaf net and build three levels behind it.

Four attempts led there. Each is given below with its skew at SS, measured by
``scripts/clock_report.sh`` on the flow's extraction.

======  ==========================================================  =========
Run     Change                                                      Skew, SS
======  ==========================================================  =========
1       Lead trimmed to 38 +/- 3 ps in the ECO. The ECO rerouted    75.3 ps
        every net of each changed cell, clock nets of the flops
        that got hold buffers too, and the latest flop moved 6 ps.
2       Only the changed nets rerouted. That layout, with the       68.3 ps
        scan-output gates, gave a nine-level tree with 345 ps of
        latency before routing and 314 ps of insertion.
3       Tree built with a 40 ps slew aim: six to seven levels,      79.7 ps
        but the latest leaves were 38 ps after the mean.
4       Late leaves sped up to 26 ps after the mean, lead 37 ps.    69.1 ps
======  ==========================================================  =========

A tighter pair (22 ps and 36 ps) read 76.0 ps, because the trim stalled at
29 ps and the last reroute moved the leaves further. The result of run 4
repeats exactly at 8 threads. The figures before and after are given below.

=====================================  ============  ============
Figure                                 7679a81       Release
=====================================  ============  ============
Skew over flops and SRAM pins, SS      74.0 ps       69.1 ps
Skew over flops and SRAM pins, FF      39.8 ps       50.8 ps
Insertion delay, SS                    287.8 ps      295.9 ps
Insertion delay, FF                    167.2 ps      178.6 ps
SRAM lead on the mean flop, SS         24 to 49 ps   33 to 41 ps
SRAM lead on the mean flop, FF         18 to 26 ps   10 to 27 ps
Latest flop after the mean, SS         25.3 ps       28.2 ps
=====================================  ============  ============

The skew at SS stands 0.9 ps inside the plan's budget. It follows the last
reroute, which moves each end by 3 to 5 ps, so the margin is small and the
result is sensitive to any change ahead of the ECO. The SRAM leads rest on
typical-only views, so they are estimates.

3. Scan outputs in functional mode
==================================

Chains 5 to 7 ended on tracker flops that have no reset, so ``scan_out[7:5]``
were unknown after reset on the placed and final netlists. Each chain's last
stage now reaches its pin through an AND2x2 gate with ``test_mode``, so every
scan output reads 0 in functional use, as the RTL ties it. The four-state
reset check runs on the final netlist in ``make signoff``. On the final
netlist of ``7679a81`` it fails with 23,042 unknown samples of ``scan_out``,
and on the release netlist it passes.

4. Worst paths
==============

``make paths-record`` writes the five worst setup endpoints at SS and the 20
worst hold endpoints at FF of each mode, with their classes, into
``runs/09_worst_paths.txt``. Sign-off's worst setup path in functional mode
runs from ``ha_req_valid`` to ``u_ingress.skid_q[21]`` at +72.9 ps. Its
terms are given below.

=========================================================  ==========
Term                                                       ps
=========================================================  ==========
Reference register's clock arrival                         288.1
Port budget of the home agent                              445.0
Input buffer and skid-register select (AO21, AO32, 3 INV)  218.1
Seven hold delay cells in series                           297.2
Capture clock arrival (u_ingress.skid_q[21])               258.1
Clock uncertainty and setup time                           47.8
=========================================================  ==========

The path holds no SRAM access, bank multiplexer, SEC-DED or tag compare. The
delay cells come from hold at FF, where the home-agent inputs have a minimum
delay of 0 ps against a capture flop that is clocked late. The SRAM pipeline
keeps more margin. On the same parasitics at SS the worst path from an SRAM
output has +426.7 ps, the worst through a way's capture register (SEC-DED
and compare) +328.7 ps, and the worst into an SRAM input +123.3 ps. The
worst flop-to-flop path (+80.9 ps) runs from a tracker entry's pending mask
through the completion select into the response buffer, with four hold cells
on the way. ``scripts/timing_paths.tcl`` reads the port paths up to 9.5 ps
kinder than sign-off, because it may pick another reference register, so
the port rows of the excerpt are the script's and the figure above is
sign-off's.

5. Result
=========

The sign-off figures before and after are given below.

=========================================  ============  ============
Figure                                     7679a81       Release
=========================================  ============  ============
Hold slack, FF, func                       +3.7 ps       +13.7 ps
Hold slack, FF, shift                      +3.7 ps       +13.7 ps
Setup slack, SS, func                      +116.3 ps     +72.9 ps
Hold buffers, share of cell area           3.58%         5.05%
SLVT share of cells                        1.04%         0.64%
Utilization                                59.0%         59.3%
Power at SS on the workload                63.6 mW       63.6 mW
=========================================  ============  ============

Setup gave up 43 ps, mostly to delay cells that hold repair put on port and
completion paths. What failed or went unchecked:

* The 12 ps hold margin leaves room for the 4 to 6 ps by which a flat timing
  of the chip reads hold worse than the block alone. That figure is taken
  from the tool notes of this machine, not from a chip run.
* The skew figure rests on the flow's extraction and the typical-only SRAM
  views, and stands 0.9 ps inside its budget.
* The FF lead of the SRAM pins fell to 10 ps on some pins, under the plan's
  budget of 20 ps. Hold into the SRAM inputs is met by delay cells instead.
