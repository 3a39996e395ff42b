.. ===========================================================================
.. table.rst    Runs of the bis flow
.. ===========================================================================

============
Runs of bis
============

Each run below went through the stage named. Up to placement, figures are
at the SS corner with ideal clocks, area is the standard-cell area at
synthesis or the placed cell area, and overflow is that of global
placement. From the clock tree on, slack is the worst of SS and FF with
the tree propagated, on extracted wires once routed, area is the cell area
without fill, taps and macros, overflow is that of global routing in
tracks, and DRC is the router's count on the final layout. Slack is that of
the functional mode, or of the layout constraints from the clock tree on.

=====  ======================================  ==========  =========  ==========  ========  =========  =====  ===========
Run    Change                                  Stage       WNS (ps)   TNS (ps)    Hold      Overflow   DRC    Area (um2)
=====  ======================================  ==========  =========  ==========  ========  =========  =====  ===========
01     trial synthesis, 24 entries             synthesis   +2         0           n/a       n/a        n/a    4,608
01     trial synthesis, 32 entries             synthesis   +5         0           n/a       n/a        n/a    5,148
01     trial synthesis, 40 entries             synthesis   +1         0           n/a       n/a        n/a    5,677
01     40 entries, FAx1 allowed                placement   -79.5      -124.6      +9.8      0.096      n/a    6,299
01     40 entries, FAx1 barred                 placement   +26.4      0           +12.7     0.096      n/a    6,386
02     32 entries, scan_en at main period      placement   -22.1      -22.1       +12.6     0.095      n/a    6,135
02     32 entries, scan_en bounded             placement   +32.4      0           +13.3     0.096      n/a    6,108
02     40 entries                              placement   +18.9      0           +12.6     0.096      n/a    6,738
02     RTL default of 40, clean CI run         placement   -6.1       -6.1        +11.9     0.095      n/a    6,822
03     own trunk, trees under the taps         clock tree  +5.1       0           -257.3    n/a        n/a    n/a
03     tree from the port, chains by place     final       +124.2     0           +5.5      0          0      7,717
03     chains by leaf, port buffers kept       final       +130.3     0           +8.7      0          0      7,442
03     SRAM lead trimmed on global routes      final       +120.2     0           +6.7      0          0      7,467
03     M5 to M7 straps denser for IR drop      final       +88.1      0           +4.5      0          0      7,500
09     hold margin 12, SRAM lead in the ECO    final       +89.0      0           +14.1     3          0      7,556
09     ECO reroutes changed nets only          final       +98.6      0           +13.8     4          0      7,521
09     tree with a 40 ps slew aim              final       +64.0      0           +13.8     4          0      7,599
09     late leaves to 22 ps, lead 36 ps        final       +92.6      0           +12.4     7          0      n/a
09     late leaves to 26 ps, lead 37 ps        final       +55.4      0           +13.7     9          0      7,601
11     bench only: reset release phases        bench       n/a        n/a         n/a       n/a        n/a    n/a
12     release 1.1, layout of run 09           final       +55.4      0           +13.7     9          0      7,601
13     padding off, budgets read again         final       +49.6      0           +11.5     3          0      7,422
13     hold repair at a 100 ps setup margin    final       +126.7     0           +10.5     5          0      7,447
13     as above, ECO hold margin 14 ps         final       +104.0     0           +10.0     5          0      7,455
14     release 1.2, layout of run 13           final       +126.7     0           +10.5     5          0      7,447
15     REVISION, no spares (diagnosis)         final       +93.2      0           +10.5     n/a        n/a    n/a
15     REVISION and 56 spare groups            final       +80.4      0           +9.8      6          0      7,535
15     metal ECO trial, REVISION 0x01          metal ECO   +103.5     0           +8.6      n/a        0      n/a
15     metal ECO trial, CONFIGURED flag        metal ECO   +103.5     0           +8.6      n/a        0      n/a
16     release 1.3, layout of run 15           final       +80.4      0           +9.8      6          0      7,535
17     unit borders, first layout              final       +109.5     0           +12.1     5          0      7,633
17     bypass cells, SRAM lead 35 ps           final       +75.8      0           +10.1     19         0      7,686
17     slew repair in the ECO stage            final       +75.8      0           +10.1     19         0      7,686
17     metal ECO trial, REVISION 0x01          metal ECO   +86.5      0           +7.6      n/a        0      n/a
17     metal ECO trial, CONFIGURED flag        metal ECO   +86.5      0           +7.6      n/a        0      n/a
17     metal ECO trial, snoop spacing          metal ECO   +86.5      0           +7.6      n/a        0      n/a
18     release 1.4, layout of run 17           final       +75.8      0           +10.1     19         0      7,686
19     1.4 netlist, layout at 1000 ps          final       -2.1       n/a         -1.6      n/a        n/a    n/a
19     synthesis at 1000 ps, reset windows     final       +16.8      n/a         +8.0      n/a        0      7,650
19     pins at their 1.4 positions             final       -95.0      n/a         +0.2      n/a        n/a    n/a
19     reset assertion bound as sign-off's     final       +59.2      n/a         +9.1      n/a        n/a    n/a
20     release 1.5, layout a5 of run 19        final       +59.2      0           +9.1      7          0      7,703
20     metal ECO trial, REVISION 0x01          metal ECO   +170.2     0           +9.1      n/a        0      n/a
20     metal ECO trial, CONFIGURED flag        metal ECO   +170.2     0           +9.1      n/a        0      n/a
20     metal ECO trial, snoop spacing          metal ECO   +170.2     0           +9.1      n/a        0      n/a
21     trial route, masks V1 to M7 changed     metal ECO   +170.2     0           +9.1      n/a        0      n/a
21     revision 1, held masks, 900 MHz         metal ECO   +170.2     0           +9.1      n/a        0      7,703
21     revision 1, held masks, 1,000 MHz       metal ECO   +59.2      0           +9.1      n/a        0      7,703
21     release 1.6, revisions 0 and 1          final       +59.2      0           +9.1      7          0      7,703
22     2:1 blocks, 7.56 um, rows abutting      final       +25.8      0           +12.1     33         8      n/a
22     2:1 rows arrangement, 10.8 um           global rt   +16.8      0           +1.1      148        n/a    n/a
22     2:1 blocks, 10.8 um                     global rt   +9.3       0           +6.0      56         n/a    n/a
22     2:1 metal 0x01, 7.56 um channels        final       +11.3      0           +5.0      n/a        0      n/a
22     2:1 blocks, second hold pass            final       +10.8      0           +11.0     56         0      7,540
22     2:1 sign-off, 1,000 MHz                 final       +53.3      0           +4.3      56         0      7,540
23     release 1.7, strip, revisions 0 and 1   final       +59.2      0           +9.1      7          0      7,703
23     release 1.7, 2:1 derivative             final       +53.3      0           +4.3      56         0      7,540
24     revision 2 of the strip, record run     final       +56.3      0           +9.3      22         0      7,668
24     2:1 revision 0x02, record run           final       +60.0      0           +9.9      94         0      7,586
25     revision 3, turn by serial OR, strip    final       +143.5 at  0           +9.4      n/a        n/a    n/a
                                               900 MHz
