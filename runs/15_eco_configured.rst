.. ===========================================================================
.. 15_eco_configured.rst    Trial metal ECO: CONFIGURED flag from spares
.. ===========================================================================

=======================================
Run 15: metal ECO trial ``configured``
=======================================

1. Change
=========

The trial adds the CONFIGURED flag in REVISION bit 8, which a write to
SCRATCH sets and the ring reset clears (``eco/configured/README.rst``). It
is built from one spare flop and three spare gates of group 34, which
stands about 2 um from the read multiplexer of ``bis_config``. The trial is
not released, and it leaves REVISION bits 7:0 at 0x00. The base is the copy
in ``build/eco_base`` of run record 15 on the trial ``revision``. The stage
ran as::

    make eco-metal ECO_TRIAL=configured ECO_BASE=build/eco_base THREADS=4

The change list was written by hand from the resynthesized patched netlist.
There the flag's next state is ``(configured | write) & not_in_reset``,
made of the SCRATCH write decode and the ring reset, and bit 8 of the read
data takes the flag at address 0x07. The base holds both terms as nets, so
each function needs one gate on the base's nets. The cells are listed
below.

======================  ==========================================================================
Cell                    Connections after the change
======================  ==========================================================================
``spare_g34_dff_0``     CLK ``clknet_leaf_7_ring_clk``, D ``u_config.configured_next``,
                        QN ``u_config.configured_n``
``spare_g34_aoi21_0``   A1 ``u_config.configured_n``, A2 ``_28630_`` (low on a SCRATCH write or in
                        reset), B ``_28481_`` (high in reset), Y ``u_config.configured_next``
``spare_g34_oai21_0``   A1 ``_28391_`` (high off address 0x07), A2 ``u_config.configured_n``,
                        B ``_28378_`` (high off address 0x00), Y ``u_config.read_bit8_set``
``spare_g34_inv_0``     A ``u_config.read_bit8_set``, Y ``u_config.read_bit8_clear``
``_56672_``             A3 moved from ``_28378_`` to ``u_config.read_bit8_clear``
======================  ==========================================================================

Eleven nets were touched and rerouted: the four new ``u_config`` nets, the
four base nets that gained a load, the clock leaf, and the group's two
tie-low nets. The reroute took 1.6 to 5.3 s of wall time over four runs,
with one violation in the first iteration and 0 after it, and no wiring
fault. A rerun gave the same DEF (``fcdb7b2c0093...``). The list with the
output net renamed (section 8) gave the DEF ``2a22995f0745...``, rerouted
in 1.8 s.

2. Clock leaf
=============

The flop's clock pin was tied low. It moved to ``clknet_leaf_7_ring_clk``,
whose driver stands 1.1 um away and which had 12 sinks. The figures of the
leaf before and after the change are given below (base parasitics against
the extracted trial).

===============================  ===============  ===============
Figure                           Base             Trial
===============================  ===============  ===============
Sinks                            12               13
Load at SS (fF)                  6.558 to 8.051   6.875 to 8.492
Load at FF (fF)                  7.710 to 8.981   8.122 to 9.499
Mean sink arrival at SS (ps)     138.7            139.1
Mean sink arrival at FF (ps)     87.7             88.0
``ring_clk`` skew at SS (ps)     40.7             40.7
``ring_clk`` skew at FF (ps)     38.1             37.9
===============================  ===============  ===============

The new sink adds 0.32 to 0.52 fF and 0.3 to 0.4 ps at the leaf. The skews
are those that the timer reports for ``ring_clk`` with its uncertainty
(33 ps) and CRPR, and ``clk`` is not touched.

3. Timing of the changed paths
==============================

The worst paths through the changed cells are given below, on extracted
wires with the flow constraints, setup at SS and hold at FF, in ps. Every
path lies in the ``ring_clk`` domain (10 ns).

======================================================  ==========  ==========
Path                                                    Base        Trial
======================================================  ==========  ==========
Setup into the flag (``reg_address[2]`` to the D pin)   n/a         +9,604.0
Hold into the flag (its own QN to D)                    n/a         +21.5
Setup through ``_56672_`` into ``ring_out_data[8]``     +9,509.4    +9,508.4
Hold through ``_56672_`` into ``ring_out_data[8]``      +62.3       +61.0
Setup through ``_56866_`` (SCRATCH write decode)        +9,490.8    +9,483.4
Hold through ``_56866_``                                +55.7       +50.2
Hold through ``_56717_`` (ring reset)                   +63.7       +37.7
======================================================  ==========  ==========

The lowest hold slack, +21.5 ps on the flag's own loop, stays above the
flow's 12 ps margin.

4. Sign-off
===========

