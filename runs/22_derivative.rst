.. ===========================================================================
.. 22_derivative.rst    The 2:1 derivative: arrangement, layout, sign-off
.. ===========================================================================

========================================================
Run 22: the 2:1 derivative from arrangement to sign-off
========================================================

1. Change
=========

The derivative is a new full-mask part in a 264.00 x 132.00 um slot, with
the function of the strip's revision 1 and the part field of REVISION set
to 1 (``parts/2to1``). The floorplan, pin, macro and spare scripts take the
part's outline as an input (``FLOW_OUTLINE=2to1``), and the strip keeps its
settings. After every change below the strip was built again in a folder of
its own at 8 threads, and its DEF and GDS kept the MD5 of release 1.6
(4fd59f91 and 0145d166).

2. Arrangements
===============

The strip's band of 16 SRAMs (267.5 um before halos) does not fit across
264 um, so the directory SRAMs stand in two rows of four way pairs. Two
arrangements were built to global route at the 1,000 ps period with the
same netlist and pins::

    make part-arrangements THREADS=4

The blocks arrangement puts ways 0 to 3 in a west block and 4 to 7 in an
east block, with the pipeline in a column between them. The rows
arrangement puts the four pairs of each row side by side with a 10.26 um
spine and the pipeline in a 17.28 um band between the rows
(``FLOW_SRAM_GRID="10.26 17.28 95.0"``). Setup is timed on the global-route
netlist with estimated wires and the built tree, the wire lengths are half
perimeters of the placed nets, and the skew is that of the tree before its
routed trim, on estimated wires. The arrangements were judged twice, first
with the strip's 7.56 um channels (blocks column 81 um) and again with the
final 10.8 um channels (column 68 um), from
``build/2to1/reports/arrangement_*.txt``.

=====================================  ==========  ==========  ==========  ==========
Figure (1,000 ps, SS)                  Blocks,     Rows,       Blocks,     Rows,
                                       7.56 um     7.56 um     10.8 um     10.8 um
=====================================  ==========  ==========  ==========  ==========
Setup, flop to flop (ps)               +42.2       -10.4       +7.3        +18.1
Setup, into SRAM (ps)                  +126.8      +30.4       +103.6      +13.4
Setup, from SRAM (ps)                  +165.3      +175.1      +104.3      +65.5
Setup, ports (ps)                      +5.5        -16.8       -20.2       -35.2
Way results to decision, total (um)    13,616      12,900      12,491      13,921
Farthest channel to decision (um)      128.1       118.8       124.6       133.0
Global-route overflow (tracks)         19          977         56          148
Skew at SS, estimated (ps)             59.3        57.2        75.3        60.4
Hold cells after global route          2,345       2,601       2,665       2,856
=====================================  ==========  ==========  ==========  ==========

The rows arrangement packs the decision logic, the tracker and the write
registers into its middle band, which the congestion report shows full from
x = 100 to 155 um, and its read commands into the SRAMs come within
13.4 ps. The blocks arrangement was chosen for its congestion, its SRAM and
port paths and its smaller hold repair. Its worst ports at global route
(``rst_n`` to ``link_ack_credit``, through the reset gating of the ready
outputs) are met on the routed layout. A first pair of runs with the pins
placed by side at the floorplan gave the same order: overflow 38 against
219 tracks.

3. Runs that failed
===================

* **Abutting rows.** With the two rows of a block abutting, detailed
  routing kept 8 M4 spacing violations along the join at y = 57.1 um,
  between the M4 supply shapes of the SRAMs below and above and between
  their edge pins. The rows now stand 0.96 um (20 M4 tracks) apart, and the
  route has no violation.
* **Leaves across SRAMs.** The tree builder put capture registers of two
  channels, with an SRAM between them, on one leaf, and placed the leaf
  buffer outside the block. ``clknet_leaf_214_clk`` drove registers of ways
  6 and 7 from a buffer at x = 170.9 um, 22 and 60 um from them. The
  capture registers stood 49.8 ps after the mean flop arrival at SS, and the
  skew over flops and SRAM pins read 90.9 ps against the cap of 80 ps. The
  routed trim could not help, because the leaf was already the largest
  buffer. Leaf clusters are now bounded at 30 um across, less than the 41 um
  between two channels (``clock_cluster_args``). A bound of 20 um gave
  73.6 ps, 30 um 60.2 ps.
* **Trim that made it worse.** A first extension of the trim hung a
  largest-size leaf one level up. On the layout with planned pins it took
  40 steps and moved the latest leaf from 36.1 to 44.7 ps after the mean,
  since each move loaded the net above. The trim now sizes up the leaf's
  own driver first, and takes back any step that leaves the latest leaf no
  earlier, which ends it there.
* **Narrow channels.** With the rows apart, the metal field at 0x01 (one
  gate of the netlist changed, section 4) put the buffers above the capture
  registers of way 3 outside the block: ``clkbuf_6_2__f_clk`` stood at
  x = 92.5 um beside the west block, 20 um from its leaves, and the path ran
  six levels with two detours. The latest leaf stood 56.1 ps after the mean
  and the skew read 104.3 ps. The trim, now trying leaf, driver and level in
  turn, brought the leaf to 44.0 ps and the skew to 91.9 ps. A channel
  carries the capture logic of two ways over both rows, and at 7.56 um it
  had no room left for their clock buffers, so the channels were widened to
  10.8 um and the column narrowed to 68.04 um. The skew then read 68.1 ps at
  SS and 47.8 ps at FF, with no trim step needed.
