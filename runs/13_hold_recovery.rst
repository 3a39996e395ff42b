.. ===========================================================================
.. 13_hold_recovery.rst    Hold delay recovered on the port and shared paths
.. ===========================================================================

===============================================
Run 13: hold delay recovered from setup paths
===============================================

Release 1.1 (commit ``c7378df``) met setup at SS by +72.9 ps, on the port
path from ``ha_req_valid`` to ``u_ingress.skid_q[21]``, and seven hold cells
(297.2 ps at SS) sat on that path. This record gives what the hold repair
saw, the cause, the three attempts and the figures of release 1.2 against
release 1.1. The RTL, the constraints and the outline are unchanged; the
change is in the layout scripts and the router's hold-repair option.

Sign-off figures name their run: "1.1" is the release run of ``c7378df``
(run record 12); "1.2" is the recording run, ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of ``5f9f390``, which gave
SIGNOFF PASS with every project script and a routed DEF with the SHA-256 of
the trial of attempt 2 (``93e543e7...``). The class reports of that run are
in ``runs/13_classes.txt``. Figures at SS and FF that pass through an SRAM
rest on its typical-only view and are estimates.

1. What each repair saw
=======================

``flow/hold_report.tcl`` now prints, at each stage that repairs hold, the
reference register of the port budgets with its early and late arrival at
each corner, the earliest and latest arrival over the home-agent and link
inputs, the worst hold path at FF of each class before the repair, and the
hold cells added by class and by place. A cell sits on a *shared segment*
when logic behind it reaches more than one endpoint, else on the endpoint's
*own branch*. On the 1.1 flow the lines were (ps):

.. code-block:: text

   HOLD cts_repair inputs fast reference   146.1   168.8  ports early   146.1 late   723.8  ha_rsp_ready   146.1   613.8
   HOLD grt        inputs fast reference   159.5   184.7  ports early   157.5 late   735.9  ha_rsp_ready   157.5   625.9
   HOLD eco        inputs fast reference   143.8   166.0  ports early   137.1 late   712.9  ha_rsp_ready   137.1   602.9
   HOLD grt        before port input      53 under 12.0 ps, worst    -0.1 ps ha_req_data[47] -> u_ingress.skid_q[23]$_DFFE_PP_/D
   HOLD eco        before port input       5 under 12.0 ps, worst     8.2 ps ha_req_data[2] -> u_ingress.skid_q[32]$_DFFE_PP_/D

The input delay was applied from a reference register, at its early
arrival at FF (146.1 ps after the tree), not from the ideal edge. The
first reading of the loss, that the repair timed the inputs from the ideal
edge, does not hold. Two other faults showed instead.

* **Stale reference.** The global-route and ECO stages read the constraints
  when they load, before any wire is priced, so ``at_mean_arrival`` chose
  its register on unpriced wires. Once priced, that register was not the one
  nearest the mean: the inputs came 2.0 ps early at FF at global route and
  6.7 ps early in the ECO, and the repair padded them by that much. The
  stage after the tree already read the constraints again; ``ha_rsp_ready``
  and the link inputs behave as the home-agent inputs.
* **Padding.** The router's hold repair by default also pads endpoints that
  meet the margin, out of their setup slack. The counts of 1.1 were:

  ==========  =================================  ===============================
  Stage       Endpoints under 12 ps at FF        Hold cells added
  ==========  =================================  ===============================
  cts_repair  2,073                              2,543 (186.2 um2)
  grt         382                                2,437 (149.2 um2)
  eco         28                                 843 (49.4 um2)
  ==========  =================================  ===============================

  ``u_ingress.skid_q[21]`` stood at +16.5 ps at FF before the repair at
  global route, above the margin, and left it at +43.6 ps with two more
  delay cells.

2. Shared segments
==================

With padding off (attempt 1), the worst setup path moved to a register path
into ``u_response.buffer_q[365]``. Before the repair at global route, the
shortest path from ``u_tracker.gen_entry[0].txn_q[5]`` reached 17 buffer
registers at +3.5 to +10.1 ps at FF, 2 to 8.5 ps short of the margin. The
repair put one HB1xp67 on the select net that feeds all 17. Driving 17 pins
it gave 38.9 ps at FF and 94.5 ps at SS, so every buffer register ended at
+34 to +41 ps of hold and the worst lost 110 ps of setup. In the same way,
hold cells at the D pin of ``u_ingress.head_q[19]``, placed for its short
path, delayed the long path that joins it in the same gate (setup +8.2 ps at
global route).

A hold repair that keeps a setup margin places no cell where a path through
it would fall under that margin. It then walks back along the short path to
a branch that no long path shares. A trial on the same global-route database
gave, after the repair (flow estimates, ps):

==================  ===========  ===========  ===========  ===========
Setup margin        Setup WNS    Hold WNS     Hold cells   buffer_q[365] setup
==================  ===========  ===========  ===========  ===========
0 (attempt 1)       +8.2         +12.0        2,925        +87.8
100, then 0         +34.0        +12.0        2,851        +108.6
200, then 0         +136.3       +12.0        2,891        +221.6
==================  ===========  ===========  ===========  ===========

At 200 ps the repair went on to a setup repair of 1,145 endpoints (8,027
cells resized, 4,852 of them to another threshold voltage, 2,347 buffers
added), which spends area and SLVT for slack that no target asks for. The
flow takes 100 ps, which changed nothing but the hold cells.

3. Attempts
===========

