.. ===========================================================================
.. 19_speed_grade.rst    Closure at 1.000 ns and the reset release windows
.. ===========================================================================

===================================================
Run 19: the 1,000 MHz grade and the reset windows
===================================================

1. Aim
======

One layout is to be signed off at 900 MHz under the locked limits of the
block and at 1,000 MHz under the locked limits of that grade, which differ
only in the ``clk`` period. The constraints take the period from
``CLK_PERIOD_PS``, which each grade's sign-off configuration sets (1111 ps
in ``signoff/bis.toml``, 1000 ps in ``signoff/bis_1000.toml``) and the
Makefile sets to 1000 ps for the layout. The port budgets keep their
absolute times, and the scan-port budgets and crossing bounds follow the
period. All layouts below were built on 8 threads in folders of their own
(``build/a1`` to ``build/a5``), not from a clean checkout.

2. Paths at 1.000 ns before any change
======================================

The routed layout of release 1.4, timed at 1000 ps on its own sign-off
parasitics (``scripts/timing_paths.tcl`` with ``PATH_BORDERS``), has four
endpoints below 0 and 79 below +30 ps among the register paths. All four
misses and 41 of the near ones run from a way slice's word register into
the write data of ``bis_decide``, across a unit border:

.. code-block:: text

   By units passed                     < 0   < 30    worst
   u_way* > u_decide                     4     41    -24.5
   u_tracker > u_response                0     17     19.7
   u_tracker > u_ingress                 0      8     19.2
   u_tracker > u_issue > u_ingress       0      5     14.0
   u_ingress > u_tracker > u_ingress     0      5     11.6

    3  -24.5  u_way1.word_q[44]$_DFF_P_/QN -> u_decide.write_data_q[453]$_DFF_P_/D
          u_way*       2 cells    94.5 ps
          u_decide    15 cells   697.2 ps

The way slice's scan flop (``SDFHx1``) and an ``INVx1`` drive 11 fF across
the border at 131 to 146 ps of slew, so the first three cells take 300 ps.
In ``bis_decide`` the path runs through the hit sharers, the next entry's
SEC-DED encoder and the write-data select. Nothing on it is sized for
1000 ps, because neither the synthesis nor the layout's repair aimed at it.

The 1.4 netlist placed at 1000 ps (``build/a1``) shows no register path
below +30 ps on the placement's wire estimate (flop to flop +37.8 ps). Only
the reset release of ``rst_n`` is below 0 there (-76.2 ps), which ideal
clocks put at the wrong place, since its window lies about 270 ps after the
edge (section 4). The paths therefore asked for sizing by the layout and a
synthesis aimed at 1000 ps, and none for a change of logic structure or
border. No RTL was changed.

``make borders-record`` writes the same counts with the 20 worst paths unit
by unit, whether or not they lie below +30 ps. Its excerpts are
``runs/19_paths_1000_routed_14.txt`` for the routed 1.4 layout and
``runs/19_paths_1000_placed_14.txt`` for the 1.4 netlist placed at 1000 ps.
The folder of ``a1`` was not kept, so the placed excerpt comes from the 1.4
netlist placed again by the flow of release 1.5, with its frozen pins and
without the reset windows in the functional constraints. It has no endpoint
below +30 ps. Its worst paths are ``ha_rsp_ready`` into the response
buffer's head (+46.3 ps, 11 cells in ``u_response``), the tracker's
``pending_q`` into the response buffer (+52.1 ps, 26 cells in
``u_tracker``) and a way's ``valid_q`` into ``write_data_q`` (+56.4 ps).
The worst way-to-decide path thus reads +56.4 ps on the placement's
estimate and -24.5 ps once routed. The estimate holds neither the routed
wire load across the border nor the slew of the way slice's small drivers.

3. Layouts
==========

