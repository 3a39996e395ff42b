.. ===========================================================================
.. 17_borders.rst    Synthesis within unit borders, rebuilt and closed
.. ===========================================================================

================================================
Run 17: synthesis within unit borders, closed
================================================

Release 1.3 (commit ``b0c14bf``) could take a signed-off metal change only
when it was a tie swap. Its flat synthesis built about 4,000 register cones
in other forms after any change of the RTL text, and the sign-off
equivalence of the trial ``configured`` left the tracker's waiter count
undecided against the resynthesized patched RTL (run record 15). This run
makes the synthesis stable under a local change, rebuilds the block from an
empty build folder at the same outline, spare grid and locked limits, and
closes it again as release 1.4. The block's function does not change, and
the testbench is the locked one.

Sign-off figures name their run: "1.3" is the release run of ``b0c14bf``
(run record 16), and "1.4" is the recording run, ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of ``5b8d9b0``. Figures that
pass through an SRAM rest on its typical-only view and are estimates.

1. Synthesis borders
====================

Each unit of the plan is built once within its own ports, and the
synthesis of a patched RTL takes the base's timing at every border (plan,
section 13.5). Three trial builds set the final form.

* Every unit within its ports, the top's own logic left flat: a patch of
  ``bis_config`` changed one cell of the top to SLVT and a patch of
  ``bis_snoop_queue`` swapped the pins of two top cells, because the top is
  built anew with every patch. The register that samples the STATE fields,
  the top's only logic beside the reset synchronizers and the output
  gating, moved into ``bis_config``, and the synchronizers got a border of
  their own. Both patches then left every other unit as it was.
* A probe patch of the tracker (``tests/cases/tracker_probe.patch``)
  rebuilt 1,507 of the tracker's 4,394 cones, the 40-input free, waiter and
  busy sums with them. These moved into ``bis_entry_count``, whose 118 cells
  the probe now leaves unchanged.
* Building each unit in place, with the timing of the whole design,
  rebuilt 21 and 23 other modules for the two functional patches, against
  none within ports.

``scripts/unit_compare.py`` compares the netlists unit by unit (section 4).
It was seen to fail on a trial that names the wrong unit and on a netlist
cut short (``make unit-compare-faults``).

2. Faults met on the way
========================

The first recording run (clean checkout of ``c1d44b5``) gave SIGNOFF FAIL
on ``crossings``, with 1,497 crossings from ``rst_n`` and ``ring_rst_n``
into registers that no entry lists. The unit synthesis had drawn the main
reset synchronizer's test bypass as an OA222 with a consensus term,
``rst_n | second_stage``, so the pin reached every synchronously reset
register in functional mode too, though the term never decides the output
there. Release 1.3 had drawn it as an AO32. The bypass is now three cells
in the RTL (AND2, NOR2, OR2), kept by synthesis, and ``crossings`` passes.
Every other check of that run passed.

The skew over flops and SRAM pins of that build read 70.0 ps at SS, at
the plan's budget. The routed tree's latest leaves stood 30.1 ps after the
mean flop arrival (the trim reached 28.7 ps, and the last reroute added
1.4), and one SRAM group led by 39.9 ps. A build with a tighter trim and
lead window gave the same layout, since the trim had no faster leaf left.
The lead's aim moved from 37 to 35 ps, which read 63.9 ps of skew on that
netlist and 63.1 ps on the final one.

The second recording run (``23ce7c3``) failed ``electrical``: two pins over
the slew limit at SS, on a 174 um ``test_mode`` wire behind an INVx1
(398 ps against 320). ``test_mode`` is held by case analysis, under which
the flow's timer prices no slew, while sign-off checks it. The ECO stage
now repairs slew and load with the pin free, which resized that inverter,
and the third recording run (``5b8d9b0``) passed.

3. Before and after
===================

The table below gives release 1.3 against 1.4 (sign-off and the
project's scripts on each run's final layout). The hold-buffer and SLVT
shares leave the spares out of their denominators.

==================================  ========================  ========================
Figure                              1.3                       1.4
==================================  ========================  ========================
Cells synthesized                   38,633                    40,737
Logic cells placed                  45,788                    47,314
Spare cells                         1,288                     1,288
Standard-cell area                  7,376.0 um2 logic,        7,527.0 um2 logic,
                                    159.2 um2 spares          159.2 um2 spares
