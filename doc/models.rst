.. ============================================================================
.. models.rst : reference model and protocol model checks
.. ============================================================================

==================================
CASEMENT-SRE models
==================================

1 Models
========

The message protocol and the bank pipelines are checked by two Murphi models
before the RTL, and a Python reference model gives the expected outcome of
every event for the testbench. All three are written from the CASEMENT-SRE
interface specification (sections 3 to 7) and the CASEMENT-SRE design
specification (sections 3 and 4).

===========================  ====================================================
File                         Content
===========================  ====================================================
model/sre_model.py           reference model, one event merged at a time
model/test_sre_model.py      directed cases of the reference model
model/murphi/sre_protocol.m  message protocol of one message
model/murphi/sre_pipeline.m  placed and flushed pipelines of one bank, per cycle
model/model.mk               target ``model``, which checks both models
===========================  ====================================================

``make model`` needs ``rumur`` on the path (Debian package rumur) and writes
into ``build/model``. It fails on any error or on a run longer than
five minutes. ``python3 -m pytest model`` runs the reference model's cases.

2 Reference model
=================

``sre_model.Engine`` holds every message at transaction level: the open
flag, the commit PSN, the placed and flushed words in the lap encoding of
the design specification (section 3.1), the entries E and L, and the
counters. Each call merges one event and returns what leaves the engine.

=========================  ======================================================
Call                       Result
=========================  ======================================================
open(msg, psn)             opens the message at psn, False when rejected
close(msg)                 closes the message and drops its pending entries
placement(msg, psn)        the SACK (map, commit, duplicate, late) or None
flush(msg, psn)            the list of responses released
arrival(msg, psn, op)      the list of responses released
request(msg, psn, kind)    as arrival, with kind 0 (FLUSH) or 1 (ATOMIC_WRITE)
read_counter(name)         the counter of that register name
clear_counter(name)        a write to the counter
reset()                    a core reset
=========================  ======================================================

The model applies each event to the current commit PSN. The bank may class
an event against a commit PSN that lacks the advance of the update ahead,
and at the lower edge of the window this changes the outcome (finding L1).

3 Protocol model
================

3.1 Contents
------------

``sre_protocol.m`` holds one message with its placed and flushed words in
slot form, the commit PSN, E and L, one-entry queues for placements, flush
completions, requests and marks, and one SACK and one response waiting at
the outputs. The sizes are given in the following table.

===================  ========  ===============================================
Size                 Value     Reason
===================  ========  ===============================================
window               3 slots   a request can lie between E and L
PSN modulus          12        four windows, so the lap bit and the wrap are
                               exercised and no PSN in flight aliases
queues               1 entry   a placement waits while flushes go on
opening PSNs         0, 4, 11  both lap bits, one just before the wrap
start                closed    any of four SRAM patterns before the open
===================  ========  ===============================================

The sender places data within the window and retransmits any PSN that it
sent up to one window behind the commit PSN. A PSN carries a FLUSH request
on alternate slots in alternate laps, so every slot holds both kinds over
the laps, and ATOMIC_WRITE requests fall on data PSNs. The host flushes a
PSN only after its placement was accepted, and may repeat a flush. The
placed pipeline takes a mark before a placement, and a placement waits
while its SACK is not taken. The flushed pipeline waits while the mark
queue or the response output is full. Open and close are issued only while
the message has nothing in flight.

3.2 Checks
----------

The model records what was sent and merged and checks the engine against
it. The checks are listed below.

=================================================  ================================
Check                                              Property
=================================================  ================================
SACK map equals the placements and marks merged    data
SACK map never claims a PSN that was not sent      ownership
flushed word equals the flushes merged             data
commit PSN is the first gap                        data
a flush only of a PSN that was sent                ownership
response only for a PSN behind the commit PSN      order
response released by an advance is later than      order
every earlier response
every response answers a waiting request           no double release
every waiting request has a held entry at or       no lost request
after it, and held entries lie in the window
a mark never lies beyond the window                unexpected message
no event in flight when its PSN enters a new lap   model size
every request answered once traffic stops          liveness (two-slot copy)
the queues drain                                   deadlock (two-slot copy)
=================================================  ================================

The liveness properties are proved on a copy with a two-slot window and
PSNs modulo 8, which ``make model`` generates, because the proof does not
finish at three slots. Deadlock detection of the verifier is off, since the
sender can always act.