=====  ============================================================  ===========  ===========  ===========  ===========
Run    Change                                                        Setup, SS    Hold, FF     Hold cells   Taken
=====  ============================================================  ===========  ===========  ===========  ===========
1.1    release 1.1                                                   +72.9        +13.7        5,823        n/a
1      constraints read again on priced wires; no padding            +78.9        +8.7         3,099        no
2      as 1, and hold repaired first with a 100 ps setup margin      +129.2       +8.8         3,106        yes
2b     as 2, and the ECO's hold margin at 14 ps                      n/a          n/a          3,236        no
=====  ============================================================  ===========  ===========  ===========  ===========

Setup and hold are the sign-off slack check (``--only slack``) on each
trial layout, and for attempt 2 also the recording run; 2b was judged on the
flow's own figures. Attempt 1 recovered little:
without padding the repair put its cells on shared segments and at the D
pins of long paths. Attempt 2 placed the delay on the short branches.
Attempt 2b tried to win back hold margin after the ECO's reroute, which had
left three endpoints between 10.5 and 11.6 ps. It ended with the flow's hold
at 10.0 ps and its setup 23 ps lower (+104.0 against +126.7 ps), since the
larger ECO rerouted twice as many nets (528 cells against 272), so it was
not taken.

4. Before and after
===================

Hold cells of the final layout by class and place, from the ECO stage's
``HOLD eco cells all`` lines (count, um2):

===============  ==============  ==============  ==============  ==============
Class            1.1 own         1.1 shared      1.2 own         1.2 shared
===============  ==============  ==============  ==============  ==============
Port input       443, 31.2       47, 3.3         180, 14.6       33, 2.7
Flop to flop     841, 51.0       406, 25.2       383, 26.4       137, 8.9
Into an SRAM     2,126, 149.8    18, 1.1         1,372, 107.9    3, 0.3
Scan shift       1,942, 122.5    0               998, 67.2       0
Total            5,823, 384.0                    3,106, 228.0
===============  ==============  ==============  ==============  ==============

Worst endpoint of each class in functional mode, on sign-off's parasitics
(``make timing-paths``, ``classes_*`` reports; ps). *Way capture* is a path
into ``raw_q``; *from SRAM* starts at an SRAM output.

===============  ==========  ==========  ==========  ==========
Class            Setup 1.1   Setup 1.2   Hold 1.1    Hold 1.2
===============  ==========  ==========  ==========  ==========
Port             +72.9       +129.1      +29.8       +13.8
Flop to flop     +80.9       +146.1      +15.0       +12.6
From SRAM        +192.2      +194.0      n/a         n/a
Way capture      +520.3      +528.4      +25.8       +22.9
Into an SRAM     +123.3      +157.0      +18.9       +10.2
Scan shift       +259.8      +261.8      +13.7       +8.8
===============  ==========  ==========  ==========  ==========

Hold delay on each class's worst setup path, at FF (the hold slack of the
shortest path through the cells, their delay, and the delay beyond the
12 ps margin, which a hold check does not need; ps):

===============  ==========================  ==========================
Class            1.1                         1.2
===============  ==========================  ==========================
Port             7 cells, 122.3, 41.2        1 cell, 18.8, 2.9
Flop to flop     4 cells, 52.5, 37.9         none
Into an SRAM     4 cells, 71.9, 53.7         3 cells, 33.4, 21.3
Scan shift       2 cells, 55.1, 37.7         3 cells, 56.3, 25.2
===============  ==========================  ==========================

The port paths now meet setup at SS by +129.1 ps (``link_snp_credit``) and
the home-agent inputs by more. Their one hold cell is needed: without its
18.8 ps the shortest path through it would miss hold at FF by 3.9 ps. The
flop-to-flop worst path carries no hold cell. The into-SRAM worst path keeps
21.3 ps of delay beyond the margin at FF; it has 157.0 ps of setup and sets
no worst slack. The scan-shift paths are timed at the main clock in
functional mode and carry 261.8 ps.

Other figures (1.1 from run record 12; 1.2 from the recording run and the
project's scripts on its layout):

==================================  ===================  ===================
Figure                              1.1                  1.2
==================================  ===================  ===================
Hold-buffer share of cell area      5.05%                3.06%
Standard-cell area                  7,601.0 um2          7,447.3 um2
Utilization (core, routed)          59.3%                58.8%
Cells placed                        48,658               45,939
SLVT share                          0.64%                0.95%
Skew over flops and SRAM pins, SS   69.1 ps              71.3 ps
Skew, FF                            50.8 ps              52.8 ps
Insertion delay, SS / FF            295.9 / 178.6 ps     297.8 / 178.5 ps
Power on the workload, SS           63.49 mW (est.)      63.42 mW (est.)
Static IR drop, VDD / VSS           0.99 / 0.96%         0.99 / 0.96% (est.)
==================================  ===================  ===================

The skew at SS rose by 2.2 ps, over the plan's 70 ps and inside the
specification's 80 ps. The tree is the same to the cell; the ECO's reroute
left the latest flops (``u_way7.raw_q``) 29.7 ps after the mean and the SRAM
group of ``u_dir_b1_w4`` 41.7 ps ahead of it, each some 4 ps beyond its trim.
The SRAM leads at FF run from 10.3 to 30.0 ps (10.2 to 27 ps on 1.1).

5. What stays open
==================

* Hold at FF is +8.8 ps at its worst (+13.7 ps on 1.1), since endpoints are
  no longer padded past the 12 ps margin, and the ECO's reroute and the
  sign-off extraction take up to 3 ps from an endpoint repaired to it. It is
  above the 4 to 6 ps by which a flat timing of a chip reads a block's hold
  worse than the block alone.
* The worst hold paths of the SRAM inputs rest on the typical-only views.