Utilization, routed                 59.1%                     59.5%
Setup at SS, worst                  +103.5 ps (flop to flop)  +86.5 ps (flop to flop)
Setup at SS, flop to flop           +103.5 ps                 +86.5 ps
Setup at SS, port                   +118.3 ps                 +154.9 ps
Setup at SS, into an SRAM           +136.3 ps                 +136.5 ps
Setup at SS, from an SRAM           +183.1 ps                 +163.6 ps
Setup at SS, scan shift             +299.5 ps                 +297.5 ps
Setup at SS, way capture            +597.8 ps                 +678.8 ps
Hold at FF, worst                   +8.6 ps (into an SRAM)    +7.6 ps (scan shift)
Hold at FF, flop to flop            +10.5 ps                  +10.9 ps
Hold at FF, port                    +12.9 ps                  +9.5 ps
Hold at FF, into an SRAM            +8.6 ps                   +11.7 ps
Hold at FF, scan shift              +10.0 ps                  +7.6 ps
Hold at FF, way capture             +44.4 ps                  +55.7 ps
Skew at SS / FF                     62.4 / 44.4 ps            63.1 / 41.2 ps
Insertion at SS / FF                288.6 / 172.9 ps          283.7 / 169.1 ps
Hold cells                          2,745, 190.5 um2          3,179, 232.4 um2
Hold-buffer share                   2.58%                     3.09%
SLVT share                          0.78%                     1.09%
Static IR drop, VDD / VSS           0.99 / 0.96%              0.99 / 0.96%
Power on the workload, SS           63.29 mW                  63.41 mW
Wire length                         500,850 um                509,365 um
Spare share, furthest cell          2.16%, 32.1 um            2.12%, 22.4 um
==================================  ========================  ========================

Setup at SS and hold at FF are sign-off's, and the classes come from
``make timing-paths`` on sign-off's parasitics. Skew, insertion, hold cells,
SLVT, utilization and spares come from ``make clock-report`` and ``make
layout-figures``. The release run on a clean checkout of ``48a29cc`` gave
the same DEF (``d434abef102e...``) and GDS (``571fa85c9417...``) as the
recording run.

4. Unit comparison
==================

``make unit-compare`` on the recording run, each patch against the base
(cells of the base and the patched synthesis, cells that differ, register
and output cones, cones that differ):

.. code-block:: text

   trial          module              cells   cells  differ  cones  cones  differ
   revision       bis_config            702     702       8    231    231       1
   configured     bis_config            702     713     909    231    232     191
   snoop_spacing  bis_snoop_queue       607     615     930    229    230     152
   tracker probe  bis_tracker        19,855  19,818  27,043  4,394  4,394   1,522

Each line is the patched module; every other module, the top and
``bis_entry_count`` among them, read 0 cells and 0 cones that differ, and
each comparison printed ``PASS no cell or register cone differs outside the
patched modules``. A patched module is built anew, so nearly all its cells
differ even for a one-line patch; the layout keeps the base's form of it,
and the equivalence check proves the two forms of that one unit.

5. What moved and why
=====================

Setup at SS fell by 17.0 ps, to +86.5 ps. The worst path now runs from a
way slice's word register into the write data of ``bis_decide`` (the
corrected word of the lookup), across a unit border: each unit is built for
a share of the period estimated at its ports, with no sizing across the
border, and the rebuilt netlist (2,104 more synthesized cells, 5.4%) placed
differently. Every class keeps more than 85 ps at SS. Hold at FF fell by
1.0 ps to +7.6 ps, on a scan-shift path, with 434 more hold cells (3.09%
of the area); the flow read +10.1 ps on its own extraction, and
sign-off 2.5 ps less, as on earlier releases.

The skew at SS moved from 62.4 to 63.1 ps, inside the plan's 70 ps, after
the SRAM lead's aim moved from 37 to 35 ps (section 2); the insertion fell
by 5 ps. The spare groups stand where they stood, and the furthest logic
cell is now 22.4 um from a group, since the logic spread differently.
SLVT rose to 1.09% of cells, still far under the 25% limit.

Not changed: the outline, the pins, the constraints, the spare grid, the
tree and routing settings other than the SRAM lead, and the locked
testbench. No setting was swept. The release window of ``ring_rst_n`` in
the interface specification (150 ps before to 50 ps after an edge) is not
met by this layout nor by release 1.3's: ``make reset-window`` reads 184.6
to 115.7 ps before the edge at SS (183.7 to 114.6 ps on 1.3). It was found
in this run, is not in ``make signoff``, and stays open (README of release 1.4).
