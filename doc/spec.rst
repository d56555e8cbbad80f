.. ============================================================================
.. spec.rst : CASEMENT-SRE design specification
.. ============================================================================

======================================
CASEMENT-SRE design specification
======================================

1 Design
========

CASEMENT-SRE is the selective retransmission engine of one 400G NIC port.
Packets sprayed over fabric paths arrive out of order. For every open
message the engine tracks which packets of a 256-packet window have been
placed in host memory and which have been flushed to persistence. It sends
the placed map to the transmit scheduler as SACKs and releases FLUSH and
ATOMIC_WRITE responses only once every earlier packet of the message is
persistent. What is seen at the ports and registers is specified in the
CASEMENT-SRE interface specification, which this document does not repeat.

The block is one flat level, ``casement_sre``, built on ASAP7 for
1.05 GHz. ``NUM_BANKS`` banks of 64 messages each hold the message state,
so the delivered build with 5 banks tracks 320 messages. Each bank keeps a
placed and a flushed bitmap word of 256 bits per message in two 64x256
single-port SRAMs and a 64-bit context word per message in a 64x64
register file.

The bank count was set by the first synthesis. The plan expected about
80,000 placed instances at 8 banks. Synthesis gave 110,600 cells at 8
banks and 84,234 at 6, about 13,200 a bank, so 8 banks would place about
142,000 instances. Five banks come nearest the planned size (about 71,000
synthesized and 92,000 placed with taps), and their arrangement of three
tile rows with one tile position left to logic fits the 3:2 outline at
61% (CASEMENT-SRE floorplan and clocking specification). The engine then
holds 15 SRAMs.

2 Units
=======

The units, from west to east, are given in the following table.

======================  ===========  ===============================================
Unit                    Instances    Function
======================  ===========  ===============================================
sre_router              1            input skid buffers, message check, opcode
                                     filter, steering over per-row event buses
sre_bank                NUM_BANKS    event queues, placed and flushed pipelines,
                                     one-cycle bypass, context access, sweep,
                                     SACK suppression
sre_scanner             NUM_BANKS    lap decode, first-gap search from the commit
                                     slot, pending-response update
sre_sack_builder        NUM_BANKS    bank SACK word and its two-entry queue
sre_sack_collector      1            row merge in the east channel, east merge,
                                     output skid register
sre_release             1            round-robin over the banks' release queues,
                                     response queue and output skid register
sre_regs                1            registers (CTRL included), counters
                                     (SACK_SUPPRESSED included), message commands
sre_cfg_cdc             1            four-phase crossing between clk_cfg and clk_core
sre_sram_64x256         2 per bank   wrapper of fakeram7_64x256
sre_rf_64x64            1 per bank   wrapper of fakeregfile_64x64
sre_clock_gate                       wrapper of the kit's integrated clock gate
sre_sync                             three-stage synchronizer
======================  ===========  ===============================================

``sre_scanner`` and ``sre_sack_builder`` are instantiated inside
``sre_bank``.

3 Message state
===============

3.1 Lap encoding
----------------

