.. ============================================================================
.. design_review.rst : findings of the plan reviews and their coverage
.. ============================================================================

==============================
CASEMENT-SRE design review
==============================

1 Scope
=======

The implementation plan was reviewed against the requirements before any
design work, by reviewers who had no part in it and worked concrete cases
through it. A second review of the plan added four cases. The plan and the
specification were corrected for every finding. Each row below names the
testbench run, protocol model or flow run that exercises the failing case.
Bench runs are named by their plusargs, protocol models by their file
under ``model/murphi``.

2 First review
==============

The findings of the first review and their coverage are listed below.

====  ========  =============================================  =============================================  ==============================================
Id    Severity  Failing case                                   Fix                                            Covered by
====  ========  =============================================  =============================================  ==============================================
R1    high      Two flushes of one message back to back, or    FLUSH and ATOMIC_WRITE requests pass the       ``sre_pipeline.m``; bench ``test=review``
                one apart, both saw the pending response and   flushed pipeline; the scanner's context        (back-to-back and one-apart flushes with a
                released it twice. A FLUSH request behind a    write carries the commit PSN and the pending   pending response, a FLUSH request in each
                gap-closing flush was never answered.          entries, and younger updates take the whole    cycle of a gap-closing flush)
                                                               forwarded word (design specification 4.4).
R2    high      A late ATOMIC_WRITE at PSN 150 replaced a      A covered request is released at once; a       ``sre_protocol.m``; bench ``test=review``
                pending FLUSH at PSN 200, which was then       pending one is kept by PSN order, not by       (requests in reverse PSN order, covered and
                never answered.                                arrival order (interface 5.4).                 uncovered)
R3    high      Bitmaps were not written at open, so a slot    An open writes both words with the empty       bench ``test=review`` (close and reopen at a
                reopened at a PSN of the other lap read every  pattern of the opening PSN before the message  PSN with bit 8 of either value, from random
                packet as placed and flushed.                  accepts events (design specification 3.1).     SRAM contents); gate-level runs from random
                                                                                                              starts
R4    high      With ``sack_ready`` low the placed pipeline    A flush completion or FLUSH request marks its  ``sre_protocol.m``; bench ``test=review``
                stalled, the commit PSN passed a queued        PSN placed through a mark that is issued       (long back-pressure while flushes continue,
                placement, and its slot read placed in the     ahead of placements (design specification      then the next lap)
                next lap.                                      4.3).
R5    high      An acknowledge-request flag raised SACK        The flag is dropped; one SACK per data         bench ``test=workload``, figure
                demand to 1.125 per cycle.                     placement only.                                ``placements_per_kcycle``
R6    medium    R, M and W in consecutive cycles needed a      A hold stage puts W at R + 3, reads and        ``sre_pipeline.m``; bench ``test=review``
                read and a write in one cycle of a             writes on opposite parities, placed SRAM on    (back-to-back updates to one bank and one
                single-port SRAM.                              even cycles and flushed on odd.                message); coverage of the bypass select
R7    medium    The context fields needed 67 to 75 bits.       Base PSN as bits 23:8, commit as a slot,       design specification 3.2; bench
                                                               pending PSNs as 9-bit offsets (47 bits).       ``test=review`` and ``test=window`` (requests
                                                                                                              outside and at the edges of the window)
R8    medium    A core reset just after the core raised its    The core side keeps acknowledge and read       bench ``test=resets`` (core reset landing in
                acknowledge cleared it, and the register side  data through a core reset until the request    each core cycle of a register read and write)
                returned cleared data.                         falls.
R9    high      Both SACK buses of a row crossed the east      Each row's SACK and response traffic is        run 007: global route with no edge over its
                flushed SRAM on M6, 744 wires against 548      merged in the east tile's channel.             track count, congestion map, detailed route
                usable tracks.                                                                                with no violation
R10   medium    Seven or nine banks do not fit two columns     The arrangement holds at 8 (and 6); another    runs 001 and 004: trial synthesis chose 5
                at 61% and 3:2.                                count needs its own arrangement.               banks, whose three-row arrangement is derived
                                                                                                              in the floorplan specification
R11   medium    Via stacks wider than two M7 tracks cut the    Stacks are single cuts kept off the reserved   floorplan check (no shape on a reserved M7
                reserved M7 tracks.                            tracks; the blockages are made after the       track) and the static drop run of the
                                                               mesh, because the mesh generator drops every   sign-off
                                                               stack inside a macro that holds one.
