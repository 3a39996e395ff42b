.. ===========================================================================
.. 19_eco_snoop_spacing.rst    Trial metal ECO: snoop spacing, 1,000 MHz base
.. ===========================================================================

==========================================
Run 19: metal ECO trial ``snoop_spacing``
==========================================

1. Change
=========

The trial adds the spacing strap to ``bis_snoop_queue`` on the base
re-implemented for the 1,000 MHz grade: with the strap set, a snoop leaves
only when none has left in either of the two cycles before. The RTL patch
is unchanged. The new synthesis built the send condition in another form,
so the change list was written again (``eco/snoop_spacing/README.rst``).
The barrier net of release 1.4 (``_0290_``, high while no barrier holds
the head, with two loads) no longer exists. In the new netlist
``u_snoop_queue._0288_`` is high while a barrier holds the head and has one
load, pin B of the AO21 ``_0771_``, which joins it to the zero-credit term.
Every copy of the send condition reads that AO21's output (``_0289_``),
so the list moves that one pin. The
spare inverter now inverts the barrier net ahead of the NAND2, and the cell
count stays at one flop and four gates of group 35, which is about 6 um
from ``_0771_`` and remains the nearest group. The base is ``build/a2``,
read only, and the stage ran as::

    make eco-metal ECO_TRIAL=snoop_spacing ECO_BASE=build/a2 THREADS=4

The cells are listed below.

======================  ==========================================================================
Cell                    Connections after the change
======================  ==========================================================================
``spare_g35_dff_0``     CLK ``clknet_leaf_196_clk``, D the QN net of
                        ``u_snoop_queue.link_snp_valid_q``, QN ``u_snoop_queue.sent_before_q``
``spare_g35_inv_0``     A the same QN net, Y ``u_snoop_queue.snoop_valid``
``spare_g35_oai21_0``   A1 ``snoop_valid``, A2 ``sent_before_q``, B the group's tie-low
                        ``spare_g35_low_1`` (the strap), Y ``u_snoop_queue.spacing_allow``
``spare_g35_inv_1``     A ``u_snoop_queue._0288_`` (high while a barrier holds the head),
                        Y ``u_snoop_queue.barrier_clear``
``spare_g35_nand2_0``   A ``barrier_clear``, B ``spacing_allow``, Y ``u_snoop_queue.send_wait``
``_0771_``              B moved from ``_0288_`` to ``send_wait``
======================  ==========================================================================

The list names its four base nets as follows: two by the valid register's
pin (RTL names), the clock leaf (a layout name) and ``_0288_`` (a synthesis
name inside the unit). The stage counted 2 base nets of the RTL, 1 of the
flow and 1 generated. Ten nets were touched and rerouted in 2.6 s, with no
wiring fault and no net removed.

2. Clock leaf
=============

The flop's clock pin moved to ``clknet_leaf_196_clk``, whose sinks stand
about 4 um from the group on average. The nearest leaf, ``clknet_leaf_195_clk``,
drives 47 sinks and was left alone. The figures below come from the
stage's log (base parasitics against the extracted trial).

===============================  ===============  ===============
Figure                           Base             Trial
===============================  ===============  ===============
Sinks                            23               24
Load at SS (fF)                  11.67 to 14.53   12.17 to 15.15
Load at FF (fF)                  13.88 to 16.31   14.47 to 17.01
Mean sink arrival at SS (ps)     247.8            248.4
Mean sink arrival at FF (ps)     143.2            143.6
``clk`` setup skew, SS           233.8            234.3
``clk`` setup skew, FF           146.6            146.9
===============================  ===============  ===============

The setup skew is the timer's worst pair, which ends at a clock gate's
clock pin, so it is not the skew target's figure over flops and SRAM pins.

4. Timing of the changed paths
==============================

The worst paths through the changed pins were timed on the ECO'd DEF with
this run's sign-off parasitics and the functional constraints, setup at SS
at each grade and hold at FF, in ps. With the strap clear, the tie holds
the OAI21's output high, so the timer finds no path through it.

==============================================================  ============  ============
Path                                                            1,000 MHz     900 MHz
==============================================================  ============  ============
Setup through the barrier gate into ``stored_q[6]``             +151.7        +262.7
Setup into the new flop (valid register to D)                   +835.0        +946.0
Hold through the barrier gate into ``head_valid_q``             +116.8        +116.8
Hold into the new flop (valid register to D)                    +31.4         +31.4
==============================================================  ============  ============

The hold figures were timed once, at 1,000 MHz, because the period does
not enter a hold check. The stage's own report, on its extraction and the
flow constraints at 1,000 MHz, gave +112.9 ps setup through the barrier
gate and +13.1 ps hold into the new flop. Every changed path meets setup
at both grades and hold above the flow's 12 ps margin. The paths with the
strap set were not timed.

5. Directed test
================

``make eco-directed`` ran the directed test on the patched RTL and on the
ECO'd netlist, with the strap forced set and left clear::

    SNOOPS strap=0: 32 snoops, smallest gap 1 cycles, 31 back to back, up to 10 recalls waiting
    RESULT snoop_spacing strap=0 PASS        (RTL and netlist)
    SNOOPS strap=1: 32 snoops, smallest gap 3 cycles, 0 back to back, up to 24 recalls waiting
    RESULT snoop_spacing strap=1 PASS        (RTL and netlist)

6. Unit comparison
==================

.. code-block:: text

   bis_snoop_queue          634     627     957    229    230    152 patched
   PASS no cell or register cone differs outside the patched modules

7. Sign-off
===========

.. code-block:: text

   signoff run signoff/bis_eco.toml -D trial=snoop_spacing -D base=build/a2 \
       --only frozen,equiv,drc,lvs,routing,slack,rtl --out build/signoff/eco_snoop_spacing

   PASS  equiv        6 of 6 items passed, 301 s

The run was then stopped by the machine's memory limit (exit 137) while
other sign-off runs shared the machine. Frozen, drc, lvs, routing, slack
and rtl therefore count as failed for this trial until the run is made
again alone.

Not run: equivalence and the RTL comparison at the strap's set value,
which only the directed test covers, the timing of the changed paths with
the strap set, and the whole sign-off of the ECO'd layout.