The change list's last form was signed off with the RTL comparison against
the patched copy added (section 8)::

    signoff run signoff/bis_eco.toml -D trial=configured \
        --only frozen,equiv,drc,lvs,routing,slack,rtl --out build/signoff/eco_configured3

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 138 s
   PASS  lvs          7 of 7 items passed, 222 s
   ERROR equiv        5 of 6 items passed, 236 s
           error registers: 5 of 10337 registers' next states are undecided: u_tracker.waiter_entries_q[1],
           u_tracker.waiter_entries_q[2], u_tracker.waiter_entries_q[3], u_tracker.waiter_entries_q[4],
           u_tracker.waiter_entries_q[5]
   PASS  slack        42 of 42 items passed, 246 s
   PASS  rtl          7 of 7 items passed, 275 s
           note: not a full proof: 96 of 32625 compare points rest on 20000 random cycles
           (u_decide.write_data_q[127], u_decide.write_data_q[191], u_decide.write_data_q[255] and 93 more)
   PASS  routing      6 of 6 items passed, 295 s
   PASS  drc          3 of 3 items passed, 429 s
   figures: wire_length_um=5.0088e+05 period_ns=1.111 setup_slack_ns=0.10351 hold_slack_ns=0.008629
   SIGNOFF FAIL bis-configured (not signed off): 6 passed; failed: equiv

The earlier runs below were made on the first form of the change list,
which differs only in the name of the flop's output net. The first run
was::

    signoff run signoff/bis_eco.toml -D trial=configured \
        --only frozen,equiv,drc,lvs,routing,slack --out build/signoff/eco_configured

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 149 s
   PASS  lvs          7 of 7 items passed, 246 s
   ERROR equiv        5 of 6 items passed, 277 s
           error registers: 5 of 10337 registers' next states are undecided: u_tracker.waiter_entries_q[1],
           u_tracker.waiter_entries_q[2], u_tracker.waiter_entries_q[3], u_tracker.waiter_entries_q[4],
           u_tracker.waiter_entries_q[5]
   PASS  slack        42 of 42 items passed, 300 s
   PASS  routing      6 of 6 items passed, 395 s
   PASS  drc          3 of 3 items passed, 493 s
   figures: wire_length_um=5.0088e+05 period_ns=1.111 setup_slack_ns=0.10351 hold_slack_ns=0.008629
   SIGNOFF FAIL bis-configured (not signed off): 5 passed; failed: equiv

The frozen check read 0 changes on every kept item and layer, 0 cells
added, removed or moved and 11 nets rerouted. The equivalence check paired
the new register (10,337 registers against 10,336 on the base) and proved
its next state, the outputs, clocks, resets and macro inputs. It left 5
registers undecided, none of which the change touches: the waiter count of
the tracker, a sum over 40 entries. The resynthesis of the patched RTL built
that sum with other cells than the base's synthesis (255 cells in its cone
against 250), and the proof stopped at its conflict limit. The revision
trial, whose resynthesis also differs there (254 cells), passed.

Two more attempts gave the same 5 undecided registers. A ``patience`` of 4
in the configuration left the prover's conflict limit at 50,000, and a patch
that writes the flag in a block of its own (the committed one) synthesized
to another sum again. A proof of the ECO'd layout against the patched RTL
with the stages of the resynthesis as hints ended inconclusive after
15 minutes, since those stages do not describe the base's logic.

The check was run again alone on the unchanged trial::

    signoff run signoff/bis_eco.toml -D trial=configured --only equiv \
        --out build/signoff/eco_configured_equiv2

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 168 s
           error registers: 5 of 10337 registers' next states are undecided: u_tracker.waiter_entries_q[1],
           u_tracker.waiter_entries_q[2], u_tracker.waiter_entries_q[3], u_tracker.waiter_entries_q[4],
           u_tracker.waiter_entries_q[5]
   SIGNOFF FAIL bis-configured (not signed off): 0 passed; failed: equiv

5. Cause in the resynthesis
===========================

Synthesis is deterministic. The unpatched RTL, synthesized again with
``tools/synth.tcl`` on 4 threads into ``build/eco_equiv/base_t4``, gave a
netlist byte for byte equal to ``build/eco_base/synth/bis.v`` (38,651 cells,
10,336 registers, area 17,456.3, in 8 s). The difference therefore comes
from the patch alone. The synthesizer maps the whole flat design again
after any change of its text, and builds each sum as an adder tree that
follows the arrival times of its terms. Against the base, 4,193 of the
11,991 register cones of the trial's resynthesis have another structure,
mostly in the tracker, the response and the decision stage, and 3,576 in
the revision trial.

The waiter count was compared cone by cone, with drive strengths and
buffers left out. Of the base's 250 gate outputs in the cone, the number
that the resynthesis builds alike is given below.