Four layouts were built, each with every change that the one before it
justified. The table gives sign-off's worst setup slack at SS by class at
1000 ps, from ``scripts/timing_paths.tcl`` on each layout's sign-off
parasitics. The port class of ``a4`` and ``a5`` holds the reset pins under
the functional constraints (section 5). The earlier columns hold them under
the layout's reset windows, where the ring reset's recovery was the worst
port path.

=====================  ==============  ==============  ==============  ==============  ==============
Class (ps)             1.4 at 1000     a1              a2              a4              a5
=====================  ==============  ==============  ==============  ==============  ==============
flop to flop           -24.5           +34.9           +59.7           +58.3           +59.2
from SRAM              +52.6           +67.8           +122.0          +77.0           +106.2
into SRAM              +25.5           +86.7           +90.5           +50.8           +77.3
port                   -82.4           +27.9           +16.8           -95.0           +60.4
scan shift             +242.0          +268.6          +240.2          +266.9          +248.2
way capture            +567.8          +555.4          +571.1          +493.8          +565.9
=====================  ==============  ==============  ==============  ==============  ==============

- ``a1`` is the 1.4 netlist with the layout aimed at 1000 ps and the reset
  windows of section 4 held with 30 ps of margin on top of the clock
  uncertainty. Sign-off's slack check failed only on the ring reset, by
  2.1 ps of recovery at SS and 1.6 ps of removal at FF: the hold repair
  had put delay cells on ``ring_rst_n`` for the removal check at FF, and
  those cost the recovery check at SS.
