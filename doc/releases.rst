.. ===========================================================================
.. releases.rst    Release history of bis
.. ===========================================================================

==============================
Chenzhouli-BIS release history
==============================

Each release of ``bis`` is one commit. Up to release 1.7 its clean
checkout gave SIGNOFF PASS in the release run of sign-off and passed every
script of the project under ``make signoff``. Releases 1.8 to 1.10 are not
signed off, because they list one missed target. The releases are listed newest first.
Where the layout changed, the figures of a release are given against the
release before it. The run records of each release are kept in ``runs/``.

Release 1.10
============

Release 1.10 is commit ``ecbac32``. It lays out both parts again from the
present RTL: the strip's revision 4 and the derivative's revision 0x04. A
clean checkout ran ``make signoff SIGNOFF_FLAGS=--record``, which reached
the end of its last sign-off run in 201 minutes (run record 26).
Sign-off gave SIGNOFF OPEN for ``signoff/bis.toml``, ``bis_1000.toml``,
``bis_2to1.toml`` and ``bis_2to1_1000.toml``: every check passed except the
throughput goal, which ``signoff/pending`` lists. The commits after it
change only the bench, the planted faults and the documents (run records
26 and 27).

1.10.1 Changes
--------------

What changed (run records 26 and 27):

* **No response is lost on a stalled port.** A completion's claim made
  before an earlier extra push is repaid does not hold the replay head, and
  it now needs two free response slots. On release 1.9 it took the last
  slot together with a replayed request, the buffer overran, and a response
  shown with ``ha_rsp_ready`` low could be overwritten and never sent.
  The completion bound, the latency and the throughput keep their figures.
* **Bench.** The directed run adds 64 rounds of 38 recalls acknowledged one
  a cycle, each with a second write parked behind it, under a response port
  ready in a third of the cycles, and a case that places a claim in the gap
  after an extra push. The port monitor names both responses when a shown
  response changes. The planted fault ``claim_takes_the_last_slot`` joins
  the strip's faults.
* **Bench, after the release.** The release run counts the cycles with
  ``ha_req_ready`` low over walks on an idle port, against the rule now in
  the interface specification, section 4.6. The planted fault
  ``walker_keeps_turn_after_last_line`` joins the strip's faults.
* **Revision 4 and 0x04.** REVISION reads 0x0004 (0x0104 once configured)
  on the strip and 0x1004 (0x1104) on the derivative. Both parts keep their
  outline and frozen pins.

1.10.2 Figures against release 1.9
----------------------------------

The figures of the record run against release 1.9 are given in run record
26, section 3, and for an integrator in integration notes section 12. Both
parts keep at least +22.5 ps of setup slack at SS at 1,000 MHz and
+8.8 ps of hold at FF, every SRAM figure an estimate. The skew over flops
and SRAM clock pins at SS fell to 64.1 ps on the strip and 71.3 ps on the
derivative.

1.10.3 What an integrator does
------------------------------

Both parts keep their outline, pins, supply pins and port budgets, but
every cell moved, so a chip takes the new views of its part and re-times
its top (integration notes, section 12). Firmware reads revision 0x04 in
REVISION bits 7:0 on both parts. A home agent that stalls ``ha_rsp_ready``
should not use revision 3 or 0x03.

1.10.4 Open items
-----------------

* Throughput: one lookup a cycle on bank-alternating traffic holds only
  while no lookup shares its set with any of the 6 before it (design review
  X2, ``signoff/pending``).
* The bench's claim case reaches its cycle from the ports only, and cannot
  show that it still does on a later RTL. Its RECALL_DONE order case
  depends on the plan's 4-cycle claim delay in the same way.
* The derivative's views keep the cell name ``bis``, and the views' SDC
  sets ``-reference_pin`` without the port drivers.
* The bench does not read REVISION while ``rst_n`` is low, does not direct
  a SCRATCH write at a ring reset or its release window or a forwarded
  SCRATCH write at a cleared flag, and finds the main-reset flag fault only
  when a ``ring_clk`` edge falls inside a main reset.
* The mutant run keeps survivors 5, 9 and 106.
* The stalls of ``ha_req_ready`` during a walk are checked only while no
  request is offered.

Release 1.9
===========

Release 1.9 is commit ``9024da6``. It lays out both parts again from the
present RTL: the strip's revision 3 and the derivative's revision 0x03. A
clean checkout ran ``make signoff SIGNOFF_FLAGS=--record``, which reached
the end of its last sign-off run in 174 minutes (run record 25). Sign-off gave SIGNOFF OPEN for ``signoff/bis.toml``,
``bis_1000.toml``, ``bis_2to1.toml`` and ``bis_2to1_1000.toml``: every check
passed except the throughput goal, which ``signoff/pending`` lists. The
commits after it change only the bench and the documents.

1.9.1 Changes
-------------

What changed (run record 25):

* **Completion responses within a fixed time.** A RECALL_DONE or
  RELEASE_DONE that has waited 4 cycles claims a slot beside a pipeline
  response, and the issue holds for that cycle. Waiting RECALL_DONEs are
  taken round robin over tracker indexes, and a waiting RELEASE_DONE goes
  after exactly one of them. A completion is sent at most 13 cycles after
  its last acknowledgement when none is due ahead, and 11 cycles later for
  each one ahead (interface specification, section 3.2). On earlier layouts
  a stream of lookups in every cycle withheld it for as long as it lasted.
* **Throughput.** Each completion that enters under lookups in every cycle
  takes one cycle of the request port (interface specification, sections
  4.3 and 5). The latency of 7 cycles keeps its conditions.
* **Bench.** The directed run sends a CPU_WRITE recall, and a release, of
  one GPU-shared line inside a stream of 480 reads offered in every cycle,
  and fails if the completion is unsent 13 cycles after the last
  acknowledgement. The workload window counts completions beside the
  accepted lookups. The RECALL_DONE order case sets the turn before it
  runs. The planted fault ``completion_waits_for_gap`` joins the strip's
  faults.
* **Revision 3 and 0x03.** REVISION reads 0x0003 (0x0103 once configured)
  on the strip and 0x1003 (0x1103) on the derivative. Both parts keep their
  outline and frozen pins.

1.9.2 Figures against release 1.8
---------------------------------

