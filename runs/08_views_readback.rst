.. ===========================================================================
.. 08_views_readback.rst    Hand-off views written and read back as a top
.. ===========================================================================

===================================
Run 08: hand-off views read back
===================================

1. Run
======

``make views`` and ``make views-readback`` were run on 4 threads on a copy
of the final layout of the build of commit ``7679a81``, the signed-off one
(its DEF has the hash that the sign-off report records). The read-back puts
the abstract and the timing model into a small top whose ports carry the
specification's budgets, and compares the worst port slacks of each port
group at SS and FF with a flat timing of the layout, one corner a session,
on the same extraction and the source constraints.

2. Views before the change
==========================

The views target wrote the functional SDC in the SS and in the FF session,
and the FF session came last, so the written reference registers were
chosen at FF. It copied one SPEF from the final stage, whose session had
both corners loaded, wrote no clock report, and nothing read the views
back. Each func session now extracts its own corner and writes its own
Liberty, SPEF and clock arrivals, SS alone writes the LEF and both SDC files,
and the clock report is written beside them.

3. First read-back
==================

The first top counted the budgets from the mean register arrival of each
clock, with 5% on-chip variation on the neighbours' clock, and took the
models as written. Its slacks parted from the flat ones by up to 16.6 ps.
There were two causes.

The router writes the timing model without the on-chip variation in its
delay arcs. A model written with the derates set to 1.0 was compared with
the real one. Its 340 setup and hold groups changed, while its 270 clock to
output groups, 12 combinational groups and 4 clock tree path groups were
exactly equal. For ``ha_rsp_data[38]`` at SS the late arc reads 588.5 ps,
where the flat path from the clock pin takes 614.4 ps. The top now puts
5% on every delay with ``set_timing_derate -early 0.95`` and ``-late 1.05``,
which does not touch the checks, and the integration notes (section 1) say
so.

The constraints count the port budgets from the clock at one reference
register, and OpenSTA takes that arrival late in setup and early in hold
analysis, for the launching and the capturing side alike. At SS its early
and late arrivals are 239.6 and 285.4 ps, or 8.7% either side of the mean,
not 5%. The views therefore write the early and late reference arrivals of
each clock, measured with the sign-off port drivers, and the top's port
delays carry them.

The differences at SS before and after the two fixes are given below in ps,
model less flat.

=========  =====  ======  ==========  ==========
Group      Ports  Check   First top   Final top
=========  =====  ======  ==========  ==========
``ha``     in     setup   +11.4       +0.8
``ha``     in     hold    +2.4        -8.3
``ha``     out    setup   -7.3        -1.5
``ha``     out    hold    -16.1       +0.7
``link``   in     setup   +11.0       +0.3
``link``   in     hold    +9.8        -0.9
``link``   out    setup   -11.3       -1.7
``link``   out    hold    -16.6       +0.5
``ring``   in     setup   +3.8        -0.6
``ring``   in     hold    +4.3        -0.1
``ring``   out    setup   +6.6        -0.2
``ring``   out    hold    +0.5        -0.1
=========  =====  ======  ==========  ==========

4. Remaining difference
=======================

On the layout of ``7679a81``, hold into the home-agent inputs at SS read
8.3 ps worse through the model than in the flat timing. The worst path ran
from ``ha_rsp_ready`` to ``u_response.read_pointer_q[0]``. On it the falling
A2 input of ``_60404_`` (AO33x2) took 29.2 ps in the router's timer, which
writes the model, and 36.5 ps in OpenSTA, at the same 42 ps slew and
0.57 fF. A flat timing of the same layout in the router gave 29.8 ps of hold
slack there, against the model's 29.0 ps, so the model follows the timer
that wrote it.

On the release layout (commit ``c1c1b97``, section 6) hold at SS reads
5.0 ps worse through the model at the home-agent inputs and 6.6 ps worse at
the link inputs. The worst link path runs from ``link_snp_credit`` through
three delay cells, a buffer and an OA21x2 into ``u_ack_ingress.granted_q``.
In the flat timing its data take 122.9 ps after the port, the capture clock
arrives 278.6 ps after the clock port, and the library hold time is 8.6 ps:
an equivalent hold arc of 164.3 ps. The model's hold arc for the pin is
170.2 ps, 5.9 ps more, and the reference arrival written with the views is
0.8 ps earlier than the register's arrival in the flat timing (246.4 against
247.2 ps). The two sum to the 6.6 ps. The router's own flat timing was not
run again on this layout, so the cause found on ``7679a81`` is taken to hold
here too, and is not shown on this path.

Both differences lie on the safe side for the top: the model reads hold
tighter than the flat layout, and sign-off judges the block flat in OpenSTA.
They are left as they are. Every other figure agrees within 2.3 ps.

5. Extractions
==============

The kit has one set of extraction rules, so SS (maximum RC) and FF (minimum
RC) extract with the same model. The two SPEF files give every net the same
capacitance but one, which differs by 0.00001 fF, and the resistance of 18
nets differs, by at most 0.74 ohm of about 4.2 kohm. A second extraction of
either corner gave its own file again byte for byte, and the final stage,
which loads both corners, gave the FF file. The difference therefore follows
the libraries loaded, not the rules.

6. Read-back
============

``make views-record BUILD_COMMIT=<commit>`` runs the read-back and writes
the excerpt below again. The excerpt was written from the release build of
commit ``c1c1b97`` (run record 10). It stops when the RTL that the build synthesized
differs from that commit's.

.. include:: 08_views_readback.txt
   :literal:

The read-back was seen to fail on a bad input. ``make views-readback-faults``
moves ``ha_req_valid`` onto the south edge of a copy of the abstract and
expects ``FAIL pin ha_req_valid is on the south edge, not north`` and
``READBACK FAIL``. It also makes the outline 1.08 um taller and expects the
pin check to reject it. Both were seen.

7. Unchecked
============

The GDS is not read back against the abstract, and the obstructions of the
abstract are not checked. Scan shift is read back only as constraints on the
netlist, since no shift Liberty is written. Paths from ``rst_n`` and
``ring_rst_n`` and the scan ports lie outside the three port groups and are
not compared. The FF half of the clock report is read on the SS extraction.
