.. ===========================================================================
.. 20_eco_snoop_spacing.rst    Trial metal ECO: snoop spacing, release 1.5 base
.. ===========================================================================

==========================================
Run 20: metal ECO trial ``snoop_spacing``
==========================================

1. Change
=========

The trial adds the spacing strap to ``bis_snoop_queue`` on the routed layout
of release 1.5 (the layout ``a5`` of run record 19, built again from the
tree of commit ``5dfa89e`` into ``build/flow``, with the same DEF as the
release run). The RTL patch is unchanged. The synthesis of
``bis_snoop_queue`` at 1000 ps built the send condition in another form than
on the trial base ``build/a2``, so the change list was written again
(``eco/snoop_spacing/README.rst``):

- ``u_snoop_queue._0284_`` (AOI21 ``_0731_``) is high while a barrier holds
  the head. It has two loads. Pin C of the OR3 ``_0732_`` gives the
  complement of the send, which the send's inverter and every register of
  the send read. Pin A1 of the OA21 ``_0756_`` keeps the head while it
  waits (``head_valid_q`` and the head registers' enables).
- Both pins must see the spacing wait, or the head would move on while its
  snoop is held back, the fault of the first list of release 1.4 (run
  record 17). The list moves both pins to the NAND2 of the barrier's
  inverse and the spacing allow.
- The flop's clock leaf is ``clknet_leaf_124_clk``.

The stage ran as::

    make eco-trials THREADS=8

======================  ==========================================================================
Cell                    Connections after the change
======================  ==========================================================================
``spare_g35_dff_0``     CLK ``clknet_leaf_124_clk``, D the QN net of
                        ``u_snoop_queue.link_snp_valid_q``, QN ``u_snoop_queue.sent_before_q``
``spare_g35_inv_0``     A the same QN net, Y ``u_snoop_queue.snoop_valid``
``spare_g35_oai21_0``   A1 ``snoop_valid``, A2 ``sent_before_q``, B the group's tie-low
                        ``spare_g35_low_1`` (the strap), Y ``u_snoop_queue.spacing_allow``
``spare_g35_inv_1``     A ``u_snoop_queue._0284_`` (high while a barrier holds the head),
                        Y ``u_snoop_queue.barrier_clear``
``spare_g35_nand2_0``   A ``barrier_clear``, B ``spacing_allow``, Y ``u_snoop_queue.send_wait``
``_0732_``, ``_0756_``  C and A1 moved from ``_0284_`` to ``send_wait``
======================  ==========================================================================

The stage counted 2 base nets of the RTL (the valid register's pin), 1 of
the flow (the clock leaf) and 1 generated (``_0284_``). It touched seven
cells and ten nets and rerouted them in 1.1 s, with no wiring fault and no
net removed. Group 35 stands about 3 um from ``_0732_`` and ``_0756_``.

2. Clock leaf
=============

===============================  ===============  ===============
Figure                           Base             Trial
===============================  ===============  ===============
Sinks                            27               28
Load at SS (fF)                  13.64 to 17.00   14.34 to 17.83
Load at FF (fF)                  16.23 to 19.09   17.03 to 20.00
Mean sink arrival at SS (ps)     248.6            249.2
Mean sink arrival at FF (ps)     149.0            149.3
``clk`` setup skew, SS           258.4            258.4
``clk`` setup skew, FF           161.5            161.5
===============================  ===============  ===============

The setup skew is the timer's worst pair, which ends at a clock gate's
clock pin, so it is not the skew target's figure over flops and SRAM pins.

3. Timing of the changed paths
==============================

``make eco-paths ECO_TRIAL=snoop_spacing`` timed the worst path through
each changed pin on the ECO'd DEF with the sign-off parasitics of section
6 and the functional constraints, setup at SS at each grade and hold at
FF, in ps. With the strap clear, the tie holds the OAI21's output high, so
no path runs through its inputs.

==============================  ============  ============  ============
Pin                             Setup, 1000   Setup, 1111   Hold, FF
==============================  ============  ============  ============
``spare_g35_dff_0/D``           +804.7        +915.7        +22.0
``spare_g35_inv_1/A``           +136.6        +247.6        +88.7
``u_snoop_queue._0732_/C``      +145.1        +256.1        +88.7
``u_snoop_queue._0756_/A1``     +136.6        +247.6        +94.1
==============================  ============  ============  ============

The worst setup through the barrier gate runs from ``u_response.pop_seq_q``
into ``u_snoop_queue.stored_q[4]``. Every changed path meets setup at both
grades, and hold above the flow's 12 ps margin. The stage's own report, on
its extraction and the flow constraints at 1000 ps, gave +122.9 ps setup
through the barrier gate and +23.0 ps hold into the new flop. The paths
with the strap set were not timed.

4. Directed test
================

``make eco-directed`` ran the directed test on the patched RTL and on the
ECO'd netlist, with the strap forced set and left clear::

    SNOOPS strap=0: 32 snoops, smallest gap 1 cycles, 31 back to back, up to 10 recalls waiting
    RESULT snoop_spacing strap=0 PASS        (RTL and netlist)
    SNOOPS strap=1: 32 snoops, smallest gap 3 cycles, 0 back to back, up to 24 recalls waiting
    RESULT snoop_spacing strap=1 PASS        (RTL and netlist)

5. Unit comparison
==================

.. code-block:: text

   bis_snoop_queue          599     634     927    229    230    152 patched
   PASS no cell or register cone differs outside the patched modules

6. Sign-off
===========

.. code-block:: text

   signoff run signoff/bis_eco.toml -D trial=snoop_spacing -D base=build/flow \
       --only frozen,equiv,drc,lvs,routing,slack,rtl --out build/signoff/eco_snoop_spacing

   PASS  equiv        6 of 6 items passed, 87 s
   PASS  frozen       7 of 7 items passed, 135 s
   PASS  slack        42 of 42 items passed, 183 s
   PASS  lvs          7 of 7 items passed, 232 s
   PASS  rtl          7 of 7 items passed, 279 s
   PASS  routing      6 of 6 items passed, 300 s
   PASS  drc          3 of 3 items passed, 405 s
   figures: wire_length_um=5.0684e+05 period_ns=1.111 setup_slack_ns=0.17017 hold_slack_ns=0.009122

All seven checks passed, the run alone on the machine.

Not run: equivalence and the RTL comparison at the strap's set value,
which only the directed test covers, the timing of the changed paths with
the strap set, and the whole sign-off of the ECO'd layout.