The figures of the record run against release 1.8 are given in run record
25, section 4, and for an integrator in integration notes section 12. Both
parts keep at least +27.0 ps of setup slack at SS at 1,000 MHz and
+8.4 ps of hold at FF, every SRAM figure an estimate. The skew over flops
and SRAM clock pins at SS rose to 78.7 ps on the strip and 77.4 ps on the
derivative, and the derivative's static drop on VDD fell to 0.96% at
900 MHz.

1.9.3 What an integrator does
-----------------------------

Both parts keep their outline, pins, supply pins and port budgets, but
every cell moved, so a chip takes the new views of its part and re-times
its top (integration notes, section 12). Firmware reads revision 0x03 in
REVISION bits 7:0 on both parts, and a home agent may rely on the bound on
completion responses.

1.9.4 Open items
----------------

* Throughput: one lookup a cycle on bank-alternating traffic holds only
  while no lookup shares its set with any of the 6 before it (design review
  X2, ``signoff/pending``).
* The skew over flops and SRAM clock pins at SS reads 78.7 ps on the strip
  and 77.4 ps on the derivative (est.), close to the 80 ps limit.
* The bench's RECALL_DONE order case depends on the plan's 4-cycle claim
  delay to reach its race.
* The derivative's views keep the cell name ``bis``, and the views' SDC
  sets ``-reference_pin`` without the port drivers.
* The bench does not read REVISION while ``rst_n`` is low, does not direct
  a SCRATCH write at a ring reset or its release window or a forwarded
  SCRATCH write at a cleared flag, and finds the main-reset flag fault only
  when a ``ring_clk`` edge falls inside a main reset.
* The mutant run keeps survivors 5, 9 and 106.

Release 1.8
===========

Release 1.8 is commit ``aaaec23``. It lays out both parts again from the
present RTL: the strip's revision 2 and the derivative's revision 0x02. A
clean checkout ran ``make signoff SIGNOFF_FLAGS=--record`` in 176.1
minutes, and every project script passed on both layouts (run record 24).
Sign-off gave SIGNOFF OPEN for ``signoff/bis.toml``, ``bis_1000.toml``,
``bis_2to1.toml`` and ``bis_2to1_1000.toml``: every check passed except the
throughput goal, which ``signoff/pending`` lists. A release run under
``--release`` cannot pass while that row is open, so none was made.

1.8.1 Changes
-------------

What changed (run record 24):

* **RECALL_DONE order.** A request to a line whose tracker entry owes only
  its RECALL_DONE issues only while three response slots are free, and
  otherwise waits in P1 while that RECALL_DONE claims the next free slot.
  The RECALL_DONE therefore always leaves first (interface specification,
  section 3.2, plan section 3.5). On earlier layouts the claim could lapse
  when another completion took a slot in the request's P1 cycle, and the
  request was answered first. The directed run checks the case, and the
  scoreboard checks the order in every run.
* **Throughput, a listed miss.** The workload run measures two sets in turn
  and eight lines of two sets beside the distinct-set window. One lookup a
  cycle holds only when no lookup shares its set with the 6 before it, and
  traffic over k sets gets k/7 of the cycles: 28.9% for two sets, 31.9%
  for the eight lines (interface specification, sections 4.3 and 5).
  ``signoff/pending`` lists ``bench_lookup_rate_pct`` at 28.9%.
* **Revision 2 of the strip.** ``rtl/`` and ``tb/`` take revision 1's
  CONFIGURED flag as ordinary logic, now on a scan chain, and REVISION
  reads 0x0002, or 0x0102 once configured. The strip is laid out again with
  its frozen pins.
* **The derivative's revision 0x02.** ``parts/2to1`` sets only the part
  field, so the derivative reads 0x1002, or 0x1102 once configured, and is
  laid out again with its frozen pins.
* **Out of the build.** Revision 1's ECO, the metal-only trials under
  ``eco/`` and the unit comparison name cells and nets of release 1.7's
  layouts. They stay in the tree and run at commit ``332cc82`` alone.
* **Documents.** The interface specification and the plan settle nine
  points that a reader had to guess, the plan gives the 16-entry response
  buffer, and the design review adds X1 and X2.

1.8.2 Figures against release 1.7
---------------------------------

The figures of the record run against release 1.7 are given in run record
24, section 3, and for an integrator in integration notes section 12. Both
parts keep at least +56.3 ps of setup slack at SS at 1,000 MHz and
+9.3 ps of hold at FF, every SRAM figure an estimate.

1.8.3 What an integrator does
-----------------------------

Both parts keep their outline, pins, supply pins and port budgets, but
every cell moved, so a chip takes the new views of its part and re-times
its top (integration notes, section 12). Firmware reads revision 0x02 in
REVISION bits 7:0 on both parts.

1.8.4 Open items
----------------

* Throughput: one lookup a cycle on bank-alternating traffic holds only
  while no lookup shares its set with any of the 6 before it (design review
  X2, ``signoff/pending``).
* Under a lookup in every cycle a RECALL_DONE waits for a cycle without a
  pipeline response, 60 to 357 cycles in the workload window, unless a
  request of its line arrives (plan, section 3.5).
* The derivative's static drop on VDD reads 1.70% at 900 MHz and 1.89% at
  1,000 MHz (est.), against 0.96% and 1.07% on revision 0x01. The worst
  point is a cluster of five clock buffers (``clkbuf_leaf_157_clk``,
  ``clk_sram_way5`` and three more) on a short row segment in way 5's
  channel at x = 236 um, y = 57.5 um. It passes the 2% limit but leaves the
  chip's grid 0.11% at 1,000 MHz.
* The derivative's way 0 SRAMs lead by 13.5 ps at SS, against 35 ps
  planned.
* The derivative's views keep the cell name ``bis``, and the views' SDC
  sets ``-reference_pin`` without the port drivers.
* The bench does not read REVISION while ``rst_n`` is low, does not direct
  a SCRATCH write at a ring reset or its release window or a forwarded
  SCRATCH write at a cleared flag, and finds the main-reset flag fault only
  when a ``ring_clk`` edge falls inside a main reset.
* The mutant run keeps survivors 5, 9 and 104.
* The protocol models keep their own response-slot scheme (model README,
  section 6), not the claim of plan section 3.5.

1.8.5 Run records
-----------------

=======================  ==========================================================
Record                   Content
=======================  ==========================================================
``24_revision2.rst``     the RECALL_DONE order, the throughput windows, and the
                         record run of both new layouts
=======================  ==========================================================

Release 1.7
===========

