.. ===========================================================================
.. 04_bench_mutants.rst    Mutation runs and the bench changes they caused
.. ===========================================================================

==============================
Run 04: bench against mutants
==============================

1. First mutation run
=====================

The first sign-off mutation run on the twelve bench runs (``signoff run
signoff/bis.toml --only mutants``) caught too few mutants. The bars are those
of the sign-off command.

==================  =========  =========  ========
Draw                Caught     Needed     Result
==================  =========  =========  ========
All modules         23 of 30   26         fail
Control logic       13 of 20   14         fail
==================  =========  =========  ========

Eight of the fourteen survivors sat in tracker entries 19, 32, 35, 38 and 39,
which the bench had never given waiters, high waiter counts or stray
acknowledgements, because it had been written for 32 entries before
``TRACKER_ENTRIES`` became 40. The others were a victim way with all 16
sharers, one INJECT field bit, a release walk across a 2^21-line boundary,
the release of the main reset synchronizer by one edge, and the urgent
completion path.

2. Changes
==========

The bench was extended, and the design was left as it was.

* ``+test=replay_full`` parks 64 requests on each of the 40 entries in turn.
* ``+test=tracker_full`` sends acknowledgements to every index after a reset,
  checks PROTOCOL_ERRORS and STATE exactly, and drives the urgent completion
  path on entries 0 to 38.
* ``+test=credits`` and the reset runs check that credits and ring flits at
  the first two edges after a reset are ignored and that the third is taken,
  as the interface specification, sections 1.2 and 1.3, now states.
* ``+test=directed`` checks victim masks for every way, a way with all 16
  sharers, and the six counterexamples of the protocol models.
* ``+test=ecc`` and ``+test=release`` cover every INJECT bit and walks across
  a 2^21-line boundary.

3. Result
=========

The second run, on the bench of commit ``a94ad79``, passed both bars.

==================  =========  =========  ========
Draw                Caught     Needed     Result
==================  =========  =========  ========
All modules         29 of 30   26         pass
Control logic       19 of 20   14         pass
==================  =========  =========  ========

Coverage over the runs is 100% of lines and 99.2% of branches. The two
survivors change no output. In ``bis_replay_queue`` the count never exceeds
64, so bit 6 of the decremented count is never read as 1. In ``bis_ingress``
the mutated term keeps ``rel_pending_q`` high for one cycle in which the
walker's active flag already blocks the release. Neither was proved by the
command, so both stay listed here as survivors.

The twelve runs take 2.2 s together in Verilator and simulate about 152,000
clock cycles.
