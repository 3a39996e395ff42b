.. ===========================================================================
.. 10_release.rst    Release 1.0: the release run and its figures
.. ===========================================================================

=========================
Run 10: release 1.0
=========================

1. Run
======

Release 1.0 is commit ``c1c1b97``. Its record of sign-off figures,
``runs/signoff.csv``, was written by a run of its own
(``make signoff SIGNOFF_FLAGS=--record``) on a clean checkout of the commit
before it, ``e19fd40``, since the sign-off compares a release with the
record and will not write one in the same run. Commit ``c1c1b97`` adds only
that file.

A clean checkout of ``c1c1b97``, with an empty build folder, then ran::

    make signoff SIGNOFF_FLAGS=--release

on 8 threads. It rebuilt every stage from the RTL to the GDS, wrote the
hand-off views and read them back, ran the full sign-off with the release
bars, and ran every script of the project. It took 33 minutes and ended
without an error. The routed DEF and the GDS of the recording run and of the
release run have the same SHA-256 (``1fb61f0f...`` and ``7c6ef539...``), so
the layout repeats exactly from the committed files. The layout picture in
``doc/images/bis_routed.png``, written again from the release build by
``make image-routed``, is byte for byte the committed one.

2. Sign-off summary
===================

.. code-block:: text

   signoff 1.6d: bis (block, asap7)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed
   SIGNOFF PASS bis: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. Report excerpts
==================

Slack, the worst item of each kind at the corner that sets it (ns):

.. code-block:: text

   setup/func/SS        0.072928  ha_req_valid to u_ingress.skid_q[21]$_DFFE_PP_/D
   output_setup/func/SS 0.1513    rst_n to link_snp_valid
   hold/func/FF         0.013714  u_decide.write_data_q[50]$_DFF_P_/QN to u_decide.recall_txn_q[11]$_DFF_P_/SI
   hold/shift/FF        0.013714  the same step
   hold/func/SS         0.028346  u_dir_write...slot[0].data_q[369]/QN to ...data_q[383]/SI
   output_hold/func/FF  0.051005  u_snoop_queue.link_snp_data_q[59]/QN to link_snp_data[59]
   recovery/func/SS     0.81436   rst_n to u_reset_sync_main.second_stage/RESETN
   min_period/func/SS   0.954     u_dir_b0_w0.u_macro/clk

Clocks, power, drop, routing and DRC:

.. code-block:: text

   port_skew/func/SS/clk   0.017654 ns (at most 0.05555); 0 of 438 port registers over
   slew/func/TT            36.571 ps (at most 60); 0 of 10336 pins over
   power total             63.56 mW on the run test=workload, mode func, corner SS
   ir drop/VDD             0.98683 % (at most 2), 6.22 mV at u_snoop_queue.u_snoop_ram.u_macro
   ir drop/VSS             0.96206 % (at most 2), 6.06 mV at u_snoop_queue.u_snoop_ram.u_macro
   routing                 0 opens of 50007 signal nets, 0 shorts, 0 violations, 0 nets above M7
   drc                     0 wires, vias or pins missing from the GDS; ran 258 rules
   drc note                the deck ran on 74 of the die's 370 windows

The sign-off's notes that bear on the figures: paths that touch the SRAM
macros are estimates, since their timing views are typical only; the power
and drop of the SRAMs are only what their views state; the DRC deck took the
SRAMs as their LEF pins; one set of RC rules serves SS and FF.

4. Project scripts
==================

.. code-block:: text

   CLOCK SS insertion_ps 295.9 skew_ps 69.1 flop_mean_ps 267.7
   CLOCK FF insertion_ps 178.6 skew_ps 50.8 flop_mean_ps 154.8
   SRAM clock pins SS: arrival 226.9 to 233.8 ps, lead 33.9 to 40.8 ps
   SRAM clock pins FF: arrival 127.7 to 144.6 ps, lead 10.2 to 27.0 ps
   HOLD buffers 5823 area_um2 384.0 cell_area_um2 7601.0 share_pct 5.05 limit_pct 10.0
   VT cells 48658 LVT 48303 SLVT 311 RVT 44 slvt_pct 0.64 limit_pct 25.0
   UTIL core_um2 32842.1 cells_um2 7601.0 taps_um2 158.9 macros_um2 11704.0 utilization_pct 59.3
   READBACK PASS
   RESULT reset_four_state PASS   (RTL, synthesized netlist, final netlist)
   PASS scan_shift build/flow/6_final.v (10324 scan flops)

The check scripts' fault cases (clock report, hold buffers, SLVT share,
utilization, the read-back with a pin on the wrong edge and a wrong outline)
each failed on their bad input in the same run, as the Makefile expects.
The SRAM leads and the skew rest on the typical-only SRAM views and are
estimates. The lead at FF falls to 10.2 ps on some pins, under the plan's
20 ps; hold into the SRAM inputs is met by delay cells there.

The hand-off views and their read-back are in run record 08, written from
this build (``make views-record BUILD_COMMIT=c1c1b97``), and the worst paths
in ``runs/09_worst_paths.txt`` (``make paths-record BUILD_COMMIT=c1c1b97``).

5. Further DRC draws
====================

The sign-off's DRC deck runs on 74 of the die's 370 windows. Two more draws
(``signoff run signoff/bis.toml --only drc --seed 11`` and ``--seed 12``) on
the same layout, from the recording build, passed as well, with 78,090 and
76,146 markers in rules that stock blocks break too and that are not
judged. How far the three draws overlap was not counted, so at least 74 and
at most 222 of the 370 windows have been checked.