Release 1.7 is commit ``332cc82``. It adds the 2:1 derivative, a new
full-mask part with revision 1's function in a 264.00 x 132.00 um slot,
beside the strip's two revisions, which build unchanged. A clean checkout
gave SIGNOFF PASS under ``signoff run --release`` for all six
configurations, ``signoff/bis.toml``, ``bis_1000.toml``, ``bis_rev1.toml``,
``bis_rev1_1000.toml``, ``bis_2to1.toml`` and ``bis_2to1_1000.toml``, with
nothing open, and ``make signoff`` passed every script of the project on
the three layouts in 195.6 minutes (run record 23).

1.7.1 Changes
-------------

What changed (run records 22 and 23):

* **The derivative's function.** ``parts/2to1/rtl.patch`` adds revision 1's
  CONFIGURED flag to a copy of the RTL, with the part field and the metal
  revision, and ``parts/2to1/tb.patch`` checks both in a copy of the bench.
  ``rtl/``, ``tb/`` and the locked testbench are unchanged.
* **REVISION.** Bits 15:12 hold the part (0 on the strip, 1 on the
  derivative), bits 11:9 are zero, bit 8 is CONFIGURED and bits 7:0 the
  metal revision from eight tie pairs. The derivative reads 0x1001 after
  the ring reset and 0x1101 after a SCRATCH write. Its first masks carry
  metal revision 0x01, so that firmware written for the strip's revision 1
  trusts bit 8 unchanged (interface specification, section 6.3).
* **Outline as an input.** The floorplan, pin, macro and spare scripts take
  the part's outline (``FLOW_OUTLINE``), and the strip keeps its settings.
  The derivative's SRAMs stand in a west and an east block of two rows of
  two way pairs with the pipeline column between them, chosen over two
  rows of four pairs at global route (plan, section 15). Its pins are
  frozen in ``flow/pins_2to1.txt``.
* **Shared scripts.** The routed clock trim tries the leaf, the driver and
  the level in turn and keeps only a step that helps, the ECO stage repairs
  hold once more when its reroute leaves a violation, and spare groups
  spread over wide gaps. The strip's DEF and GDS are bit for bit those of
  release 1.6 after each change.
* **Three layouts in make signoff.** ``make signoff`` now also builds the
  derivative into ``build/2to1`` with its views, layout scripts, paths by
  class at both grades, four-state runs, scan shift and the metal revision
  trial ``eco/2to1_next``, and signs it off at both grades.
* **Documents.** Plan section 15, design review W1 to W8, integration notes
  section 11 with the derivative against the strip.

1.7.2 Figures of the derivative against the strip
-------------------------------------------------

The figures of the release run are given below. The strip's are those of
release 1.6 for both revisions. Integration notes section 11.4 gives what
the outline changed in each.

=================================  ===============  ===============  ===============  ===============
Figure                             Strip, 900 MHz   2:1, 900 MHz     Strip, 1 GHz     2:1, 1 GHz
=================================  ===============  ===============  ===============  ===============
Setup at SS, worst                 +170.2 ps        +164.3 ps        +59.2 ps         +53.3 ps
Hold at FF, worst                  +9.1 ps          +4.3 ps          +9.1 ps          +4.3 ps
Power, SS workload (est.)          63.50 mW         63.48 mW         70.27 mW         70.23 mW
IR drop VDD / VSS (est.)           0.99 / 0.96%     0.96 / 0.95%     1.09 / 1.07%     1.07 / 1.06%
Skew SS / FF, ``clk`` (est.)       62.4 / 48.4 ps   68.1 / 47.8 ps   same layout      same layout
Insertion delay SS / FF            277.4 / 172.1    292.7 / 173.5    same layout      same layout
                                   ps               ps
Hold cells                         3,011, 2.84%     2,903, 2.73%     same layout      same layout
SLVT share                         2.50%            5.64%            same layout      same layout
Utilization, start / routed        54.3 / 59.6%     54.1 / 59.4%     same layout      same layout
Wire length                        506,822 um       522,110 um       same layout      same layout
=================================  ===============  ===============  ===============  ===============

1.7.3 What an integrator does
-----------------------------

A chip that uses the strip keeps its views of release 1.6, since both
revisions build bit for bit. The derivative is a new part, planned with its
own views from ``build/2to1/views``. An integrator who planned its slot
with the strip's model re-times the ports (integration notes, section
11.3), where the home-agent inputs lose 18.7 ps of setup at SS. Firmware
tells the parts apart by REVISION bits 15:12 and the metal revision by bits
7:0.

1.7.4 Open items
----------------

* Way 0's SRAM clock lead is 3.2 ps at SS, against 35 ps planned, because
  the ECO's last lead trim judged a stage buffer before routing (run record
  23, section 5). Hold into those SRAMs is +4.3 ps at FF, the block's
  worst.
* The 30 um bound on the derivative's leaf clusters does not stop a
  channel's registers from sharing a leaf with column logic across an inner
  SRAM (design review W6). Only the routed skew guards it.
* The derivative's views keep the cell name ``bis`` (integration notes,
  section 11.1).
* The derivative's bench does not read REVISION while ``rst_n`` is low,
  does not direct a SCRATCH write at a ring reset or its release window or
  a forwarded SCRATCH write at a cleared flag, and finds the main-reset
  flag fault only when a ``ring_clk`` edge falls inside a main reset.
* The mutant run keeps survivors 5, 9 and 104, as on the strip.
* The open items of release 1.6 stand.

1.7.5 Run records
-----------------

=======================  ==========================================================
Record                   Content
=======================  ==========================================================
``22_derivative.rst``    the derivative: arrangements, failed runs, sign-off, metal
                         revision trial
``23_release.rst``       release run of the six configurations, and the figures
                         traced after it
=======================  ==========================================================

Release 1.6
===========

Release 1.6 is commit ``97cf600``. It holds two revisions of the
part. Revision 0 is the layout of release 1.5, built again unchanged, and
revision 1 is a metal-only ECO on it. A clean checkout gave SIGNOFF PASS
under ``signoff run --release`` for ``signoff/bis.toml`` and
``signoff/bis_1000.toml`` (revision 0) and for ``signoff/bis_rev1.toml``
and ``signoff/bis_rev1_1000.toml`` (revision 1), with nothing open, and
``make signoff`` passed every script of the project on both revisions (run
record 21).

1.6.1 Changes
-------------

What changed (run records 21):