R12   low       The memory table gave the 64x256 macro a bit   Whole words are written; the wrapper and       sign-off macro check
                mask that it does not have.                    model have no mask port.
====  ========  =============================================  =============================================  ==============================================

3 Second review
===============

The four cases of the second review are listed below with their outcome.

====  ========  =============================================  =============================================  ==============================================
Id    Severity  Failing case                                   Fix                                            Covered by
====  ========  =============================================  =============================================  ==============================================
S1    high      A retransmitted placement of PSN p arrived     A placement behind the commit PSN writes       ``sre_protocol.m``; bench ``test=review``
                after p + 256 was placed, wrote p's lap bit    nothing and still builds a SACK; each flush    (late duplicate after the next lap's
                and made p + 512 read placed in the next lap.  marks its own PSN placed, so R4 stays fixed.   placement)
S2    high      A FLUSH every 50 PSNs with persistence         Two pending entries per message, the earliest  ``sre_protocol.m``; bench ``test=review``
                trailing by 80 PSNs replaced the single        and the latest; the earliest is released once  (periodic FLUSH requests, each response
                pending response forever, so none left.        covered. Responses carry the PSN, not the      within 10 cycles of its covering flush)
                                                               tag, so both fit the context word.
S3    high      An asynchronous reset assertion reached the    Each reset passes a three-stage synchronizer   bench ``test=resets`` (core reset alone at
                data inputs of synchronously reset registers   without asynchronous clear, so assertion is    random phases in mid-traffic); sign-off
                untimed, and neighbours could see a false      also clocked; the minimum reset length counts  crossing check of the reset synchronizers
                transfer.                                      its delay.
S4    high      After a register-port reset, the acknowledge   The core side records a fall of the request    bench ``test=resets`` (register-port reset
                of an old access blocked behind back-pressure  during an access, finishes it without          while an open is carried out
                completed a new access that never ran.         acknowledging it, then serves the next one.    at a 6 ns core clock, then a new access)
====  ========  =============================================  =============================================  ==============================================

4 Protocol models
=================

The two protocol models found three faults in the specification, listed
below. Their traces are in the CASEMENT-SRE protocol models document.

====  ========  =============================================  =============================================  ==============================================
Id    Severity  Failing case                                   Fix                                            Covered by
====  ========  =============================================  =============================================  ==============================================
P1    medium    A repeated request, covered on arrival, is     Increasing order and single release are        ``sre_protocol.m``; reference model case;
                answered again below an earlier response,      promised for pending entries only; a covered   bench runs accept a covered request's own
                against the promised increasing order.         request gets its own response.                 response out of order
L1    low       At the lower edge of the window the class      The interface specification states the         ``sre_pipeline.m``; bench counts ``LATE`` in
                lacks the advance of the update just ahead.    outcome at both edges.                         a range for such events
L2    medium    A request left more than a window behind by    S2 takes a request behind the forwarded        ``sre_pipeline.m``
                the advance ahead would be held pending with   commit PSN as covered.
                an offset that overflows.
====  ========  =============================================  =============================================  ==============================================

5 Mutation analysis
===================

The sign-off mutation check leaves one mutant alive, listed below. No
testbench run can catch it, because a proof shows that it changes nothing
at the bank's ports.

====  ========  =============================================  =============================================  ==============================================
Id    Severity  Failing case                                   Fix                                            Covered by
====  ========  =============================================  =============================================  ==============================================
M1    low       Bit 1 of the release-queue count of bank 1     No RTL change. The inverted bit adds 2 to the  proof ``release_count.sby`` (task ``hidden``
                inverted survives every bench run.             count on every other cycle after reset. The    against the original bank at its ports and at
                                                               count is read only on flushed turns, when it   the pins of its memories and clock gates;
                                                               is right, so the mutant equals the bank. A     tasks ``relation`` and ``port`` must fail);
                                                               bank that ignores the count overflows its      bench ``test=stress`` for a bank that ignores
                                                               release queue.                                 the count
====  ========  =============================================  =============================================  ==============================================

6 Review of the map parts
=========================

The copies of the commit PSN and of the spare entry's valid bit (design
specification, section 4.6) change the architecture, so they were reviewed
by an engineer who had no part in them, with the requirements, the
specification and the change. The review covered the wider form of trial A
of run 019, which also copied the update PSN, the bypass select and the
command PSN. It proved that bank equal to the committed one at its ports
and at the pins of its memories and clock gates, from a zero start with
reset, scan mode and every input free, and proved that every copy equals
its register once reset has been seen, from any start. Both proofs failed
on a copy loaded from the wrong bits or under the wrong enable, and the
first one proved the delivered bank equal to the committed one as well.
The findings and their coverage are listed below.