* **Hold after the ECO reroute.** The ECO's reroute moved the SRAM clock
  pins by a few ps, and sign-off read hold at -2.8 ps at FF into
  ``u_dir_b1_w2.u_macro/wd_in[36]`` (16 endpoints). The flow's own figure
  after the reroute was -1.7 ps. The ECO now repairs hold once more when its
  reroute leaves a violation, and routes the changed nets again. The flow
  then read +11.0 ps and sign-off +4.3 ps.
* **Spare distance.** The first grid put the centre column's groups every
  24 um from its west edge, so ``rebuffer4404`` at the east edge of the
  column lay 41.3 um from the nearest group. Wide gaps now get their columns
  spread evenly, four in the 81 um column, and the furthest logic cell lies
  31.1 um from a group.
* **Pins planned twice.** The pins were planned once against the placement
  of the first blocks run, with abutting rows. With the rows 0.96 um apart
  the top of the blocks rose to 100.08 um, above the lowest side pins at
  99.71 um, so the pins were planned again against the new placement. The
  planning script first frees pins that a frozen file placed, since the
  placer keeps fixed pins.

4. Sign-off
===========

The layout of commit ``f97ad2c`` (REVISION 0x1001, 10.8 um channels)
was signed off at both grades in recording runs, which wrote the rows of
``runs/signoff.csv``::

    signoff run signoff/bis_2to1.toml --record --out build/signoff/2to1
    signoff run signoff/bis_2to1_1000.toml --record --out build/signoff/2to1_1000

   SIGNOFF PASS bis_2to1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS bis_2to1_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of both runs are given below. The three planted faults failed
the bench (``flag_set_by_inject_write`` in ``directed``, reading 0x1101
where 0x1001 was expected, and the other two in ``reset_main``).

=========================  ==================  ==================
Figure                     900 MHz             1,000 MHz
=========================  ==================  ==================
Setup at SS                +164.3 ps           +53.3 ps
Hold at FF                 +4.3 ps             +4.3 ps
IR drop, VDD / VSS (est.)  0.96 / 0.95%        1.07 / 1.06%
Power on the workload      63.5 mW (est.)      70.2 mW (est.)
Wire length                522,110 um          522,110 um
Lookup rate                100%                100%
=========================  ==================  ==================

The worst setup path at both grades runs from ``ha_rsp_ready`` into
``u_response.count_q[4]``, and the worst hold path from
``u_dir_write.gen_bank[0].gen_slot[0].data_q[51]`` into
``u_dir_b0_w0.u_macro/wd_in[51]``. That hold is thin because way 0's SRAM
clock lead fell from 51.0 to 8.0 ps in the ECO (3.2 ps in the views'
extraction). Its last lead trim added the stage buffer
``clk_sram_way0_stage18859`` and judged it before its wires existed, and the
reroute then made it slower. This is left open.

The project's scripts on the derivative (``make part``, ``make
part-checks``) gave the figures below.

==========================================  ==============================
Script                                      Result
==========================================  ==============================
Clock report, SS and FF                     skew 68.1 and 47.8 ps,
                                            insertion 292.7 and 173.5 ps
Hold buffers                                2,903 cells, 206.1 um², 2.73%
SLVT share                                  5.64% of 47,121 cells
Utilization, floorplan and routed           54.1% and 59.4%
Spares                                      50 groups, 1.89%, 32.2 um
Reset windows, SS and FF                    pass, ring_rst_n -109.4 to
                                            -48.9 ps at SS
Read-back of the views, both grades         READBACK PASS
Floorplan and scan check                    CHECK PASS
Bench in four states, reset runs, scan      12, 3 and 1 passed
==========================================  ==============================

5. Metal revision trial
=======================

``make part-trial`` raised REVISION bits 7:0 from 0x01 to 0x02 by two tie
swaps on the routed layout, with every mask from V4 up held. It passed the
seven checks of the strip's trials::

   PASS  equiv        6 of 6 items passed, 101 s
   PASS  frozen       13 of 13 items passed, 153 s
   PASS  slack        42 of 42 items passed, 230 s
   PASS  lvs          7 of 7 items passed, 235 s
   PASS  rtl          7 of 7 items passed, 271 s
   PASS  routing      6 of 6 items passed, 319 s
   PASS  drc          3 of 3 items passed, 417 s

Four masks changed (M2, V1, V2 and M3, each by under 0.02 um² added and
removed), and every other layer, the base layers among them, is the base's.
The derivative's next metal revision is therefore possible as the strip's
was. The trial is no release.

6. Not run
==========

Release 1.7, one ``make signoff SIGNOFF_FLAGS=--release`` of a clean
checkout over all six configurations, was not run. The strip's two
revisions were built again after every change of the shared scripts, and
kept their DEF and GDS, but were not signed off again.