* **Revision 1.** The CONFIGURED flag in REVISION bit 8, set by a write to
  SCRATCH and cleared by the ring reset, and the metal revision 0x01 in
  bits 7:0 (interface specification, section 6.3). The change list
  ``eco/rev1/changes.txt`` builds both from spare group 34 and the tie pair
  of bit 0 on the routed layout of revision 0, and make applies the RTL and
  bench patches of ``eco/rev1`` to copies. The two ECO trials ``configured``
  and ``revision`` are folded into it, and ``snoop_spacing`` stays a trial
  on revision 0.
* **Six masks.** Routed as the trials were, the change altered every metal
  and via mask from V1 to M7. The ECO stage now holds every other wire and
  routes the touched nets alone on M2 to M4, and refuses a net whose base
  wires lie higher. Revision 1 changes V1, M2, V2, M3, V3 and M4 and reuses
  the other masks of release 1.5, which its sign-off configurations hold
  from V4 up. M4 is needed because the SCRATCH write term and the
  ring-clock leaf that the flag loads carry M4 wires.
* **Both revisions signed off.** ``make signoff`` builds revision 0 and
  signs it off as before, then builds revision 1 into ``build/rev1``, with
  its views, layout scripts, four-state run, scan shift, changed paths,
  view comparison and mask comparison, and signs it off at both grades.
* **Skew budget at FF.** The plan derives the FF budget again from the hold
  that it protects within the hold-buffer cap, and sets it to 70 ps, where
  the cap carries 79 ps (est.). Release 1.5's 48.4 ps lies inside it (plan,
  section 9).
* **README.** The history of the releases moved to this document.

1.6.2 Figures of revision 1 against revision 0
----------------------------------------------

The figures of the two revisions from the release run are given below.
Revision 0's equal those of release 1.5 (section 1.5).

=================================  ===============  ===============  ===============  ===============
Figure                             Rev. 0, 900 MHz  Rev. 1, 900 MHz  Rev. 0, 1 GHz    Rev. 1, 1 GHz
=================================  ===============  ===============  ===============  ===============
Setup at SS, worst                 +170.2 ps        +170.2 ps        +59.2 ps         +59.2 ps
Hold at FF, worst                  +9.1 ps          +9.1 ps          +9.1 ps          +9.1 ps
Power, SS workload (est.)          63.50 mW         63.50 mW         70.27 mW         70.27 mW
IR drop VDD / VSS (est.)           0.99 / 0.96%     0.99 / 0.96%     1.09 / 1.07%     1.09 / 1.07%
Skew SS / FF, ``clk`` (est.)       62.4 / 48.4 ps   62.4 / 48.4 ps   same layout      same layout
``ring_clk`` setup skew SS / FF    45.6 / 43.4 ps   46.5 / 44.1 ps   same layout      same layout
``ring_clk`` minimum period, SS    588.7 ps         633.5 ps         same layout      same layout
Wire length                        506,822 um       506,886 um       same layout      same layout
Spares in use                      0                5 of 1,288       same layout      same layout
Masks changed against release 1.5  none             V1, M2, V2, M3,  none             same layout
                                                    V3, M4
=================================  ===============  ===============  ===============  ===============

The cells, areas, hold-buffer and SLVT shares, insertion delay and reset
windows are those of release 1.5 in both revisions. The ``ring_clk``
minimum period is that of the timing models (``make views-compare``),
against a period of 10,000 ps. Its rise was not traced to a path. The read
term of bit 8 gained two cells in front of the ring's output register, and
its worst path keeps +9,526 ps of setup.

1.6.3 What an integrator of revision 0 redoes
---------------------------------------------

Nothing changes at the pins, in the outline or in the LEF pins, so a top
built for revision 0 keeps its floorplan and routing. The integrator
replaces the GDS, netlist, Liberty, SPEF and SDC of the block with revision
1's, re-times the top and runs the chip's DRC and LVS with the new GDS. The
SDC files differ from revision 0's only in the register that
``-reference_pin`` names, and the ``clk`` arrivals at SS move by 1.4 ps.
The arcs that moved are in the ``ring_clk`` domain (integration notes,
section 10). Firmware reads REVISION bits 7:0 before it trusts bit 8, and
software that compares the whole register with 0 compares bits 7:0.

1.6.4 Open items
----------------

* ``spare_g34_dff_0`` stands on no scan chain, so 22 stuck-at faults of
  the ECO cells cannot be tested by scan (0.006% of the block's, by
  reasoning, with no ATPG run).
* The frozen check counts the landing of a new V1 via as a change of M1,
  so M1 is held by the project's mask comparison (no drawn change) rather
  than by sign-off.
* Sign-off's ``cells_removed`` figure reads 1 on revision 1, although both
  netlists hold the same instances. Its cause was not found.
* Revision 1's change list names nets made by synthesis and by the layout's
  repair, and must be written again if ``bis_config``, its repair or the
  ring clock tree changes.

1.6.5 Run records
-----------------

=======================  ==========================================================
Record                   Content
=======================  ==========================================================
``21_rev1_eco.rst``      revision 1: masks of the trial route, held masks, changed
                         paths, scan, sign-off
``21_release.rst``       release run of the four configurations
=======================  ==========================================================

Release 1.5
===========

Release 1.5 is commit ``0569416``. A clean checkout of it gave SIGNOFF PASS
under ``signoff run signoff/bis.toml --release`` and under ``signoff run
signoff/bis_1000.toml --release``, with nothing open, and ``make signoff``
passed every script of the project, the reset window, the unit comparison
and the three ECO trials among them (run record 20). The commits after
``0569416`` change only the documents, the records and the report of
``make borders-record``. The outline, the function, the spare grid and the
locked testbench are those of release 1.4, and every pin stands where 1.4
placed it.

1.5.1 Changes
-------------

What changed (run records 19 and 20):

* **A 1,000 MHz grade on the same layout.** The constraints take the main
  period from ``CLK_PERIOD_PS``, which each grade's sign-off configuration
  sets, so there is no second copy of the SDC. Synthesis and the layout aim
  at 1000 ps, and the 900 MHz sign-off reads the same DEF and GDS.
  ``signoff/bis_1000.toml`` includes the locked limits of that grade, and
  make writes its design file, so the bench and the power workload run at
  1.0 ns. CI runs the early sign-off of both configurations.