====  ========  =============================================  =============================================  ==============================================
Id    Severity  Failing case                                   Fix                                            Covered by
====  ========  =============================================  =============================================  ==============================================
C1    high      Case tried and not found: a copy that differs  The copies load from the same source, in the   bench, every run (the copy assertions and the
                from its register while in use, for example    same cycle and under the same reset as their   SACK checks both fail); fault
                one loaded a cycle late, from other bits or    registers; assertions check each copy in       ``c1_stale_commit_copy``
                without its reset.                             every cycle after reset.
C2    high      The copy assertions of trial A compared with   Case equality in the copy assertions. The      ``make xprop-rtl`` and the four-state bench
                ``==``, so in four-state runs they fired on    delivered copies' sources are never unknown    runs; no fault, since ``==`` in the delivered
                PSN registers still unknown from an empty      after reset.                                   assertions fails no run
                queue head (xprop and all 12 four-state bench
                runs failed).
C3    medium    Trial A's check block named registers ahead    The delivered block stands after every name    elaboration with slang (run 019)
                of their declarations, which slang refuses,    that it uses.
                so no formal tool could read the assertions.
C4    low       Four fault patches applied only at offsets of  Hunk headers regenerated for the new lines.    sign-off fault check
                up to 61 lines.
C5    low       The package comment and the specification      Both name only the copies that were kept and   design specification, section 4.6
                claimed that no register drove a whole word,   the fan-outs that remain.
                while the duplicate read, the bypass and the
                command select still did.
====  ========  =============================================  =============================================  ==============================================

7 Review of the CTRL change
===========================

The ``CTRL`` register, the ``SACK_SUPPRESSED`` counter and the suppression
in each bank (interface specification, section 4.4, and design
specification, section 4.8) were reviewed apart from their making, with
the requirements, the specifications and the change. The review began with the changes of mode. A write of ``CTRL`` was placed
under random traffic at several ``sack_ready`` rates, 40 writes in a run,
with ``clk_cfg`` also run faster than ``clk_core`` to bring the
acknowledge as early as it can come. A suppressed placement was stepped
one cycle at a time past a clearing write to ``SACK_SUPPRESSED``. Every
placement was checked for a duplicate and a late flag together, and
suppression ran with the SACK port held not ready at 5 to 10% of cycles.
The review also ran a core reset under traffic with ``CTRL`` set, a random
start state, the counter's wrap, 8 and 9 banks, and release 1.2 beside
release 1.3 with ``CTRL`` at 0. Nothing broke in the RTL. A bank's copy of
``CTRL`` lags the register by exactly one cycle, no placement accepted
after the acknowledge used the old value, exactly one cycle's suppressions
are lost to a clearing write, and the two flags were never 1 together.
The findings are in the specifications and are listed below.

====  ========  =============================================  =============================================  ==============================================
Id    Severity  Failing case                                   Fix                                            Covered by
====  ========  =============================================  =============================================  ==============================================
D1    medium    The draft said that with ``sack_ready`` held   The interface specification, section 4.4,      bench, ``+test=suppress_directed`` (16
                low placements stall exactly as in release     says that a placement issues only with room    suppressed placements pass a stalled port);
                1.2. With the queue empty, ``CTRL`` at 1 and   for one more SACK and that a suppressed        release comparison with ``CTRL`` at 0
                the port stalled, 16 duplicates passed, where  placement takes no entry, so suppressed
                release 1.2 stops after 2.                     placements pass while the queue has room.
D2    medium    A placement accepted in the cycle of the       Section 4.4 says that such a placement may be  bench scoreboard, which accepts either class
                flush completion that moves the commit past    judged as a duplicate or as late, so either    there
                its PSN is a duplicate, and one cycle later    bit may decide it.
                late, so the other ``CTRL`` bit decides it.
D3    medium    "An event in the cycle of the clearing write   Section 4.1 gives the rule as seen at the      bench, ``+test=suppress_directed`` (24
                is lost" does not say which suppression that   ports: after the acknowledge a suppression is  trials around a clearing write)
                is. It is the one decided three cycles before  counted, before it the suppression may be
                the write is performed, which no port shows.   cleared, lost or counted.