- ``a2`` synthesizes at 1000 ps and takes the clock uncertainty as the
  margin at the window's start (33 ps) and 8 ps of it at the end, with the
  removal check 22 ps inside the window for the rest. Synthesis gave 40,528
  cells (40,737 for 1.4). The full sign-off at 1000 ps passed every check
  but ``lock``, ``exceptions`` and ``record``: ``lock`` refused a pin-timed
  budget for the reset ports in a configuration that is not locked, the
  exceptions check read a constraint file changed during the run, and the
  grade had no recorded row. Power on the workload read 70.2 mW at SS
  (est.), setup +16.8 ps (the ring reset's recovery) and hold +8.0 ps.
- ``a4`` places every pin where release 1.4 placed it (section 6) and
  keeps the reset windows in the layout's constraints only (section 5). Its
  netlist equals that of ``a2``.
- ``a5`` bounds the main reset's assertion at the outputs as sign-off does
  (section 5). Sign-off's slack check passed at both grades:

  .. code-block:: text

     signoff run signoff/bis_1000.toml --only slack -D flow=build/a5
     PASS  slack        42 of 42 items passed, 181 s
     figures: period_ns=1 setup_slack_ns=0.059165 hold_slack_ns=0.009122

     signoff run signoff/bis.toml --only slack -D flow=build/a5
     PASS  slack        42 of 42 items passed, 176 s
     figures: period_ns=1.111 setup_slack_ns=0.17017 hold_slack_ns=0.009122

  On ``a5`` no endpoint lies below +30 ps at 1000 ps. At 1111 ps the
  classes read +170.2 ps flop to flop, +217.2 ps from the SRAMs, +188.3 ps
  into them, +303.7 ps in scan shift and +676.9 ps into the way capture
  registers. Hold at FF reads +13.0 ps flop to flop, +9.1 ps into the
  SRAMs, +14.0 ps at the ports, +9.2 ps in scan shift and +57.1 ps into
  the way capture registers.

4. Reset release windows
========================

The interface specification states each reset's release window around an
edge of its clock at the pins, with 30 ps of margin at SS and FF. Release
1.4 measured the ring window at 184.6 to 115.7 ps before the edge at SS,
outside the stated 150 ps before to 50 ps after. The cause was the reset
pin's path against the ring clock's insertion at the synchronizer. The
synchronizer sat 195 um from its pin, in the middle of the block, and the
reset reached it through eleven ``BUFx2`` that slew repair had strung
along the wire (288 ps at SS), while the ring clock reached it through four
clock buffers on M5 in 137 ps. Nothing held the two paths together, since
the constraints bounded the reset by one ring period alone.

The layout's constraints now hold each window as recovery and removal at
the synchronizer flops (``constraints/bis_reset_window.sdc``): a release at
the window's start is taken at that edge, and one 22 ps inside its end is
not, with the clock uncertainty on top. Placement then puts the ring
synchronizer beside its pin on the west edge (x = 2.7 um) and the hold
repair gives the reset path the delay that the removal check at FF needs.
The stated window is kept, since the layout meets it at both corners; an
erratum would have widened the window that integrators of 1.4 already
design to. ``make reset-window`` gives, on ``a5``:

.. code-block:: text

   WINDOW SS  rst_n       window   174.8 to  235.6 ps  stated    0.0 to  350.0 ps  PASS
   WINDOW SS  ring_rst_n  window   -91.2 to  -27.2 ps  stated -150.0 to   50.0 ps  PASS
   WINDOW FF  rst_n       window   106.2 to  139.3 ps  stated    0.0 to  350.0 ps  PASS
   WINDOW FF  ring_rst_n  window   -33.5 to    3.3 ps  stated -150.0 to   50.0 ps  PASS

The same script on the 1.4 layout fails at SS on ``ring_rst_n``, and on a
copy of the layout whose ring reset buffers are delay cells it fails with
-997.2 to -808.1 ps (``make check-scripts-faults``).

The windows sit in the layout's constraints and not in sign-off's, because
sign-off counts every port budget from the mean clock arrival and accepts
a pin-timed budget only in a locked file. The functional constraints keep
the bound of release 1.4 (``constraints/bis_reset.sdc``), and ``make
reset-window`` judges the windows on the final layout in ``make signoff``.

5. The main reset's assertion at the outputs
=============================================

On ``a4`` the path from ``rst_n`` through the ready gating to
``link_snp_valid`` misses the functional constraints at 1000 ps by 95.0 ps
(+16.0 ps at 1111 ps). The functional bound counts the input from the mean
clock arrival (279.2 ps at SS), so the path gets 1000 - 555 - 279 = 166 ps,
while the layout's constraints count it from the edge at the pin and gave
it 445 ps. The repair left two hold buffers, a buffer and two inverters in
front of the gate (258 ps in all). The layout's constraints now count that
path from 300 ps after the edge, past the mean arrival of 279 ps, so that
they bound it at least as tightly as sign-off does. On ``a5`` the port
class reads +60.4 ps at 1000 ps.

6. Pins
=======

Unit synthesis moved most pins along their edges from one release to the
next (328 of 332 between 1.3 and 1.4, 326 between 1.4 and ``a2``), though
their sides stayed. ``scripts/pins_frozen.tcl`` wrote the pin positions of
the routed 1.4 layout into ``flow/pins_frozen.txt``, which the floorplan
now places pin by pin. The pins of ``a4`` and ``a5`` equal those of 1.4. At 1000 ps
the layout's last setup slack moved from +14.2 to +17.4 ps and its hold
from +11.7 to +1.9 ps (the flow's two-corner estimate), and ``a5`` read
+28.5 ps and +12.1 ps.

7. Not run or open
==================

- No clean checkout was built, no figure was recorded, and no release run
  was made, so release 1.4 stays the release.
- Only the slack check of sign-off ran on ``a5``. The full sign-off of
  ``a4`` at 900 MHz stopped in its routing check, whose tile was killed for
  want of memory while two sign-off runs and a CI run shared the machine,
  and the full run of ``a4`` at 1,000 MHz was stopped once ``a5`` replaced
  it.
- The ECO trials' change lists were written again on ``a2``, not on
  ``a5`` (run records 19 of the trials). Names that the layout made, such
  as clock leaves, may differ on ``a5``.
- The placement figures by class in run record 17 were timed without the
  platform's wire RC, which the placement option of the worst-path script
  left out. They are optimistic, and the comparison of 1.3 with 1.4 in that
  record rests on equal conditions only.