* **The paths first.** Placed and routed at 1000 ps, the 1.4 netlist missed
  by -24.5 ps flop to flop. Its four failing endpoints and 41 of the 79 below
  +30 ps ran from the way slices into the write data of ``bis_decide``.
  Synthesis at 1000 ps and the layout's repair aimed at that period closed
  them without a change of RTL, border or pipeline: the worst setup at SS
  is now +59.2 ps at 1,000 MHz, from the tracker's ``pending_q`` into the
  response buffer, and no endpoint lies below +30 ps. The 20 worst paths
  before and after, unit by unit, are in ``runs/19_paths_1000_*.txt`` and
  ``runs/20_paths_1000_routed_15.txt`` (``make borders-record``).
* **The ring reset window.** Release 1.4 read the ``ring_rst_n`` release
  window 184.6 to 115.7 ps before the ``ring_clk`` edge at SS, outside the
  stated 150 ps before to 50 ps after. The synchronizer sat 195 um from the
  pin behind eleven slew buffers (288 ps at SS), while the ring clock
  reached it in 137 ps, and nothing tied the two paths together. The
  layout's constraints now hold both reset windows as recovery and removal
  at the synchronizers, so placement puts the ring synchronizer at its pin
  and the hold repair adds the delay that removal needs at FF. The stated
  window is kept, since the layout meets it at both corners with the 30 ps
  margin, and an erratum would have widened the window that integrators of
  1.4 already design to. ``make reset-window`` judges both resets at SS and
  FF in ``make signoff``:

  ==============  ======  =====================  =====================  ==============
  Reset           Corner  1.4                    1.5                    Stated
  ==============  ======  =====================  =====================  ==============
  ``ring_rst_n``  SS      -184.6 to -115.7 ps    -91.2 to -27.2 ps      -150 to +50 ps
  ``ring_rst_n``  FF      -82.4 to -44.3 ps      -33.5 to +3.3 ps       -150 to +50 ps
  ``rst_n``       SS      +196.3 to +252.6 ps    +174.8 to +235.6 ps    0 to +350 ps
  ``rst_n``       FF      +112.7 to +145.0 ps    +106.2 to +139.3 ps    0 to +350 ps
  ==============  ======  =====================  =====================  ==============

* **Frozen pins.** Unit synthesis had moved 328 of 332 pins along their
  edges between 1.3 and 1.4. The pins now stand at their 1.4 positions
  (``flow/pins_frozen.txt``), for an abutting home agent.
* **Views per grade.** The hand-off views carry a functional SDC for each
  grade and read back at both. The reference arrivals are measured at
  sign-off's own reference register, which removes the 3.7 ps by which the
  1.4 models read output hold better than the flat layout; they now differ
  by at most 0.2 ps.
* **ECO trials on the new base.** The change lists of ``configured`` and
  ``snoop_spacing`` were written again for the new netlist and layout. All
  three trials pass their seven checks under ``signoff/bis_eco.toml``, and
  ``make eco-paths`` gives their changed paths at both grades (run record
  20).

1.5.2 Figures against release 1.4
---------------------------------

Figures against release 1.4 (sign-off and the project's scripts; setup and
hold by class from ``make timing-paths`` on the sign-off parasitics):

==================================  ========================  ========================  ========================
Figure                              1.4 at 900 MHz            1.5 at 900 MHz            1.5 at 1,000 MHz
==================================  ========================  ========================  ========================
Setup at SS, worst                  +86.5 ps (flop to flop)   +170.2 ps (flop to flop)  +59.2 ps (flop to flop)
Setup at SS, port                   +154.9 ps                 +171.4 ps                 +60.4 ps
Setup at SS, into an SRAM           +136.5 ps                 +188.3 ps                 +77.3 ps
Setup at SS, from an SRAM           +163.6 ps                 +217.2 ps                 +106.2 ps
Setup at SS, scan shift             +297.5 ps                 +303.7 ps                 +248.2 ps
Setup at SS, way capture            +678.8 ps                 +676.9 ps                 +565.9 ps
Hold at FF, worst                   +7.6 ps (scan shift)      +9.1 ps (into an SRAM)    +9.1 ps
Cells synthesized                   40,737                    40,204                    same layout
Logic cells placed, spares          47,314, 1,288             46,967, 1,288
Standard-cell area                  7,527.0 um2 logic         7,543.8 um2 logic
Hold cells, share                   3,179, 3.09%              3,011, 2.84%
Skew at SS / FF                     63.1 / 41.2 ps            62.4 / 48.4 ps
Insertion at SS / FF                283.7 / 169.1 ps          277.4 / 172.1 ps
SLVT share                          1.09%                     2.50%
Utilization, routed                 59.5%                     59.6%
Static IR drop, VDD / VSS           0.99 / 0.96%              0.99 / 0.96%              1.09 / 1.07%
Power on the workload, SS           63.41 mW                  63.50 mW                  70.27 mW
Wire length                         509,365 um                506,822 um
==================================  ========================  ========================  ========================

At 1,000 MHz release 1.4's layout read -24.5 ps flop to flop, +25.5 ps into
the SRAMs, +52.6 ps from them, +242.0 ps in scan shift and +567.8 ps into
the way capture registers (run record 19).

1.5.3 Open items
----------------

What stays open or rests on estimates, beyond the lists of releases 1.4
to 1.0:

* The skew at FF (48.4 ps) is over the plan's FF budget of 40 ps, though
  inside its 70 ps and the specification's 80 ps.
* Equivalence and the RTL comparison of ``snoop_spacing`` cover only the
  strap's base value; the set value rests on the directed test, and its
  paths were timed only with the strap clear.
* Change lists still name nets that synthesis or the layout's repair makes,
  and the clock leaf, which a rebuild renames: ``configured`` reads 5 base
  nets, none by an RTL name, and moves a pin of a gate that the repair
  made; ``snoop_spacing`` reads 4, 2 of them by a register's pin;
  ``revision`` reads only RTL names.
* The written SDC of the views sets ``-reference_pin`` without the ports'
  drivers; the arrival files give the driven figures.
* Every SRAM figure, and with it power, IR drop, skew and every path into or
  out of an SRAM, rests on the typical-only SRAM views.

1.5.4 Run records
-----------------

The run records of release 1.5 are listed below.

===================================  ==================================================
Record                               Content
===================================  ==================================================
``runs/19_speed_grade.rst``          Closure at 1.000 ns and the reset release windows
``runs/19_eco_revision.rst``         ECO trial, REVISION 0x01 on the 1,000 MHz base
``runs/19_eco_configured.rst``       ECO trial, CONFIGURED flag on the 1,000 MHz base
``runs/19_eco_snoop_spacing.rst``    ECO trial, snoop spacing on the 1,000 MHz base
``runs/20_release.rst``              Recording and release runs at both grades
``runs/20_eco_revision.rst``         ECO trial, REVISION 0x01 on the release 1.5 base
``runs/20_eco_configured.rst``       ECO trial, CONFIGURED flag on the release 1.5 base
``runs/20_eco_snoop_spacing.rst``    ECO trial, snoop spacing on the release 1.5 base
===================================  ==================================================

