.. ===========================================================================
.. README.rst    Snoop spacing trial, a metal-only change in the main domain
.. ===========================================================================

=======================
Trial ECO: snoop spacing
=======================

With the spacing strap set, the snoop queue sends a snoop only when none
has left in either of the two cycles before, so ``link_snp_valid`` is
followed by at least two low cycles. This serves a link layer that needs two
idle cycles between snoop flits. With the strap clear, which is how the base
metal leaves it, snoops leave back to back as the interface specification
states, and nothing else changes. Snoop order, credits and the barrier
behind queued responses are the same in both settings. The change lies in
``bis_snoop_queue`` (``clk``, 1.111 ns), beside spare group 35, and needs
one flop and four gates.

The strap is a tie-low in the RTL patch (``u_snoop_queue.u_spacing_low``).
In the layout it is the B pin of the group's OAI21, which stays on the
group's tie-low net ``spare_g35_low_1``. A later revision of the metal
layers sets it by moving that pin to the group's tie-high.

The RTL change is ``rtl.patch``. In the RTL the barrier wait is read only
by the send condition, so the change list joins the spacing wait to it. In
the 1,000 MHz base the net that is high while a barrier holds the head
(``u_snoop_queue._0284_``) has two loads: pin C of the OR3
``u_snoop_queue._0732_``, whose output is the complement of the send that
every register of the send reads, and pin A1 of the OA21
``u_snoop_queue._0756_``, which keeps the head while it waits. Both pins now
take the wait from a NAND2 of the barrier's inverse and the spacing allow.
A first list of release 1.4 gated only one
copy, the not-sent gate, and lost snoops with the strap set (run record
17).

The change list ``changes.txt`` builds the change from spare group 35 of
the 1,000 MHz base. It names the register it reads by its pin
(``@INST/PIN``), which keeps the RTL's name. The barrier net and its load
are named by synthesis inside ``bis_snoop_queue`` and hold while that
unit's RTL is unchanged, and the clock leaf is named by the layout. The
cells are given below.

=====================  ================  ==============================================
Cell                   Master            Use
=====================  ================  ==============================================
``spare_g35_dff_0``    DFFHQNx1          ``sent_before_q``, on ``clknet_leaf_124_clk``
``spare_g35_inv_0``    INVx2             snoop valid from the valid register's QN
``spare_g35_oai21_0``  OAI21x1           spacing allow; B is the strap
``spare_g35_inv_1``    INVx2             barrier clear, from ``_0284_``
``spare_g35_nand2_0``  NAND2x1           send wait: barrier or spacing, into ``_0732_``, ``_0756_``
=====================  ================  ==============================================

The directed test ``tests/cases/snoop_spacing_tb.sv`` sets the strap by
forcing it, on the patched RTL and on the ECO'd netlist (``make
eco-directed``).
