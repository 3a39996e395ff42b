.. ===========================================================================
.. README.rst    CONFIGURED flag trial, a metal-only functional change
.. ===========================================================================

==========================
Trial ECO: CONFIGURED flag
==========================

REVISION bit 8 (CONFIGURED) reads 1 once SCRATCH has been written since the
last ring reset, and 0 after a ring reset. A ring reset clears INJECT and
SCRATCH without a trace on the ring, and SCRATCH reads 0 both after a reset
and after firmware has written 0 to it, so firmware cannot tell a slice that
lost its settings from one that it has set up. With the flag, firmware writes
SCRATCH last when it sets up a slice, and reads REVISION to see whether the
slice was reset since. The change lies in the ring domain of ``bis_config``
(10 ns), beside spare group 34, and needs one flop and three gates.

The RTL change is ``rtl.patch``. The change list ``changes.txt`` builds it
from spare group 34 of the 1,000 MHz base. Three of the nets it reads are
named by synthesis inside ``bis_config`` (``u_config._0425_``,
``_0215_`` and ``_0223_``), and they hold while that unit's RTL is
unchanged. The reset net ``net995`` is named by the layout, whose timing
repair replaced the unit's reset inverter, and so are the clock leaf and
the NAND3 ``remap5751``, which the repair made from the unit's AND3
``_0757_`` and its inverter. The list
must therefore be written again when ``bis_config``, its repair or the
clock tree changes. No net that it reads is driven by a register, so none
can be named by an RTL register's pin. The cells are given below.

=====================  ================  ==========================================
Cell                   Master            Use
=====================  ================  ==========================================
``spare_g34_dff_0``    DFFHQNx1          the flag, on ``clknet_leaf_4_ring_clk``
``spare_g34_aoi21_0``  AOI21x1           next state: set by a SCRATCH write,
                                         cleared in ring reset
``spare_g34_oai21_0``  OAI21x1           bit 8 of the read data at address 0x07
``spare_g34_inv_0``    INVx2             into the address-0 term of ``remap5751``
=====================  ================  ==========================================