Release 1.4
===========

Release 1.4 is commit ``48a29cc``. A clean checkout of it gave SIGNOFF PASS
under ``signoff run signoff/bis.toml --release`` with nothing open, and
``make signoff`` passed every script of the project, the unit comparison,
the three ECO trials and their directed test among them (run record 18).
The commits after ``48a29cc`` change only the documents and the records.
The outline, pins, constraints, spare grid and locked limits are those of
release 1.3.

1.4.1 Changes
-------------

What changed (run record 17):

* Synthesis builds each unit of the plan within its own ports, and the
  synthesis of a patched RTL takes the base's timing at every border, so a
  change in one unit leaves every other unit's cells as they were (plan,
  section 13.5). The netlist is then written flat and placed flat as
  before. ``scripts/unit_compare.py`` compares two netlists unit by unit;
  ``make unit-compare`` shows 0 differing cells and cones outside the
  patched unit for every trial.
* The STATE source register moved from the top into ``bis_config``, the
  tracker's free, waiter and busy counts into ``bis_entry_count``, and the
  reset synchronizers' test bypass is built of three cells, which the
  crossing check needed. The function is unchanged.
* The SRAM clock lead's aim is 35 ps, and the ECO stage repairs slew on the
  extracted wires, with ``test_mode`` free of its case analysis.
* Change lists may name a net by a register's pin (``@INST/PIN``).

1.4.2 ECO trials
----------------

Three metal-only trials on copies of 1.4, none released, each with
``frozen``, ``equiv`` against the resynthesized patched RTL, ``drc``,
``lvs``, ``routing``, ``slack`` and ``rtl`` under ``signoff run --only``:

=================  =================================================  ===========================================
Trial              Change                                             Verdict
=================  =================================================  ===========================================
``revision``       REVISION 0x01 by one tie swap                      all seven pass; the locked bench reads
                                                                      0 at 0x07 and fails by design (not run)
``configured``     REVISION bit 8 set by a SCRATCH write, one         all seven pass, equiv among them, which
                   spare flop on ``ring_clk`` and three gates         failed on release 1.3
``snoop_spacing``  a strap that spaces snoops by two idle cycles,     all seven pass; the whole sign-off passes
                   one spare flop on a ``clk`` leaf and four gates    every check but ``record``, since the
                                                                      trial has no recorded row
=================  =================================================  ===========================================

The directed test of ``snoop_spacing`` passes on the patched RTL and the
ECO'd netlist with the strap clear and set; a first change list lost
snoops with the strap set, which equivalence at the strap's base value
could not see.

1.4.3 Figures against release 1.3
---------------------------------

