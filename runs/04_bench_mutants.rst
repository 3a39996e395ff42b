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

4. Survivors, directed cases and invariants
===========================================

Both survivors were met once more with a directed case written from the
interface specification, sections 4.5 and 4.6. Neither was caught, and the
argument for each now stands as assertions on the RTL.

``+test=replay_full`` now begins with a queue that turns over at its
limit. Recalls of eight lines in consecutive sets and of a ninth line are
held, 48 requests park on the eight lines in turn and 16 on the ninth, and
eight more requests to the ninth line wait at the port. The bench checks
that ``ha_req_ready`` stays low with exactly two of them in the ingress.
Once the eight recalls are acknowledged their waiters replay about once a
cycle, and each slot that a replay frees takes a held request.

``+test=release`` now begins with twelve releases, each offered while the
walk ahead of it is still active, so that it enters in the first cycle in
which the walker is idle. The completion ahead of it is granted at once,
after acknowledgements, while the response port is stalled, or once a full
response buffer has drained. The bench accepts a release before the
completion of the walk ahead of it and pairs completions in acceptance
order.

A probe bound into the RTL, used once and not kept, counted the cases
over all twelve runs. The table below gives its counts.

=======================================================  ======  =====
Event                                                    Before  After
=======================================================  ======  =====
Park and replay in one cycle at a count of 63            0       7
Release accepted in the first cycle the walker is idle   0       8
Largest stored count of the replay queue                 62      62
=======================================================  ======  =====

The replay survivor needs a stored count of 65, which no input reaches.
The issue stage parks only while the registered count is below 64, so a
park never meets a replay at 64, and with the queue full two requests sit
in the read stage and the head register. The ingress survivor keeps
``rel_pending_q`` high in the cycle after each take. The walker sets its
active flag at the edge of every take, so that cycle takes nothing, and the
mutated term drops a release only when one is pending behind an active
walk, which the port never allows.

The assertions are in ``tb/bis_invariants.sv``, bound by module name. The
table below gives each with the one-line fault in ``tests/cases`` that was
planted to fire it, and the bench's own later message on that fault.

==================  ==========================================  ==========================================  ==========================================
Module              Assertion                                   Planted fault                               Bench alone
==================  ==========================================  ==========================================  ==========================================
bis_replay_queue    count equals the stored words plus the      a park counted as one more request while    64 waiting requests not accepted
                    read stage and the head register            the head replays in the same cycle
bis_ingress         a pending release is taken in the same      port reopened from the registered busy      ``ha_rel_ready`` high while a release walk
                    cycle                                       flag, one cycle late                        is active
bis_release_walker  walker active in the cycle after each       a release of length 0 leaves the walker     watchdog, 6000 cycles later
                    take                                        idle
==================  ==========================================  ==========================================  ==========================================

With the design's own assertion that no request parks at a count of 64
unless the head replays, the first bounds the stored count at 64. The
other two are the two halves of the ingress argument.

The sign-off design check refuses the binds (``fail bench/inside: 3 places
where the bench reaches inside the design``), so the file is not a bench
source in ``design.json``, and the sign-off bench, gate-level and mutant
runs do not compile it. ``make invariant-faults`` compiles it with the
bench and a copy of the RTL in Verilator and repeats all twelve runs. It
then plants each fault in a copy of its own and runs the simulator there,
and fails unless the assertion's message appears with a failing exit. The
whole target took 43 s, and it is not yet part of ``make ci``.

The mutation run on the new bench gave the figures of section 3 again,
with the same two survivors.

==================  ==============  =============  ========
Figure              Section 3       Now            Needed
==================  ==============  =============  ========
Mutants, all        29 of 30        29 of 30       26
Mutants, control    19 of 20        19 of 20       14
Line coverage       100%            100%           90%
Branch coverage     99.2%           99.2%          90%
Bench cycles        152,329         153,012
==================  ==============  =============  ========

The gate-level runs, on the synthesized and the final netlist of the
existing layout, passed all 24 items with the new bench. The simulator
fails ``+test=reset_ring`` on the bench of section 3 as well, since a flit
at the first two ring edges after the ring reset is taken, while Verilator
passes it. This was not followed up, so the planted faults use the release
and replay runs only.