3.3 Left out
------------

Counters, the response kind (E and L carry no kind), other messages and
banks, events for a closed message, commands against traffic in flight and
the sender's delay in learning the commit PSN are left out. A sender that
lags adds only retransmissions more than a window behind, which are
dropped. A four-slot window was tried and passed 16 million states in five
minutes without finishing.

4 Pipeline model
================

4.1 Contents
------------

``sre_pipeline.m`` runs one bank cycle by cycle with both SRAM words of each
message in slot form, the context word (base, commit slot, E and L as
offsets), the parity, the placed stages R, M, H and W, the flushed stages
R, M, S1, S2 and S3, the bypass selects loaded in R, the three context
forwards, the mark queue with priority, the SACK queue and the release
queue. The sizes are given in the following table.

===================  ========  ===============================================
Size                 Value     Reason
===================  ========  ===============================================
window               3 slots   as in the protocol model
PSN modulus          12        as in the protocol model
messages             2         the bypass and forward compares see a mismatch;
                               message 1 takes one event at most
events               4         cases R1, R2, R6 and S1 of the CASEMENT-SRE
                               design review fit
bank event queues    2 each    design value 4
SACK queue           2         design value
mark queue           2         not specified (decision D1)
release queue        3         not specified (decision D1)
start histories      4         message 0 at PSN 11, empty, or with placed and
                               flushed PSNs, so few events reach the next lap
===================  ========  ===============================================

Events enter the bank queues directly, one of each kind per cycle. The
sender learns the commit PSN from each SACK taken, and sends within one
window of it, late duplicates included. The SACK and release outputs are
ready or not in each cycle.

4.2 Checks
----------

A sequential reference is updated when each update issues, in issue order,
with the window class that the bank takes. The bank is compared with it as
listed below.

=================================================  ================================
Check                                              Stage
=================================================  ================================
commit PSN, E, L and the release equal the         S3
reference
SACK map equals the reference                      H
duplicate flag equals the reference                M
SRAM words and context equal the reference when    quiet bank
the bank is quiet
a mark never lies beyond the window                M
no event dropped that the reference window held    R
every queue within its depth                       every cycle
the bank issues within two cycles when work is     every cycle
queued and every ready is high
=================================================  ================================

4.3 Left out
------------

Commands and the sweep, the router and port cycles, counters, the response
kind and SACK fields other than the map and duplicate flag are left out.
Traffic is bounded by the event budget, so long histories enter only
through the start states.

5 Results
=========

The runs of ``make model`` and of the reference model's cases gave the
following results (four threads).

=====================================  ============  ========  ===========
Run                                    States        Time      Result
=====================================  ============  ========  ===========
sre_protocol, three slots              6,638,556     111 s     no error
sre_protocol, two slots, liveness      100,243       3 s       no error
sre_pipeline                           12,841,252    160 s     no error
python3 -m pytest model                34 cases      2 s       34 passed
=====================================  ============  ========  ===========

Each check was shown to fail on a deliberate fault, run by hand on copies
of the models. The faults and the first check that failed are given below.

=================================================  ================================
Fault                                              Failed check
=================================================  ================================
flush completion does not mark its PSN placed      placed map (protocol)
placement behind the commit PSN writes its slot    SACK map (both models)
pending entry replaced in arrival order            held entries (protocol)
placement taken before a queued mark               SACK ownership (protocol) and
                                                   SACK map (pipeline)
no context forward in M                            pending entries at S3
no context forward in S2                           pending entries at S3
no bypass in the placed pipeline                   duplicate flag
no bypass in the flushed pipeline                  tables when quiet
pipelines wait for each other's queue to empty      stall check
no commit forward in S1                            none (finding L3)
=================================================  ================================

6 Findings
==========

Each finding below is stated at the models' size, with the full-size
reading after it. The interface specification was amended for P1 (section
5.4, covered requests) and L1 (section 5.1, the lower edge), and the bank
already applies the L2 rule, since its S2 takes a request behind the
forwarded commit PSN as covered. The models and the
reference model follow the proposed fixes where a choice was needed.

6.1 P1: a covered request breaks the response order
---------------------------------------------------

Trace (``STRICT_ORDER`` set to true): open at PSN 4, place 5, FLUSH request
at 4 (the commit PSN moves to 5 and 4 is answered), the same FLUSH request
again (behind, answered at once). PSN 4 is answered twice. With an advance
between the two, the second response lies below the first.