25     revision 3, prefix turn, strip          final       +53.9      0           +8.4      11         0      7,708
25     revision 3 of the strip, record run     final       +53.9      0           +8.4      11         0      7,708
25     2:1 revision 0x03, record run           final       +27.0      0           +9.6      77         0      7,679
26     revision 4 of the strip, record run     final       +58.3      0           +9.9      8          0      7,656
26     2:1 revision 0x04, record run           final       +22.5      0           +8.8      63         0      7,743
27     bench only: stalls of a walk            bench       n/a        n/a         n/a       n/a        n/a    n/a
=====  ======================================  ==========  =========  ==========  ========  =========  =====  ===========

Synthesis slack is the synthesis tool's estimate of the layout. The placement
figures of run 01 came from an earlier RTL revision than those of run 02.
The own trunk of run 03 stopped at the clock tree with 412 ps of skew, and
its hold repair ran into the buffer limit. Sign-off read +137 ps of setup
and +8 ps of hold on the third routed layout of run 03, +111 ps and
+5.4 ps on the fourth, and +116 ps and +3.7 ps on the last, which passed.

Run 09 gives the flow's figures on extracted wires, with the port paths
that the flow constraints time. Its overflow is that of the last global route ahead of detailed
routing, which then routed every net with no violation. Sign-off read
+72.9 ps of setup and +13.7 ps of hold on the last layout of run 09.