D4    medium    "A suppressed placement still writes its map"  The design specification, section 4.8, says    ``make suppress-proof``: a bank with
                cannot be seen at the ports: a duplicate       that no port shows the write. No fault is      suppression free equals one without it at
                writes the value its slot holds, and a late    planned for it.                                every memory pin, with ``sack_ready`` at 1 or
                placement writes nothing.                                                                     with equal room at stage R; it fails on a
                                                                                                              bank that drops the write
D5    low       Two new lines broke the column alignment of    Columns realigned.                             none
                the register constants and the read mux.
====  ========  =============================================  =============================================  ==============================================

As no finding lies in the RTL, the sign-off's fault check plants the
three likeliest wrong versions of the change instead, and the bench fails
on each: ``x1_count_sent_sacks`` (the count takes every SACK),
``x2_stale_ctrl_copy`` (a bank's copy of ``CTRL`` loads only with traffic)
and ``x3_swapped_ctrl_bits``.

8 Review of the SATURATE change
===============================

Bit 2 of ``CTRL``, the stop of each counter and the new ``ID`` (interface
specification, section 4.5, and design specification, section 4.9) were
reviewed apart from their making, with the requirements, the
specifications and the change. The review began with the counters at the
top. Each counter of the register block was loaded near 2^31 and 2^32 from
a unit bench and given the most events that it takes in one cycle, with
clearing writes and ``SATURATE`` writes stepped through the crossing
cycle. The crossing of the ``CTRL`` write was run at five ratios and phases
of the two clocks, 819 acknowledges in all, and a core reset was swept
over 24 cycles of a ``CTRL`` write. Small induction proofs of the counter
at N = 1, 4, 5 and 10 held the bound, the hold at the top and the equality
with release 2.0's counter while no stop occurs, and failed on a counter
without the stop and on one stopped before its increment register. The
scan chains of release 2.0 were traced, and the fan-out of each increment
register was read from its netlist. Nothing broke in the RTL. The findings
are listed below, each with what covers it.

====  ========  =============================================  =============================================  ==============================================
Id    Severity  Failing case                                   Fix                                            Covered by
====  ========  =============================================  =============================================  ==============================================
V1    high      The bench still expected release 2.0: its      The bench reads ``CTRL`` back as 7, 6 and 4,   bench, ``+test=basic`` and ``+test=suppress``;
                basic run read ``CTRL`` back as 7, 6 and 4     reads ``ID`` as 32'h5352_4502, and writes      faults ``x4_saturate_not_stored``,
                where it expected 3, 2 and 0, and no run       ``SATURATE`` both ways under traffic in the    ``x5_stop_without_top`` and
                wrote ``SATURATE``.                            random ``CTRL`` writes.                        ``x6_release_2_0_id``
V2    medium    ``rtl/`` holds release 2.1, and nothing        ``make`` lays out release 2.0 from ``rtl/``    at commit ``598b994``, on the metal layout,
                rebuilt release 2.0's database or made the     and ``rtl/release_2_0.patch``, and the metal   now outside the build: ``[frozen]`` of the
                change on it.                                  stage makes the change on its final database.  sign-off configuration, ``make metal-compare``
                                                                                                              and ``metal-compare-bad``
V3    medium    Every increment gains one or two small spare   Measured on the layout: the stop of each       extracted setup at SS of the metal layout,
                gates on paths with 59 to 84 ps to spare, and  slow counter takes bit 31 and ``SATURATE``     ``metal/patch_setup_paths.rpt``, at commit
                ``SATURATE`` reaches every counter.            in one gate, and ``SATURATE`` is held in its   ``598b994`` and now outside the build
                                                               register and eight copies beside its loads.
V4    low       Three increments share a buffer between the    Only the adder's gates move to the stopped     ``make scan-flush`` and ``scan-flush-bad`` on
                adder and the next flop's scan input. A gate   increment; the buffer keeps its scan link.     the metal layout at commit ``598b994``, now
                at the buffer would put the stop into the                                                     outside the build
                chain.
V5    low       ``DROP_WINDOW`` at 32'hFFFF_FFFB taking 10     The interface specification, section 4.5, and  ``make saturate-top``, case of ``SATURATE``
                events a cycle wraps to 5 on the edge that     the integration notes say that software sets   set near 2^32 with events in flight
                sets ``SATURATE``, and then counts on.         ``SATURATE`` after a core reset or with the
                                                               clearing of the counters.
V6    low       The integration notes gave 2^31 - 1 + N as     Sentences corrected in the integration notes,  none
                the largest value of a stopped counter, and    the interface specification, section 4.4, and
                the design specification counted too few       the design specification, section 4.9.
                gates for the metal patch.
V7    low       A core reset two cycles after the request of   The interface specification, section 4.5,      bench, ``+test=suppress`` (``CTRL`` at 7 and a
                a ``CTRL`` write reaches the core              refers a write in flight at a core reset to    core reset, then ``CTRL`` and every counter
                acknowledges the write but leaves ``CTRL`` at  section 7.1, which holds for every register.   read 0)
                0; earlier it is carried out after the sweep.
V8    none      A counter at 2^31 - 1 taking N events in one   none                                           ``make counter-stop-proof``;
                cycle stops at 2^31 - 1 + N and holds.                                                        ``make saturate-top``
V9    none      Events in flight when bit 31 rises, and a      none                                           ``make counter-stop-proof``;
                clearing write against a stopping counter.                                                    ``make saturate-top``
V10   none      ``SATURATE`` toggled while a counter is        none                                           ``make saturate-top``
                stopped, and set above 2^31.
V11   none      The ``CTRL`` write through the crossing: in    none                                           bench, ``+test=suppress``; ``make
                every acknowledge ``SATURATE`` already held                                                   saturate-top``, top-level bench
                the new value.
V12   none      With ``SATURATE`` at 0 the counter is          none                                           the counter in ``make counter-stop-proof``;
                release 2.0's; ``ID``, ``PARAMS`` and                                                         ``make release-2-0-proof`` and the release
                ``CTRL`` read back as specified.                                                              comparison at commit ``598b994``, now outside
                                                                                                              the build
V13   none      The patch's size: about 40 to 65 gates, 64     none                                           the metal stage's budget in
                spare gates that serve as a NOR2 within 12 um                                                 ``metal/patch.txt`` and the equivalence
                of the top bits.                                                                              checks of the metal layout, at commit
                                                                                                              ``598b994`` and now outside the build
====  ========  =============================================  =============================================  ==============================================

As no finding lies in the RTL, the sign-off's fault check plants the
likeliest wrong versions of the change, and the bench fails on each:
``x4_saturate_not_stored`` (a ``CTRL`` write keeps bits 1 and 0 only),
``x5_stop_without_top`` (a counter stops as soon as ``SATURATE`` is set)
and ``x6_release_2_0_id``. A counter whose stop is wrong only at the top,
such as one that stops at 2^31 - 1 or one whose clear loses to the stop,
passes the sign-off bench, whose runs count far below 2^30. Five such
mutants of the stop are killed by the near-the-top bench instead: the
counter without the stop (``make saturate-top-bad``) and the four of
``make saturate-mutants``, which stop on bit 30, stop at the top whatever
``SATURATE`` holds, let a stopped counter ignore a clearing write, and
stop ahead of the increment register. The sign-off command's own draw of
mutants took none in the new logic.

9 Faults of release 2.1
=======================

Three faults were found in release 2.1 after its review, each by a
concrete case worked through the RTL or the flow. They are listed below
with their fix and what covers them.

====  ========  =============================================  =============================================  ==============================================
Id    Severity  Failing case                                   Fix                                            Covered by
====  ========  =============================================  =============================================  ==============================================
F1    high      With ``P+265`` placed beyond the window, the   The flushed pipeline takes the commit PSN of   bench, ``+test=window`` (every event kind, 0
                flush of ``P`` advances the commit to          the update two cycles ahead from its S2 stage  to 4 cycles after the advance, both parities);
                ``P+10``. A flush or request of ``P+265`` one  for the class in M (interface specification,   fault ``f1_stale_window_class``
                or two cycles later is classed against ``P``   section 5.1)
                and dropped, so ``P+265`` is never marked and
                no later request is answered.
F2    medium    With the response and SACK ports held, events  ``ARR_FORWARDED``, ``ARR_IGNORED`` and         bench, ``+test=basic``; fault
                wait in a port's input stage, and three        ``BAD_ID`` count at the port transfer          ``f2_count_at_head``
                counters read one or two less than the port
                accepted.
F3    medium    The route stage legalized after its repairs    The incremental global route is open across    run 031, section 3
                and opened the incremental global route only   the repairs and the legalization
                afterwards, so a moved cell's nets would keep
                routes to its old pins.
====  ========  =============================================  =============================================  ==============================================
