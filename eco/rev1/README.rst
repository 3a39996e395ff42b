.. ===========================================================================
.. README.rst    Revision 1, a metal-only ECO on release 1.5
.. ===========================================================================

=====================
Revision 1 of the bis
=====================

Revision 1 changes the metal of release 1.5 (revision 0) and keeps every
base-layer mask. It adds the CONFIGURED flag in REVISION bit 8 and raises
the metal revision in bits 7:0 to 0x01 (interface specification, section
on the configuration registers). The flag is set by a ring write to SCRATCH
and cleared by the ring reset, so firmware that writes SCRATCH last when it
sets a slice up can tell a slice that lost its settings from one that it
has set up.

The RTL change is ``rtl.patch`` and the bench change ``tb.patch``, which
make applies to copies of ``rtl/`` and ``tb/`` under ``build/eco/rev1``.
The change list ``changes.txt`` builds the change on the routed layout of
revision 0 from spare group 34 and the tie pair of REVISION bit 0.

1. Cells
========

The cells that the change list uses are given below. All stand in the
ring-clock domain (10 ns) beside ``u_config``.

=========================================  ================  ==========================================
Cell                                       Master            Use
=========================================  ================  ==========================================
``spare_g34_dff_0``                        DFFHQNx1          the flag, on ``clknet_leaf_5_ring_clk``
``spare_g34_aoi21_0``                      AOI21x1           next state: set by a SCRATCH write,
                                                             cleared in ring reset
``spare_g34_inv_1``                        INVx2             ring reset, high while asserted
``spare_g34_oai21_0``                      OAI21x1           bit 8 of the read data at address 0x07
``spare_g34_inv_0``                        INVx2             into the address-0 term of ``remap5751``
``u_config.u_revision.g_bit[0].u_high``    TIEHIx1           REVISION bit 0, in place of its tie-low
=========================================  ================  ==========================================

2. Nets and masks
=================

Every net that the list touches is routed again whole, on M2 to M4, while
every other wire is held as it is, so the masks from V4 up are those of
revision 0. The new V1 vias land inside the cells' M1 pin shapes, so the M1
drawing is unchanged as well. The list therefore reads only nets that revision 0 routes on
M1 to M4. That decided two of them. The ring-clock leaf next to the group
(``clknet_leaf_4_ring_clk``) and the reset net of the configuration trial
(``net995``) both reach M5, so the flop takes the leaf
``clknet_leaf_5_ring_clk`` (M1 to M4, its sinks about 10 um from the group)
and the reset comes from ``net3480`` (M1 to M3, low while the ring reset is
asserted) through a spare inverter. The ECO stage refuses a list that would
reroute a net with wires above its top layer.

Three of the nets that the list reads are named by synthesis inside
``bis_config`` (``u_config._0425_``, ``_0215_`` and ``_0223_``). The reset
net, the clock leaf and the NAND3 ``remap5751`` are named by the layout. The
list must be written again if either changes.

3. Scan
=======

``spare_g34_dff_0`` is no scan flop and stands on no chain. Its state can
be neither loaded nor observed by scan, so the stuck-at faults of the flop,
of its next-state gates and of the flag's input to the read term cannot be
tested by scan patterns. This is a known limit of revision 1 (run record
21 gives the count).
