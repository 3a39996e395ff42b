.. ===========================================================================
.. 02_first_placement.rst    Floorplan, scan and placement of the full RTL
.. ===========================================================================

==============================
Run 02: first placement
==============================

1. Floorplan
============

The core is sized from the synthesized netlist at the starting
utilization of 54%, as a 4:1 strip. For the RTL default of 32 tracker
entries the figures are given below.

==============================  ==============  ==================================
Item                            Value           Source
==============================  ==============  ==================================
Standard-cell area              5,441 um2       synthesized netlist, before scan
Macro area                      11,704 um2      16 x 16.72 x 42.0 + 2 x 8.36 x 28.0
Core area                       31,750 um2      (5,441 + 11,704) / 0.54
Core                            356.40 x 89.10  width on 0.432 um, height on 0.54 um
Die                             360.72 x 93.42  core plus 2.16 um on each side
Way pair                        41.00 um        16.72 + 7.56 channel + 16.72
SRAM band                       338.26 x 42.0   8 pairs and a 10.26 um spine
South band                      12.96 um        48 rows
North band                      34.14 um        queue SRAMs 28.0 um and halos
Macro halo                      0.54 um         2 rows, 10 sites
==============================  ==============  ==================================

The band is centred, 9.07 um from each core edge. Bank 0 SRAMs are
mirrored (MY) with their pins facing east into the way channel, and bank 1
SRAMs are R0 with pins facing west. The SRAM rows start 15.12 um above the
die origin, a multiple of the 0.048 um M4 pitch, so every mirrored copy
has its pins on track. The queue SRAMs stand upright on the band, 54 um
either side of the centre, with their pins facing the centre (replay
queue west, MY, snoop queue east, R0). The capture register of each way
and the bank multiplexer in front of it are held in their channel by a
placement region (128 cells a channel, 12% of its area).

2. Scan
=======

After the floorplan, 9,459 DFFHQN flops became SDFH flops, and the 8
synchronizer flops stayed plain. The asynchronous-reset flops of the two
reset synchronizers have no scan twin and stay out too. After global
placement the main domain was cut into 8 strips of equal flop count, each
stitched west to east, and the ring domain into one chain.

=========  ==========  ======  ==========  ======================
Chains     Domain      Flops   Direction   Ends
=========  ==========  ======  ==========  ======================
0 to 7     clk         1,163   west-east   scan_in[i], scan_out[i]
           or 1,164
8          ring_clk    150     west-east   scan_in[8], scan_out[8]
=========  ==========  ======  ==========  ======================

3. Timing
=========

Timing is at SS with 5% derates, 10% on the SRAMs, 33 ps of setup and
8 ps of hold uncertainty, scan flops and clock gates in place, and ideal
clocks. The placed results per mode are given below.

============================  ===========  ==========  ==========
Mode                          Setup WNS    Setup TNS   Hold WNS
============================  ===========  ==========  ==========
func (``bis_func.sdc``)       +32.4 ps     0           +13.3 ps
shift (``bis_shift.sdc``)     +4,440 ps    0           +13.3 ps
layout (``bis_flow.sdc``)     +32.4 ps     0           +13.3 ps
============================  ===========  ==========  ==========

The worst paths are listed below.

=======  ==================================  =====================================  ==========================================
Slack    Start                               End                                    Stages
=======  ==================================  =====================================  ==========================================
+32 ps   ``u_decide.recall_line_q[15]``      ``u_tracker.allocation_index_q[3]``    97 clock to Q, 280 inverter fan-out to
                                                                                    the entries, 640 compare and priority
+52 ps   ``u_way3.match_q``                  ``u_decide.write_data_q[511]``         90 clock to Q, 410 way select, 460 ECC
                                                                                    encode (11 XOR levels), write mux
+74 ps   ``u_tracker.gen_entry[14]``         ``u_response.buffer_q[246]``           tracker completion to the response buffer
         ``.pending_q[0]``
+75 ps   ``link_snp_credit``                 ``u_snoop_queue.credit_q[6]``          555 port budget, credit counter
=======  ==================================  =====================================  ==========================================

4. Cause and fix
================

The layout constraints first left ``scan_en`` at the main period, with
half the period as its input delay. Its 9,000-pin tree then failed by
29 ps and gave a TNS of -3,137 ps, and global placement spent its timing
effort on it:

::

    -29.3 scan_en -> u_tracker.gen_entry[22].mask_q[1]$_DFF_P_

``scan_en`` switches only between shift and functional operation, so the
layout constraints bound its paths to one shift period, which keeps its
hold repair. Sign-off times it in shift mode only. The floorplan check
also failed once on the first placement, because the scan flops made
after the floorplan and the placement buffers were not on the supply
nets. A ``global_connect`` after each step fixed that.

========================  =============  ============
Figure                    Before         After
========================  =============  ============
Layout WNS                -29.3 ps       +32.4 ps
Layout TNS                -3,136.6 ps    0
Floorplan check           1 fault        pass
========================  =============  ============

5. Run time
===========

``make ci-flow`` ran from a clean build folder in 3 min 34 s on 8
threads, with the RTL default of 40 entries (40,062 cells). The steps took
about: synthesis 6 s, floorplan 2 s, placement 14 s, three timing reports
6 s, floorplan check 50 s (38 s of it the grid connectivity of VDD and
VSS), its fault test 50 s, equivalence 7 to 15 s and early sign-off 80 s.
That run met the target with a setup WNS of -6.1 ps (TNS -6.1 ps, hold
+11.9 ps) on a core of 362.88 x 90.72 um, its worst path again the
victim search from ``u_decide.recall_line_q[37]`` to
``u_tracker.allocation_index_q[5]``.

6. Not checked
==============

The clocks are ideal and no route has been made, so these slacks leave
out the tree, skew and routed parasitics. The SRAM arcs come from
typical-only views and are estimates. The power grid was checked for
connectivity, not for static drop.