Slot ``i`` of both bitmaps belongs to the PSN of the window whose low eight
bits are ``i``. A slot is written with bit 8 of its PSN, so it reads as set
only while it holds the current lap's value. Advancing the commit PSN
needs no write to the bitmaps. With ``base = {commit[23:8], 8'h00}`` the
expected value of slot ``i`` is

``expect[i] = base[8] ^ (i < commit[7:0])``

and the slot reads as set when the stored bit equals ``expect[i]``. This
holds only while every slot of the window starts empty. An open therefore
writes both words with the complement of each slot's expected value for
the opening PSN.

3.2 Context word
----------------

The following table gives the context word of one message.

=========  ============  ====================================================
Bits       Name          Meaning
=========  ============  ====================================================
15:0       base_hi       bits 23:8 of the base PSN
23:16      commit_slot   bits 7:0 of the commit PSN
24         open          message open
25         e_valid       earliest pending request held
26         e_kind        0 FLUSH, 1 ATOMIC_WRITE
35:27      e_offset      PSN of E minus the base PSN (0 to 511)
36         l_valid       latest pending request held
37         l_kind        0 FLUSH, 1 ATOMIC_WRITE
46:38      l_offset      PSN of L minus the base PSN
63:47                    written 0
=========  ============  ====================================================

A pending request lies in the window, so its offset from the base PSN lies
in ``[commit_slot, commit_slot + 256)`` and fits 9 bits. When the commit
slot wraps, the base PSN advances by 256 and both offsets drop by 256.
Holding two pending requests costs 22 bits, against 27 for one with its
request tag, which is why responses carry the PSN and no tag.

4 Bank pipelines
================

4.1 Issue and parity
--------------------

Each bank has a free-running parity bit. The placed pipeline issues a read
(stage R) on even cycles and the flushed pipeline on odd cycles, so the
context's single read port serves both. Each SRAM is read on one parity
and written on the other, three cycles after its read.

The placed pipeline takes, in this order of priority, a mark from the
flushed pipeline, the placed phase of an open, and a placement. A
placement issues only when the bank's SACK queue has room for it and for
every placement already in flight. The flushed pipeline takes a command
phase (open or close) before events, and alternates between the flush
completion queue and the request queue. It issues only when the mark
queue and the release queue have room for every update in flight.

4.2 Placed pipeline
-------------------

The cycles of one placement are listed below, counted from its acceptance
at the port.

=====  ===========================================================
Cycle  Action
=====  ===========================================================
0      port register
1      router steers to the bank's row bus, bank queue
2      R: placed SRAM and context read (on its parity, else cycle 3)
3      M: bypass, window class, merge, register the word
4      H: hold; SACK suppression; lap decode into the bank SACK register
5      W: write the word; row merge in the east channel
6      east merge into the SACK output register
=====  ===========================================================

In M the read word is replaced by the merged word of the update two cycles
ahead when both are for the same slot. The select is a register loaded in
R from a 6-bit compare of the two slots, so it drives the 256 muxes from a
flop. A placement in the window sets its slot to bit 8 of its PSN. A
placement behind the commit PSN writes nothing and still builds a SACK. A
mark writes its slot when the PSN is in the window or behind it by less
than 256. The placed phase of an open writes the empty pattern.

4.3 Flushed pipeline and scanner
--------------------------------

=====  ===========================================================
Cycle  Action
=====  ===========================================================
0      port register
1      router steers to the bank's row bus, bank queue
2      R: flushed SRAM and context read (on its parity, else cycle 3)
3      M: bypass, context forward, window class, merge; mark queued
4      S1: lap decode and first-gap search from the commit slot
5      S2: new commit PSN, context forward, pending compare; W writes the word
6      S3: pending update, context write, release request
7      release arbitration
8      response output register
=====  ===========================================================

A flush completion or FLUSH request in the window sets its flushed slot
and queues a mark for the placed pipeline, which sets the placed slot.
Marks are issued ahead of placements, so the mark of a PSN always reaches
the placed SRAM before any placement that could see the commit PSN pass
it. A placement 256 later can then never be overwritten by a late write.

The scanner decodes the merged word against the current lap and finds the
first clear slot at or after the commit slot, wrapping past slot 255
(``g`` slots on, 256 when every slot is set). The new commit PSN is
``commit + g``. In place of a rotator, a thermometer mask splits the word
at the commit slot and two find-first trees search the part from the
commit slot to slot 255 and the part below it. This gives the same result
for about a third of the cells of an eight-level rotator.

4.4 Context forwarding
----------------------

Only S3 writes the context. An update of the flushed pipeline reads the
context in R and uses it in M, S1, S2 and S3, while updates of the same
bank are spaced two cycles apart. Three forwards keep it current.

- In M, the word written in the cycle of its own read (the update four
  cycles ahead) replaces the copy read, when the slots match.
- In M, the new commit PSN of the update two cycles ahead, which that
  update holds in S2, replaces the copy for the window class, the merge,
  the mark and the search. The select is a register loaded in R from the
  slot compare with S1, so it drives the mux from a flop.
- In S2, the whole word written by the update two cycles ahead replaces
  the copy, so the pending-response update in S3 sees its result.

A mark reads the context in the placed R after the update two cycles
ahead of its flush has written it, so it is classed as its flush was. A
placement is classed against the context that it reads, which can lack
the advance of a flush of its message still in S1 to S3 (interface
specification, section 5.1).

4.5 Pending responses
---------------------

S3 applies the rules of the interface specification (section 5.4) to the
entries E and L and to the update's own request. It releases at most one
response per update, the latest covered one, and writes E and L back,
rebased when the base PSN advanced.

4.6 Map parts
-------------

The SACK builder decodes its 256-bit map in four parts of 64 bits. Two
registers that would otherwise drive every bit of the map have one copy per
part, and each part reads only its own copy:

- bits 8:0 of the commit PSN, loaded in M for H beside the full commit PSN,
  from which each slot's lap is decoded;
- the valid bit of the SACK queue's spare entry, which selects the spare or
  the new entry for the head's part of the map.

Each copy is loaded from the same source, in the same cycle and under the
same reset as the register that it copies, and equals it from then on.
Simulation assertions check this in every cycle after the reset. The full
registers still serve the SACK fields and the queue control. No latency,
lag or order changes.

The copies let the placer keep each part's decode beside its 64 head
bits. The slack correlation of run 017 and the path measurement of run 019
found the commit PSN's fan-out into the map to be the largest group of
paths whose wires the global-route estimate priced worst. The other wide
fan-outs of a bank (the update PSN's slot decode, the bypass and command
selects, the empty pattern) keep one register each, since copies of them
moved their long wires to the copies' inputs in the same run.

4.7 Commands and sweep
----------------------

An open passes the placed pipeline and then the flushed pipeline, which
writes the empty flushed word and the context (open, commit = opening
PSN, nothing pending). A close passes the flushed pipeline alone and
writes the context closed. Each is acknowledged to the register block
after its context write. After a core reset each bank writes its 64
contexts closed, one per cycle, and reports ready when done.

4.8 SACK suppression
--------------------

Suppression is decided in stage H of the placed pipeline. Each bank holds
its own register copy of the two ``CTRL`` bits, loaded from the register
block in every cycle, so a write acts in every bank from the second cycle
after the register block performs it. In H the placement's push into the
SACK builder is dropped when its duplicate flag and the copy of
``SUPPRESS_DUP``, or its late flag and the copy of ``SUPPRESS_LATE``, are
both 1. The flags are registered in M with the rest of H, so the decision
is one gate in front of the push.

The map write in W does not change. A suppressed placement in the window
writes its slot as before, and a late one writes nothing. Note that no
port shows this write, because a duplicate writes the value that its slot
already holds. A proof (``make suppress-proof``) therefore shows that a
bank whose ``CTRL`` bits are free drives every memory pin exactly as a bank
with both bits at 0, as long as both see the same room at stage R, which
holds whenever ``sack_ready`` stays high. With the SACK port stalled, a
suppressed placement leaves room that the other bank's queue holds, so
later placements may issue earlier, but they write the same words.

The room reservation does not change either. A placement issues in R only
when the SACK queue has room for it and for every placement in flight,
each counted as a SACK. Its flags are known only in M, after it has issued,
so R cannot tell a placement that will be suppressed from one that will
not. The room that a suppressed placement reserved is free again once it
has passed H.

For every suppressed placement the bank raises ``sack_suppressed`` for one
cycle, from a register loaded in H. The register block adds the banks'
pulses in the event counter of ``SACK_SUPPRESSED``, which registers its
inputs and their sum before the count, so the count lags stage H by up to
four cycles.

4.9 Statistics counters
-----------------------

Each counter of the register block registers its event pulses, adds them
in a balanced tree into an increment register, and adds the increment to
its 32-bit value. The carry into each upper byte is looked ahead from
byte compares, so the add is one 8-bit add and one 8-bit increment deep.
A clearing write or a core reset loads 0 and wins over the add.

``SATURATE`` (``CTRL`` bit 2) is held in the register block and goes to
every counter directly. A counter stops when ``SATURATE`` and its bit 31
are both 1. The stop forces the increment to 0 between the increment
register and the adder, so an event already registered when bit 31 rises
is dropped as well, and the value holds. The increment is at most N, so a
counter below 2^31 can pass the top by at most N - 1 before it stops
(CASEMENT-SRE interface specification, section 4.5).

The stop was chosen so that it can be made in metal on release 2.0's
routed database with its spare cells. It needs one or two gates on each
increment bit, the register of the new ``CTRL`` bit with its load and
reset gates, and a gate on each of the three read data bits that change.
The CASEMENT-SRE implementation flow, section 2.4, gives the patch.

5 Clocks and resets
===================

The clocks are given below.

=========  =========  =================  ==================================
Clock      Mode       Period             Relation
=========  =========  =================  ==================================
clk_core   func       952 ps (1.05 GHz)  master
clk_cfg    func       5.0 ns             asynchronous to clk_core
clk_core   shift      10 ns              scan shift
clk_cfg    shift      10 ns              scan shift
=========  =========  =================  ==================================

Each reset port passes a three-stage ``sre_sync`` in its own domain. The
synchronizer has no asynchronous clear, so the assertion is also aligned
to the clock and no register sees a reset edge inside its setup window.
The synchronized resets drive synchronous resets, because ASAP7 scan
flops have no reset pin. With ``scan_mode`` at 1 the synchronized reset
is taken from the port.

The register crossing passes a request level from ``clk_cfg`` to
``clk_core`` and an acknowledge level back, each through a two-stage
synchronizer, while address, write data and read data are held stable by
the handshake. The core side records a fall of the synchronized request
during an access, finishes that access without acknowledging it, and then
serves the next request.

6 Internal interfaces
=====================

6.1 Router to bank
------------------

Each bank has three event inputs, one for placements, one for flush
completions and one for requests. The router drives them over one
registered bus per tile row, with a valid for each bank of the row. Each
input has a queue of 4 entries in the bank, and the router keeps a credit
count of 4 for each, returned by a one-cycle credit pulse when the bank
takes an entry. Credits and queues are reset together.

==================  =====  =====================================================
Signal              Width  Meaning
==================  =====  =====================================================
plc_valid           1      placement for this bank
plc_slot, plc_psn   6, 24  message slot and PSN
plc_credit          1      bank took a placement from its queue
fls_valid           1      flush completion for this bank
fls_slot, fls_psn   6, 24
fls_credit          1
req_valid           1      FLUSH or ATOMIC_WRITE request for this bank
req_slot, req_psn   6, 24
req_kind            1      0 FLUSH, 1 ATOMIC_WRITE
req_credit          1
==================  =====  =====================================================

6.2 Register block to bank
--------------------------

==================  =====  =====================================================
Signal              Width  Meaning
==================  =====  =====================================================
cmd_valid           1      one-cycle command pulse; one outstanding per engine
cmd_open            1      1 open, 0 close
cmd_slot, cmd_psn   6, 24  message slot and opening PSN
cmd_done            1      pulse after the command's context write
ready               1      the bank has finished its sweep
plc_drop_window     1      placed pipeline counted an event beyond the window
plc_drop_closed     1      placed pipeline dropped an event for a closed message
plc_late            1      placement behind the commit PSN
fl_drop_window      1      flushed pipeline, beyond the window
fl_drop_closed      1      flushed pipeline, closed message
fl_late             1      flush completion behind the commit PSN
suppress_dup        1      CTRL bit 0, to the bank's own register copy
suppress_late       1      CTRL bit 1, to the bank's own register copy
sack_suppressed     1      placed pipeline suppressed a SACK
==================  =====  =====================================================

6.3 Bank to collector and release unit
--------------------------------------

``sack_valid``, ``sack_ready`` and ``sack_word[319:0]`` carry a complete
SACK word (the bank fills in its own bank number). ``rel_valid``,
``rel_ready`` and ``rel_word[63:0]`` carry a complete response word. Both
are valid and ready with ordinary semantics, registered on the bank side.