Section 5.4 of the interface specification answers a covered request at
once, and in the same section and in table 5.5 states that responses leave
in increasing PSN order and that no PSN is answered twice. Both cannot
hold. The case needs no faulty traffic: a retransmitted request, or an
ATOMIC_WRITE request whose data was flushed before it arrived, is covered
on arrival.

Proposed fix: state that responses released by a commit advance leave in
increasing PSN order, and that a request covered on arrival is answered at
once with its own PSN, which can repeat or lie below an earlier response.

6.2 P2: a request between E and L waits for L
---------------------------------------------

With E at 2 and L at 8, a request at 5 is answered with L. When the commit
PSN passes 6, only 2 is released, and 5 is answered only when 8 is covered.
This follows the rules of section 5.4, and the 10-cycle bound holds for the
earliest pending request alone. The testbench must not expect every request
to be answered once covered.

6.3 L1: the window class lags at the lower edge
-----------------------------------------------

Trace: message 0 at commit 11 with 11 and 0 placed. A flush completion of
11 and an ATOMIC_WRITE request at 8 (the last PSN behind) arrive in one
cycle. The flush issues in cycle 1 and the request in cycle 3. In the
request's M stage (cycle 4) the context still holds commit 11, because the
flush writes it in cycle 5, so 8 is classed behind. The flush has moved the
commit PSN to 0, which puts 8 more than a window behind. A sequential order
drops the request (``DROP_WINDOW``, no response). The bank answers it and
counts it in ``LATE``. In the same way a repeated flush completion of the
PSN that the update ahead just passed is classed in the window and not
counted in ``LATE``.

Section 5.1 of the interface specification says that the lag changes no
outcome, which holds at the upper edge of the window only.

Proposed fix: add to section 5.1 that an event within one advance of the
lower edge may be classed behind, or in the window, against the older
commit PSN, and list the counters and responses that can then differ. The
testbench allows both outcomes for such events.

6.4 L2: the S3 coverage test must not use the behind class
----------------------------------------------------------

Trace (``LITERAL_COVER`` set to true): the trace of L1. In S3 the request
at 8 is neither behind the new commit PSN nor in its window, so it is
stored as pending, and its offset (8 from the base 0) does not fit the
offset field. At full size this is a request 257 to 511 behind the new
commit PSN, with a 9-bit offset that overflows.

Proposed fix: S3 takes a request as covered when it lies outside the window
of the new commit PSN. An event classed in the window or behind in M can
only be behind at S3, since the commit PSN only advances. Both models and
the reference model use this rule.

6.5 L3: the commit forward in S1 is not observable
--------------------------------------------------

Removing the S1 commit forward of section 4.4 of the design specification
changed no outcome. M classes against the older commit PSN, so every bit
that the update sets lies in the older window, and the first-gap search
from the older commit PSN ends at the same PSN. The forward can stay, but
no testbench run can show that it is missing.

7 Decisions
===========

The following points are not fixed by the specifications and were decided
for the models and the reference model.

====  ===================================================================
Id    Decision
====  ===================================================================
D1    The mark queue holds 2 entries and the release queue 3. The flushed
      pipeline issues when the mark queue has room and the release queue
      has room for the updates in M, S1 and S2 and the new one.
D2    A placement issues when the SACK queue count, the placements in M
      and H and the new one together fit the two entries.
D3    The flushed pipeline takes the two queues in turn when both hold
      events.
D4    The bypass in M takes the word of the update in W (placed) or S2
      (flushed). Its select is loaded in R from the update in H or S1.
D5    A context read in the cycle of a write returns the old word. The S2
      forward takes the word written in the previous cycle, by the update
      two cycles ahead in its S3.
D6    ``PLC_ACCEPTED``, ``FLS_ACCEPTED`` and ``ARR_FORWARDED`` count events
      with a bad message identifier too, since they were accepted at the
      port. An arrival with another opcode counts in ``ARR_IGNORED`` only,
      whatever its message field.
D7    A request behind the commit PSN is answered at once and counts in
      no counter (interface specification, section 4.1).
D8    The SACK of a placement behind the commit PSN has duplicate 0.
D9    In the Murphi models the kind of a packet is fixed by its PSN, and
      E and L carry no kind, to save states.
====  ===================================================================
