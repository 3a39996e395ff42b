.. ===========================================================================
.. 14_release.rst    Release 1.2: the release run and its figures
.. ===========================================================================

=========================
Run 14: release 1.2
=========================

1. Run
======

Release 1.2 is commit ``3aa5227``. It differs from release 1.1 in the hold
repair of the layout scripts, one option of the router's hold repair, the
project's worst-path script and the documents (run record 13). The RTL, the
constraints and the outline are those of release 1.1.

The layout changed, so the sign-off figures were recorded again. A clean
checkout of ``5f9f390`` ran ``make signoff SIGNOFF_FLAGS=--record``, which
passed with every script of the project, and ``3aa5227`` adds only
``runs/signoff.csv``. A clean checkout of ``3aa5227``, with an empty build
folder, then ran::

    make signoff SIGNOFF_FLAGS=--release

on 8 threads, in 59 minutes, without an error. The routed DEF and the
GDS of the recording run and of the release run have the same SHA-256
(``93e543e7...`` and ``8288c52f...``).

2. Sign-off summary
===================

.. code-block:: text

   signoff 1.6d: bis (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed
   SIGNOFF PASS bis: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. Figures
==========

Run record 13 gives the figures of release 1.2 against release 1.1, and the
README's target table gives them against the requirements. The release run
repeated the recording run's figures (the ``record`` check).