Run 11 changed the bench only. Run 12 rebuilt the layout of run 09 from the
checkout of release 1.1, with the same DEF and GDS.

Run 13 changed the hold repair. Its flow figures read the port budgets again
on the extracted wires, as sign-off does. Sign-off read +78.9 ps of setup
and +8.7 ps of hold on the first layout and +129.2 ps and +8.8 ps on the
second, which is release 1.2; the third was not taken.
Run 14 rebuilt that layout from the checkout of release 1.2, with the same
DEF and GDS as the recording run.

Run 15 added the revision register and the spare cells. A build without
the spare insertion, kept only to split the setup loss between the two,
read +93.2 ps; the layout with the spares is the one of the recording run
of release 1.3, whose area includes 159.2 um2 of spares. The two trials of
run 15 reconnect spare and tie cells of one routed base
of release 1.3 without a change of cells, so their area is the base's.
Their figures are sign-off's, setup at SS and hold at FF, and the router
left no violation. Neither trial is released.

Run 17 synthesized each unit within its own ports. Sign-off read +112.2 ps
of setup and +9.0 ps of hold on the first layout, which failed the crossing
check on the reset bypass, and +86.5 ps and +7.6 ps on the second, which
failed the slew check on one test_mode wire. The third changed only the ECO
stage's slew repair and is the layout of release 1.4. The trials of run 17
reconnect spares of that layout without a change of cells, so their area is
the base's, and their figures are sign-off's. None of them is released.
Run 18 rebuilt that layout from the checkout of release 1.4, with the same
DEF and GDS as the recording run.

Run 19 built the layout at 1000 ps and judged it at that period. Its
figures are sign-off's slack at the 1,000 MHz grade, setup at SS and hold
at FF, and the area is the cell area that sign-off read on the second
layout. Only the second layout had a full sign-off run, which passed DRC.

Run 20 is release 1.5, the layout ``a5`` of run 19 rebuilt from clean
checkouts with the same DEF and GDS. Its figures are sign-off's at the
1,000 MHz grade, and the area is the cell area that sign-off read. The
trials of run 20 reconnect spares of that layout without a change of
cells, so their area is the base's; their figures are the slack check of
``signoff/bis_eco.toml``, which judges the 900 MHz grade.

Run 21 is release 1.6. Its first row is the trial ``configured`` of run 20,
routed as the trials were, whose mask comparison decided the held route;
its figures are those of run 20. Revision 1 reconnects spares of the
release 1.5 layout without a change of cells, so its area is the base's,
and its figures are sign-off's at each grade. The release row gives the
1,000 MHz grade, as for release 1.5.

Run 22 is the 2:1 derivative. Its flow figures are the layout's estimate at
the 1,000 ps period, global-route rows are the arrangement runs, and the
last row is sign-off's at 1,000 MHz.

Run 23 is release 1.7, which rebuilt the three layouts from a clean
checkout with the DEF and GDS of the runs before. Its rows give sign-off's
figures at 1,000 MHz, the strip's for both revisions.

Run 24 is release 1.8, both parts laid out again from the present RTL in
one clean-checkout record run. Its rows give sign-off's figures at
1,000 MHz, and the overflow of the last global route pass. Run 25 is
release 1.9 in the same way. Its first two rows are layouts of the working
tree that decided the form of the tracker's turn. Run 26 is release 1.10, recorded in the same
way. Run 27 changes only the bench.