Figures against release 1.3 (sign-off and the project's scripts):

==================================  ========================  ========================
Figure                              1.3                       1.4
==================================  ========================  ========================
Setup at SS, worst                  +103.5 ps (flop to flop)  +86.5 ps (flop to flop)
Hold at FF, worst                   +8.6 ps                   +7.6 ps
Cells synthesized                   38,633                    40,737
Logic cells placed, spares          45,788, 1,288             47,314, 1,288
Standard-cell area                  7,376.0 um2 logic         7,527.0 um2 logic
Hold cells, share                   2,745, 2.58%              3,179, 3.09%
Skew at SS / FF                     62.4 / 44.4 ps            63.1 / 41.2 ps
Insertion at SS / FF                288.6 / 172.9 ps          283.7 / 169.1 ps
SLVT share                          0.78%                     1.09%
Utilization, routed                 59.1%                     59.5%
Static IR drop, VDD / VSS           0.99 / 0.96%              0.99 / 0.96%
Power on the workload, SS           63.29 mW                  63.41 mW
Wire length                         500,850 um                509,365 um
==================================  ========================  ========================

Setup fell by 17.0 ps: the borders cost 5.4% more cells, no logic is sized
across a border, and the worst path now crosses from a way slice into
``bis_decide``. Every path class keeps more than 85 ps at SS. Run record
17 gives the figures by class.

1.4.4 Open items
----------------

What stays open or rests on estimates, beyond the lists of releases 1.3
to 1.0:

* The ``ring_rst_n`` release window of the interface specification (150 ps
  before to 50 ps after a ``ring_clk`` edge) is not met: ``make
  reset-window`` reads 184.6 to 115.7 ps before the edge at SS on this
  layout, and 183.7 to 114.6 ps on release 1.3's. It was found in this
  release and is not fixed; the integration notes (section 6) give the
  wider window to keep clear of.
* Equivalence and the RTL comparison of ``snoop_spacing`` cover only the
  strap's base value; the set value rests on the directed test.
* Change lists still name nets that synthesis makes inside the changed
  unit and the clock leaf, which a rebuild of that unit or of the tree
  renames: ``configured`` names 4 such nets of 5, ``snoop_spacing`` 1 of 4,
  ``revision`` none.
* The timing models read setup into the home-agent inputs at SS 7.6 ps
  worse than the flat layout, and output hold up to 3.7 ps better
  (integration notes, section 1).

1.4.5 Run records
-----------------

The run records of release 1.4 are listed below.

===================================  =================================================
Record                               Content
===================================  =================================================
``runs/17_borders.rst``              Synthesis within unit borders, rebuilt and closed
``runs/17_eco_revision.rst``         ECO trial, REVISION 0x01 on release 1.4
``runs/17_eco_configured.rst``       ECO trial, CONFIGURED flag on release 1.4
``runs/17_eco_snoop_spacing.rst``    ECO trial, snoop spacing behind a strap
``runs/18_release.rst``              Release run of 1.4 and its figures
===================================  =================================================

Release 1.3
===========

Release 1.3 is commit ``b0c14bf``. A clean checkout of it gave SIGNOFF PASS
under ``signoff run signoff/bis.toml --release`` with nothing open, and
``make signoff`` passed every script of the project, the spare-cell check
among them (run record 16). The commits after ``b0c14bf`` change only the
ECO trials and their scripts, the documents and the records. The outline,
the constraints and the tree, repair and routing settings are those of
release 1.2.

1.3.1 Changes
-------------

What changed (run record 15):

* ``REVISION`` at ring address 0x07 gives the metal revision in bits 7:0,
  0 in the base layers, from eight pairs of tie cells that stand side by
  side (interface specification, section 6.2). Address 0x07 read 0 before,
  so no port behaviour changes.
* 56 spare groups of 23 cells stand over the standard-cell rows, fixed and
  untouched by every later stage, with their inputs tied low and their
  outputs open (plan, section 13).
* The metal-only ECO stage (``make eco-metal``) reconnects spare and tie
  cells on the routed base and signs the result off with
  ``signoff/bis_eco.toml``. Two trials on copies of 1.3 were not released:
  ``revision`` (REVISION 0x01) passed frozen, equiv, drc, lvs, routing,
  slack and the RTL comparison against its patched RTL, and
  ``configured`` (a flag in REVISION bit 8 from one spare flop and three
  spare gates) passed frozen, drc, lvs, routing, slack and the RTL
  comparison against its patched RTL, but not equiv (below).

1.3.2 Figures against release 1.2
---------------------------------

Figures against release 1.2 (sign-off and the project's scripts):

==================================  ====================  ====================
Figure                              1.2                   1.3
==================================  ====================  ====================
Setup at SS, worst                  +129.2 ps (port)      +103.5 ps (flop to flop)
Hold at FF, worst                   +8.8 ps               +8.6 ps
Logic cells placed, spares          45,939, none          45,788, 1,288
Standard-cell area                  7,447.3 um2           7,376.0 um2 logic, 159.2 um2 spares
Hold cells, share                   3,106, 3.06%          2,745, 2.58%
Skew at SS / FF                     71.3 / 52.8 ps        62.4 / 44.4 ps
Insertion at SS / FF                297.8 / 178.5 ps      288.6 / 172.9 ps
SLVT share                          0.95%                 0.78%
Utilization, routed                 58.8%                 59.1%
Static IR drop, VDD / VSS           0.99 / 0.96%          0.99 / 0.96%
Power on the workload, SS           63.42 mW              63.29 mW
Wire length                         506,176 um            500,850 um
==================================  ====================  ====================

Setup fell by 25.7 ps. The revision register changed the synthesized netlist
and with it the placement, and the spares took sites on which logic stood;
every path class keeps at least 100 ps at SS. The skew is back inside the
plan's 70 ps budget. Run record 15 gives the figures by class.

1.3.3 Open items
----------------

What stays open or rests on estimates, beyond the lists of releases 1.2,
1.1 and 1.0:

* A metal-only use of a spare flip-flop connects its clock pin to a leaf of
  the tree, which adds a sink that the tree was not balanced for (about
  0.5 fF and under 1 ps on the trial's leaf).
* The ECO stage's change lists name the base layout's generated nets, so a
  list is written again for every new base.
* The trial ``configured`` is not signed off. Sign-off equiv against the
  resynthesized patched RTL leaves five registers undecided that the change
  does not touch (the tracker's waiter count, a sum over 40 entries), since
  any change of the RTL makes synthesis build that sum in another form than
  the base, which the ECO keeps. The project's own proof of the layout
  against the patched RTL ended inconclusive, which fails. The sign-off RTL
  comparison passed, with those registers resting on random runs.
* The timing models read hold into the link inputs at SS 7.8 ps worse than
  the flat layout, and hold into the home-agent inputs 3.4 ps worse
  (integration notes, section 1).
* The skew moved 9 ps with the new placement, so the plan's 70 ps budget
  holds with 7.6 ps to spare at SS, not by a margin that a change ahead of
  the tree keeps.

1.3.4 Run records
-----------------

The run records of release 1.3 are listed below.

================================  ==================================================
Record                            Content
================================  ==================================================
``runs/15_spares.rst``            Spare cells and metal revision, rebuilt and closed
``runs/15_eco_revision.rst``      ECO trial, REVISION from 0x00 to 0x01
``runs/15_eco_configured.rst``    ECO trial, CONFIGURED flag from spares
``runs/16_release.rst``           Release run of 1.3 and its figures
================================  ==================================================

Release 1.2
===========

Release 1.2 is commit ``3aa5227``. A clean checkout of it gave SIGNOFF PASS
under ``signoff run signoff/bis.toml --release`` with nothing open, and
``make signoff`` passed every script of the project (run record 14). The
RTL, the constraints and the outline are those of release 1.1.

1.2.1 Changes
-------------

The change is in the hold repair of the layout scripts and one option of
the router (run record 13):

* The stages after the tree read the port budgets again once their wires
  are priced. Read before, the reference register was off the mean and the
  inputs came up to 6.7 ps early at FF.
* Hold is repaired only where an endpoint misses the 12 ps margin, and
  first with a setup margin of 100 ps, so that a delay cell goes on the
  short path's own branch and not on a segment that a long path shares.
* Each repairing stage prints what the repair sees and the hold cells it
  adds by class and place, and ``make timing-paths`` gives the worst
  endpoint of each class with the hold delay on its path.

1.2.2 Figures against release 1.1
---------------------------------

Figures against release 1.1 (sign-off and the project's scripts):

==================================  ===================  ===================
Figure                              1.1                  1.2
==================================  ===================  ===================
Setup at SS, worst                  +72.9 ps (port)      +129.2 ps (port)
Setup at SS, flop to flop           +80.9 ps             +146.1 ps
Setup at SS, into an SRAM           +123.3 ps            +157.0 ps
Setup at SS, from an SRAM           +192.2 ps            +194.0 ps
Hold at FF, worst                   +13.7 ps             +8.8 ps
Hold cells                          5,823, 384.0 um2     3,106, 228.0 um2
Hold-buffer share                   5.05%                3.06%
Skew at SS / FF                     69.1 / 50.8 ps       71.3 / 52.8 ps
Insertion at SS / FF                295.9 / 178.6 ps     297.8 / 178.5 ps
SLVT share                          0.64%                0.95%
Utilization, routed                 59.3%                58.8%
Cells placed                        48,658               45,939
Static IR drop, VDD / VSS           0.99 / 0.96%         0.99 / 0.96%
Power on the workload, SS           63.49 mW             63.42 mW
==================================  ===================  ===================

Setup at SS, hold at FF, skew, IR drop and power rest on the typical-only
SRAM views and are estimates. The port path of release 1.1 carried seven
hold cells (122.3 ps at FF, 297.2 ps at SS); the worst port path of 1.2
carries one, which its own hold check needs.

1.2.3 Open items
----------------

What stays open or rests on estimates, beyond the lists of releases 1.1 and
1.0:

* Hold at FF is +8.8 ps at its worst, down from +13.7 ps, since no endpoint
  is padded past the 12 ps margin and the ECO's reroute and the sign-off
  extraction take up to 3 ps from an endpoint repaired to it.
* The skew at SS is 71.3 ps, 1.3 ps over the plan's 70 ps budget and inside
  the specification's 80 ps. The ECO's last reroute moved both ends by about
  4 ps beyond their trims.
* The timing models read setup into the home-agent inputs at FF 8.0 ps worse
  than the flat layout, and hold and setup into the link inputs at SS up to
  5.0 ps worse (integration notes, section 1).

1.2.4 Run records
-----------------

The run records of release 1.2 are listed below.

===============================  =================================================
Record                           Content
===============================  =================================================
``runs/13_hold_recovery.rst``    Hold delay recovered on the port and shared paths
``runs/14_release.rst``          Release run of 1.2 and its figures
===============================  =================================================

Release 1.1
===========

Release 1.1 is commit ``c7378df``. A clean checkout of it gave SIGNOFF PASS
under ``signoff run signoff/bis.toml --release`` with nothing open (29 checks
passed; frozen, antenna, rebuilt, levels and faults not applicable), and
``make signoff`` passed every script of the project, with every bench run on
the RTL in four states among them. The design is unchanged: the RTL, the
constraints and the layout scripts are those of release 1.0, and the routed
DEF and GDS have the same SHA-256 as those of release 1.0. ``runs/signoff.csv``
was written again by a recording run on a clean checkout of ``277b1a0``, since
the bench moved the workload's window and the power (63.56 to 63.49 mW).
The commits from ``277b1a0`` to ``c7378df`` change only documents, records
and the bench scripts, and ``c7378df`` adds only that file. Run record 12
gives the release run's summary.

1.1.1 Changes
-------------

What changed from release 1.0:

* ``+test=reset_ring`` failed under the four-state simulator because the
  bench released the ring reset in the time step of a ``ring_clk`` edge and
  planned its checks as if the release came after it. Both simulators take
  such a release at the edge, and in silicon the edge is undefined there.
  The bench now releases every reset clear of the synchronizer's window, and
  ``reset_ring`` and ``reset_main`` end with release phase cases across one
  period of each clock (run record 11).
* The interface specification, section 1, states each reset's release
  window at the pins and which edges are ignored for a release inside or
  outside it, from the layout's recovery and removal times
  (``make reset-window``).
* ``make bench-four-state`` runs every bench run on the RTL in four states,
  in CI and in ``make signoff``.
* The plan, section 9, states the SRAM clock lead at FF of the built tree
  (10.2 to 27 ps against a budget of 20 ps) and the hold cells that meet
  hold into the SRAM inputs there (worst +21.3 ps at FF).

1.1.2 Open items
----------------

What stays open or rests on estimates is listed under release 1.0, except
the four-state bench run, which now passes. In addition, the release windows
come from static timing of this layout, and inside a window the RTL shows
only one of the two allowed release edges.

1.1.3 Run records
-----------------

The run records of release 1.1 are listed below.

============================  =================================================
Record                        Content
============================  =================================================
``runs/11_ring_reset.rst``    Ring reset release under the four-state simulator
``runs/12_release.rst``       Release run of 1.1 and its figures
============================  =================================================

Release 1.0
===========

Release 1.0 is commit ``c1c1b97``. A clean checkout of it gave
SIGNOFF PASS under ``signoff run signoff/bis.toml --release`` with nothing
open (29 checks passed; frozen, antenna, rebuilt, levels and faults not
applicable), and ``make signoff`` passed every script of the project: the
clock report, hold-buffer area, SLVT share, utilization, the views and
their read-back as a top with its fault case, the worst-path lists, the
four-state reset simulation on the RTL, the synthesized and the final
netlist, and the scan shift through all nine chains of the final netlist.
``runs/signoff.csv`` holds the figures that the release run was compared
with, written by a recording run on a clean checkout of ``e19fd40``, the
commit before; ``c1c1b97`` adds only that file. Run record 10 gives the
release run's summary and excerpts. The commits after ``c1c1b97`` change
only the records and the documents.

1.0.1 Closed items
------------------

What is closed:

* Every target of the requirements, at sign-off and in the project's
  scripts, with hold at FF of at least +10 ps in both modes and a skew at SS
  inside the plan's 70 ps budget (runs/09).
* The hand-off views (``make views``), read back as a top would read them
  (runs/08), and the integration notes.
* The RTL is frozen at the outline of runs/05. Its one later change stops
  elaboration outside 24 to 40 tracker entries and leaves the netlist
  unchanged.

1.0.2 Open items
----------------

What stays open or rests on estimates:

* Every SRAM timing path, the SRAM clock leads and the skew, the power and
  the drop rest on the typical-only SRAM views, and are estimates.
* The skew at SS stands 0.9 ps inside its 70 ps budget, and moves by a few
  ps with any change ahead of the ECO stage.
* Setup at SS fell from +116.3 to +72.9 ps, mostly to hold delay cells on
  port and completion paths.
* Two mutants survive (29 of 30 and 19 of 20 caught). No input reaches the
  state that either one changes. Their invariants are assertions that the
  sign-off bench may not hold, since it may not reach inside the design, so
  ``make invariant-faults`` runs them over all twelve bench runs in CI and
  fires each on a planted fault (runs/04).
* The bench run ``+test=reset_ring`` failed under the four-state simulator.
  The cause lay in the bench and was fixed in release 1.1.
* The timing models read hold into the home-agent and link inputs at SS 5.0
  and 6.6 ps worse than the flat layout (runs/08).
* The sign-off DRC deck ran on 74 of the die's 370 windows. Two more draws
  (``--seed 11`` and ``12``) passed too, so at most 222 windows were
  checked, and the rest of the die was not checked by the deck (runs/10).

1.0.3 Run records
-----------------

The run records of release 1.0 are listed below.

=================================  ===============================================
Record                             Content
=================================  ===============================================
``runs/04_bench_mutants.rst``      Mutation runs and the bench changes they caused
``runs/05_rtl_freeze.rst``         RTL and outline freeze
``runs/08_views_readback.rst``     Hand-off views written and read back as a top
``runs/09_closure_margins.rst``    Hold margin, SRAM leads, skew and scan outputs
``runs/10_release.rst``            Release run of 1.0 and its figures
=================================  ===============================================
