.. ===========================================================================
.. README.rst    Metal revision trial of the 2:1 derivative
.. ===========================================================================

==========================================
Metal revision trial of the 2:1 derivative
==========================================

The trial raises the derivative's metal revision, REVISION bits 7:0, from
0x01 to 0x02 on its routed layout, to show that its next metal revision can
be made with the masks from V4 up held, as revision 1 of the strip was. It
is a trial and no release. ``make part-trial`` runs it.

The RTL change is ``rtl.patch`` and the bench change ``tb.patch``. Make
applies the derivative's own patches (``parts/2to1``) and then these to
copies of ``rtl/`` and ``tb/`` under ``build/eco/2to1_next``. The change list
``changes.txt`` moves the wire of bit 0 back to its tie-low and that of bit
1 to its tie-high, which adds no cell. The stage routes the changed nets alone on M2
to M4 (``ECO_TOP_LAYER``), and ``signoff/bis_2to1_eco.toml`` holds the base
layers, the pins, the outline and every mask from V4 up. The trial passes
the seven checks of the strip's trials (frozen, equiv, drc, lvs, routing,
slack and rtl), and ``scripts/mask_compare.py`` gives the masks that it
changes against the derivative's GDS.

The tie nets are marked dont_touch from the floorplan on, so no repair
buffers or moves them, and the list names only cells and nets of the RTL
(``u_config.u_revision.g_bit[0]`` and ``[1]``, ``u_config.revision[0]`` and
``[1]``), which hold
through a rebuild.