===============================================  ========  ==============
Netlist                                          Shared    Count bits
                                                 outputs   alike (of 6)
===============================================  ========  ==============
Routed base, ``6_final.v``                       240       0
Resynthesis of the revision trial (passed)       191       0
Resynthesis of the committed patch               116       0
132 rewritten patches of the same change         116-120   0
Bit 8 read from a base signal, no new flop       126       0
===============================================  ========  ==============

The rewritten patches moved the flag into the SCRATCH block, before the
read multiplexer and to the top of the module, renamed it, wrote its next
state as an if-else, an OR and an AND with the reset, through a decoded
write strobe (also kept), stored its complement, and set bit 8 in the case
item, after the case and through a kept wire. Only the form of the logic
moved the result, never a name or a place, and no form came near the
base's tree. The last row shows that even a change of one read bit without
a new flop redraws the sum. No rewrite of the patch was taken to sign-off,
because none built the sum in the base's structure.

6. Own proof of the ECO'd layout
================================

``make eco-equivalence ECO_TRIAL=configured ECO_BASE=build/eco_base``
proves the ECO'd layout (``eco.odb``, without the scan outputs and taps)
against the patched RTL, with the base's synthesis stages as hints. It
uses ``tools/equivalence.sh``, whose optional ``RTL_LIST`` points the
reference at the patched copy. Only exit 0 passes. The runs are listed
below, with 4 threads.

=================================================  ==========  ================================
Run                                                Wall time   Verdict
=================================================  ==========  ================================
Base ``6_final.odb`` against the base RTL          0.5 min     equivalent (exit 0)
Trial against the patched RTL (the target)         12.4 min    inconclusive (exit 2), budget
Same, registers paired by name                     1.3 min     inconclusive (exit 2)
Same, with the resets named                        9 min       inconclusive (exit 2), budget
Same, both stage folders as hints                  8 min       inconclusive (exit 2), budget
Same, reference renamed to the base's numbering    8.4 min     inconclusive (exit 2), budget
Revision trial against the patched RTL (bad)       1 min       not equivalent (exit 1)
=================================================  ==========  ================================

The bad input failed as it must, at ``ring_out_data[0]``, where REVISION
reads 0x01 against 0x00, with no partner for the golden's flag.

The target ran through make with its budget of 900 s. The four rows under
it were run by hand on copies of its job file with a budget of 600 s, and
the bad input through ``tools/equivalence.sh`` with 300 s.

Every run on the trial ended with no relation found between the registers
of the two designs, and left the golden's flag and the spare flop
``spare_g34_dff_0`` without a partner. The reference of the patched RTL
holds 7 new nets and cells for the flag, after which every generated name
moves, so the base's stages no longer fit it. A copy of that reference
renamed back to the base's numbering (a one-to-one renaming in
``build/eco_equiv``, the new nets apart, so the function is the same)
matched the base's reference in every line but the change, and still gave
no relation. The cause is therefore not the
naming alone. The likely one is the flag itself, which no stage describes,
but that is not confirmed.

7. Open
=======

The trial does not pass, and equiv stays a listed miss: the 5 waiter count
registers are undecided, because the patched RTL resynthesizes that sum in
another structure than the base, which the ECO keeps. No rewrite of the
patch restored the base's structure, and the own proof of the layout
against the patched RTL is inconclusive, which fails. The RTL comparison
of section 8 proves the change itself, but rests on random runs for the
waiter count, so it does not stand in for the missing proof. A patched
netlist for ``files.synth``, made from the base's synthesized netlist with
the change list applied, would leave the sum as the base built it, but
needs its own proof against the patched RTL, and that proof would meet the
fault of section 6.

The bench was not run, for the reason given in the revision trial, and the
other sign-off groups were not run. The flop is not on a scan chain, so
scan shift does not reach it.

8. RTL comparison and the output net's name
===========================================

The sign-off ``rtl`` check compares the layout with the design's RTL. The
trial's design file (``build/eco/configured/design.json``, written by
``make eco-metal``) names the patched copy. On the first form of the change
list, whose flop output net was named ``u_config.configured``, it failed
(949 s)::

   FAIL  rtl          5 of 6 items passed, 949 s
           fail registers: 2 of 10337 registers' next states differ from the RTL: u_ring_node.ring_out_data[8],
           u_config.configured

The spare flop has only QN, so that net carries the complement of the
flag, and the check pairs a register with a net of its name. The function
was right, as equiv's proof of the flag showed; the name was wrong. The net
is now ``u_config.configured_n``, and the check passed, with the flag and
``ring_out_data[8]`` proved and the waiter count among the 96 points that
rest on 20,000 random cycles (the base's own check leaves 91). The reroute
of the renamed list took 1.8 s, and the clock and path figures above are
unchanged.
