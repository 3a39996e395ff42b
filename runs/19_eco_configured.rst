.. ===========================================================================
.. 19_eco_configured.rst    Trial metal ECO: CONFIGURED flag, 1,000 MHz base
.. ===========================================================================

=======================================
Run 19: metal ECO trial ``configured``
=======================================

1. Change
=========

The trial is the CONFIGURED flag (REVISION bit 8, set by a write to SCRATCH
and cleared by the ring reset) on the base re-implemented for the
1,000 MHz grade. The RTL patch is unchanged. The base's new synthesis
renamed every generated net of ``bis_config`` that the list of release 1.4
read, and built the read multiplexer in another form, so the change list
was written again from the new netlist (``eco/configured/README.rst``). It
takes one spare flop and three spare gates of group 34, which stands about
8 um from the read multiplexer and remains the nearest group. The base is
``build/a2``, read only, and the stage ran as::

    make eco-metal ECO_TRIAL=configured ECO_BASE=build/a2 THREADS=4

The names that the list reads are compared below.

========================================  ==================  ==================
Net or pin                                Release 1.4         1,000 MHz base
========================================  ==================  ==================
Low on a SCRATCH write or in reset        ``_0418_``          ``_0425_``
High in ring reset                        ``_0300_``          ``net3526``
High off address 0x07                     ``_0211_``          ``_0215_``
High off address 0x00                     ``_0218_``          ``_0223_``
Address-0 term of the bit-8 AND3          ``_0740_/C``        ``_0757_/A``
Clock leaf                                ``clknet_leaf_1``   ``clknet_leaf_8``
========================================  ==================  ==================

The ``u_config`` names are made by synthesis inside the unit. The reset net
is made by the layout, because its timing repair replaced the unit's reset
inverter with ``rebuffer3526``, and the clock leaf is named by the tree. No
net that the list reads is driven by a register, so none can take an RTL
name. The stage counted 0 base nets of the RTL, 1 of the flow and 4
generated. Eleven nets were touched and rerouted in 2.9 s, with no wiring
fault and no net removed.

2. Clock leaf
=============

The flop's clock pin moved to ``clknet_leaf_8_ring_clk``, whose sinks
stand about 3 um from the group on average. The figures below come from the
stage's log (base parasitics against the extracted trial).

===============================  ===============  ===============
Figure                           Base             Trial
===============================  ===============  ===============
Sinks                            20               21
Load at SS (fF)                  9.48 to 11.96    9.97 to 12.58
Load at FF (fF)                  11.39 to 13.51   11.98 to 14.21
Mean sink arrival at SS (ps)     148.8            149.1
Mean sink arrival at FF (ps)     101.1            101.3
``ring_clk`` setup skew, SS      44.7             44.4
``ring_clk`` setup skew, FF      41.3             41.3
===============================  ===============  ===============

3. Timing of the changed paths
==============================

Every changed path lies in the ``ring_clk`` domain (10 ns), so the main
clock's grade does not move it. The worst paths through the changed pins
were timed on the ECO'd DEF with the sign-off parasitics of this run and
the functional constraints, at each grade, in ps.

============================================  ============  ============
Path                                          1,000 MHz     900 MHz
============================================  ============  ============
Setup at SS, reset synchronizer to the flag   +9,473.3      +9,473.3
Setup at SS, ``reg_address[6]`` to read data  +9,566.1      +9,566.1
Hold at FF, the flag's own loop               n/a           +21.2
Hold at FF, the flag to read data             n/a           +62.4
============================================  ============  ============

Hold was timed at the 900 MHz setting only, because the period does not
enter a hold check. The worst hold is above the flow's 12 ps margin.

4. Unit comparison
==================

.. code-block:: text

   bis_config               719     727     528    231    232     95 patched
   PASS no cell or register cone differs outside the patched modules

5. Sign-off
===========

.. code-block:: text

   signoff run signoff/bis_eco.toml -D trial=configured -D base=build/a2 \
       --only frozen,equiv,drc,lvs,routing,slack,rtl --out build/signoff/eco_configured

   ERROR rtl          0 of 1 items passed, 39 s
           error run: signoff itself failed (FileNotFoundError(2, 'No such file or directory'))
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  frozen       7 of 7 items passed, 104 s
   PASS  lvs          7 of 7 items passed, 173 s
   PASS  slack        42 of 42 items passed, 192 s
   PASS  routing      6 of 6 items passed, 269 s
   PASS  drc          3 of 3 items passed, 430 s
   figures: wire_length_um=5.1684e+05 period_ns=1.111 setup_slack_ns=0.04002 hold_slack_ns=0.007957
   SIGNOFF FAIL bis-configured (not signed off): 6 passed; failed: rtl

The rtl check failed to run, not on the design. The unit comparison,
started beside it, made the trial's synthesis again because the
constraints had changed since the stage, and removed the patched RTL copy
that the check was reading. The check then ran alone on the remade copy::

   signoff run signoff/bis_eco.toml -D trial=configured -D base=build/a2 \
       --only rtl --out build/signoff/eco_configured_rtl3

   PASS  rtl          7 of 7 items passed, 224 s

The first attempt of this run was stopped by the machine's memory limit
while two sign-off runs shared it, and was started again alone.

Not run: the locked bench on the patched RTL, which expects 0 at bit 8
after SCRATCH writes and fails by design, and the whole sign-off of the
ECO'd layout.
