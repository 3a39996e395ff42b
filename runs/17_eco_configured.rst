.. ===========================================================================
.. 17_eco_configured.rst    Trial metal ECO: CONFIGURED flag on release 1.4
.. ===========================================================================

=======================================
Run 17: metal ECO trial ``configured``
=======================================

1. Change
=========

The trial is the CONFIGURED flag of run record 15 (REVISION bit 8, set by
a write to SCRATCH and cleared by the ring reset), with its change list
written again for the base of release 1.4 (``eco/configured/README.rst``).
It takes one spare flop and three spare gates of group 34, about 1 um from
the read multiplexer of ``bis_config``. The trial is not released. The base
is ``build/eco_base``, a copy of the 1.4 build whose DEF equals that
of the recording and release runs (``d434abef102e...``), and the stage ran as::

    make eco-metal ECO_TRIAL=configured ECO_BASE=build/eco_base THREADS=4

The cells are listed below.

======================  ==========================================================================
Cell                    Connections after the change
======================  ==========================================================================
``spare_g34_dff_0``     CLK ``clknet_leaf_1_ring_clk``, D ``u_config.configured_next``,
                        QN ``u_config.configured_n``
``spare_g34_aoi21_0``   A1 ``configured_n``, A2 ``u_config._0418_`` (low on a SCRATCH write or in
                        reset), B ``u_config._0300_`` (high in reset), Y ``configured_next``
``spare_g34_oai21_0``   A1 ``u_config._0211_`` (high off address 0x07), A2 ``configured_n``,
                        B ``u_config._0218_`` (high off address 0x00), Y ``u_config.read_bit8_set``
``spare_g34_inv_0``     A ``read_bit8_set``, Y ``u_config.read_bit8_clear``
``u_config._0740_``     C moved from ``_0218_`` to ``read_bit8_clear``
======================  ==========================================================================

Eleven nets were touched and rerouted, in 1.3 to 3.1 s over two runs, with
no wiring fault. Of
the list's five base nets, four are names that synthesis made inside
``bis_config`` and one is the clock leaf; none of the nets it reads is
driven by a register, so none could be named by an RTL register. With the
unit borders, the four ``u_config`` names hold while ``bis_config``'s RTL
is unchanged: a rebuild of any other unit leaves them. The rebuild of the
base in this run changed the RTL of ``bis_config`` (the STATE register
moved into it), so the list of release 1.3 was written again.

2. Clock leaf
=============

The flop's clock pin moved to ``clknet_leaf_1_ring_clk``, which had 40
sinks (base parasitics against the extracted trial).

===============================  ===============  ===============
Figure                           Base             Trial
===============================  ===============  ===============
Sinks                            40               41
Load at SS (fF)                  19.42 to 24.39   20.05 to 25.15
Load at FF (fF)                  23.26 to 27.49   23.98 to 28.33
Mean sink arrival at SS (ps)     137.1            137.5
Mean sink arrival at FF (ps)     88.4             88.7
``ring_clk`` skew at SS (ps)     42.3             42.3
``ring_clk`` skew at FF (ps)     39.6             39.6
===============================  ===============  ===============

The skews are those that the timer reports for ``ring_clk`` with its
uncertainty and CRPR. ``clk`` is not touched: its skew and insertion over
flops and SRAM pins read 63.1 / 41.2 ps and 283.7 / 169.1 ps at SS / FF on
the base and on the trial.

3. Timing of the changed paths
==============================

Every changed path lies in the ``ring_clk`` domain (10 ns). The worst setup
at SS is +9,481.4 ps (``u_ring_node.reg_address[5]`` into the flag), and
the worst hold at FF is +21.6 ps, on the flag's own loop, above the flow's
12 ps margin.

4. Unit comparison
==================

.. code-block:: text

   bis_config               702     713     909    231    232    191 patched
   PASS no cell or register cone differs outside the patched modules

The tracker, whose waiter count left equivalence undecided on release 1.3,
now comes out of the patched synthesis with the base's cells.

5. Sign-off
===========

.. code-block:: text

   signoff run signoff/bis_eco.toml -D trial=configured \
       --only frozen,equiv,drc,lvs,routing,slack,rtl --out build/signoff/eco_configured

   PASS  equiv        6 of 6 items passed, 100 s
   PASS  frozen       7 of 7 items passed, 144 s
   PASS  slack        42 of 42 items passed, 179 s
   PASS  lvs          7 of 7 items passed, 239 s
   PASS  rtl          7 of 7 items passed, 278 s
   PASS  routing      6 of 6 items passed, 302 s
   PASS  drc          3 of 3 items passed, 431 s
   figures: wire_length_um=5.0938e+05 period_ns=1.111 setup_slack_ns=0.086521 hold_slack_ns=0.007577
   SIGNOFF PARTIAL bis-configured (not signed off): 7 passed

Equivalence against the resynthesized patched RTL, the check that failed on
release 1.3, passes. The trial leaves the open list.

Not run: the locked bench on the patched RTL, which reads REVISION and
expects 0 at bit 8 after SCRATCH writes, so it fails by design, and the
whole sign-off of the ECO'd layout.
