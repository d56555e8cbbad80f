.. ============================================================================
.. interface.rst : ports, words, registers and ordering of casement_sre
.. ============================================================================

==========================================
CASEMENT-SRE interface specification
==========================================

1 Overview
==========

``casement_sre`` tracks, for every open message of one NIC port, which
packets of a 256-packet window have been placed in host memory and which
have been flushed to persistence. It reports the placed map to the transmit
scheduler as SACKs, and it releases FLUSH and ATOMIC_WRITE responses once
every earlier packet of the message is persistent. This document gives all
that is seen at the ports and registers, fully enough to verify the block
from. Numbers that the testbench needs are given here once.

The block has ``NUM_BANKS`` banks (5 in the delivered build, 5 to 9 allowed)
of 64 messages each. A message is named by a 10-bit identifier
``msg_id = {bank[3:0], slot[5:0]}``. An identifier whose bank field is
``NUM_BANKS`` or more is rejected and counted.

A PSN is a 24-bit packet sequence number. Arithmetic on PSNs is modulo
2^24 throughout.

2 Ports
=======

The ports are listed in the table below. Every input is captured by a
register, except ``sack_ready`` and ``rsp_ready``, which drive the load
enables of their output registers. Every output is driven from a register. All data ports are
timed on ``clk_core`` except the register port, which is on ``clk_cfg``.

==================  =====  =====  =========  =====================================
Port                Dir    Width  Clock      Function
==================  =====  =====  =========  =====================================
clk_core            in     1                 core clock, 952 ps
clk_cfg             in     1                 register port clock, 5 ns
rst_core_n          in     1      async      core reset, active low
rst_cfg_n           in     1      async      register port reset, active low
arr_valid           in     1      clk_core   arrival valid
arr_ready           out    1      clk_core   arrival ready
arr_data            in     128    clk_core   arrival word (section 3.1)
plc_valid           in     1      clk_core   placement valid
plc_ready           out    1      clk_core   placement ready
plc_data            in     64     clk_core   placement word (section 3.2)
fls_valid           in     1      clk_core   flush completion valid
fls_ready           out    1      clk_core   flush completion ready
fls_data            in     64     clk_core   flush completion word (section 3.2)
sack_valid          out    1      clk_core   SACK valid
sack_ready          in     1      clk_core   SACK ready
sack_data           out    320    clk_core   SACK word (section 3.3)
rsp_valid           out    1      clk_core   response valid
rsp_ready           in     1      clk_core   response ready
rsp_data            out    64     clk_core   response word (section 3.4)
cfg_req             in     1      clk_cfg    register request
cfg_we              in     1      clk_cfg    write when 1
cfg_addr            in     16     clk_cfg    byte address
cfg_wdata           in     32     clk_cfg    write data
cfg_ack             out    1      clk_cfg    register acknowledge
cfg_rdata           out    32     clk_cfg    read data, valid while cfg_ack is 1
scan_en             in     1      shift      scan shift enable
scan_mode           in     1      static     test mode
scan_in             in     16     shift      scan chain inputs
scan_out            out    16     shift      scan chain outputs
==================  =====  =====  =========  =====================================

2.1 Streaming handshake
-----------------------

The five streaming interfaces use valid and ready. A word is transferred on
a rising edge of ``clk_core`` at which both are 1. ``valid`` must not depend
on ``ready``. A source that raises ``valid`` may hold or withdraw it, and
the engine never withdraws ``sack_valid`` or ``rsp_valid`` or changes their
data until the word is taken. A transfer is called accepted in the cycle
that ends with that edge, which is cycle 0 for the latency figures of
section 6.

2.2 Register port handshake
---------------------------

The register port uses a four-phase handshake on ``clk_cfg``.

1. The master drives ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``. They stay stable while ``cfg_req`` is 1.
2. The block raises ``cfg_ack`` once the access is done. ``cfg_rdata``
   holds the read data while ``cfg_ack`` is 1 for a read, and is 0 at
   every other time, writes included.
3. The master lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. The master raises no new request until it
   has seen ``cfg_ack`` low.

An access that is not a message command is acknowledged within 8
``clk_cfg`` cycles of the first ``clk_cfg`` edge that sees ``cfg_req`` at
1, outside a core reset and its sweep. A message command takes longer when
it waits for a bank (section 4.3).

3 Words
=======

Bits not listed are ignored on inputs and 0 on outputs.

3.1 Arrival word
----------------

The following table gives the fields of ``arr_data``. The engine uses only
the fields shown. The request tag is carried by the arrival word but is not
returned, because responses are cumulative and identified by PSN
(section 5.4).

=========  =====  =============================================
Bits       Name   Meaning
=========  =====  =============================================
9:0        msg    message identifier
33:10      psn    PSN of the packet
37:34      op     opcode
53:38      tag    request tag, not used by the engine
=========  =====  =============================================

The opcodes that the engine acts on are listed below. An arrival with any
other opcode is accepted, counted in ``ARR_IGNORED`` and otherwise has no
effect.

======  ==============  ================================================
op      Name            Action
======  ==============  ================================================
4'h8    FLUSH           marks its own PSN placed and flushed, without a
                        SACK, and requests a response
4'h9    ATOMIC_WRITE    requests a response; the PSN is placed and
                        flushed by the events for its data
======  ==============  ================================================

3.2 Placement and flush completion words
----------------------------------------

``plc_data`` and ``fls_data`` have the same layout.

=========  =====  =============================================
Bits       Name   Meaning
=========  =====  =============================================
9:0        msg    message identifier
33:10      psn    PSN of the packet
=========  =====  =============================================

3.3 SACK word
-------------

One SACK is sent for each accepted placement that is neither dropped
(section 5.2) nor suppressed (section 4.4). Its map, commit PSN and flags come from one snapshot of the
message, taken when the placement passes its bank.

=========  ===========  ======================================================
Bits       Name         Meaning
=========  ===========  ======================================================
255:0      map          placed map in slot order (below)
279:256    commit       commit PSN: first PSN whose flush has not completed
289:280    msg          message identifier
313:290    psn          PSN of the placement that produced this SACK
314        duplicate    the placement's slot was already placed
315        late         the placement lay behind the commit PSN and wrote nothing
319:316                 0
=========  ===========  ======================================================

Bit ``i`` of the map belongs to the PSN of the window whose low eight bits
are ``i``: with ``base = {commit[23:8], 8'h00}``, that is ``base + i`` for
``i >= commit[7:0]`` and ``base + 256 + i`` otherwise. The bit is 1 when
that PSN has been placed (by a placement, a flush completion or a FLUSH
request). The map reflects every update of the message that passed the
placed pipeline before this placement, and this placement itself. The
commit PSN reflects the flush completions that the scanner had committed
when the placement read the message context. It never runs ahead of the
flushes accepted at ``fls_data``, and with every queue empty it includes
every flush completion accepted 6 or more cycles before the placement.

3.4 Response word
-----------------

=========  ===========  ======================================================
Bits       Name         Meaning
=========  ===========  ======================================================
9:0        msg          message identifier
33:10      psn          PSN of the request that is answered
34         kind         0 FLUSH, 1 ATOMIC_WRITE
58:35      commit       commit PSN when the response was released
63:59                   0
=========  ===========  ======================================================

A response at PSN ``p`` of a message answers every request of that message
at or before ``p`` that has not been answered yet (section 5.4).

4 Registers
===========

Registers are 32 bits wide at byte addresses that are multiples of 4;
``cfg_addr[1:0]`` are ignored. A read of an unmapped address returns 0 and
a write to one is ignored. Every access is acknowledged. Bits that the
table does not list read as 0 and are ignored on write.

==========  ===============  =====  ===========================================
Address     Name             Type   Content
==========  ===============  =====  ===========================================
16'h0000    ID               RO     32'h5352_4502
16'h0004    PARAMS           RO     [3:0] NUM_BANKS, [15:8] messages per bank (64)
16'h0008    CTRL             RW     [0] SUPPRESS_DUP, [1] SUPPRESS_LATE
                                    (section 4.4), [2] SATURATE (section 4.5)
16'h0010    CMD_PSN          RW     [23:0] opening PSN for the next open
16'h0014    CMD              RW     write: [9:0] msg, [16] 1 open, 0 close;
                                    read: [9:0] msg and [16] of the last
                                    command, [31] last command rejected
16'h0020    ARR_FORWARDED    RC     FLUSH and ATOMIC_WRITE arrivals accepted
16'h0024    ARR_IGNORED      RC     arrivals with any other opcode
16'h0028    BAD_ID           RC     events and commands with bank >= NUM_BANKS
16'h002C    PLC_ACCEPTED     RC     placements accepted at the port
16'h0030    FLS_ACCEPTED     RC     flush completions accepted at the port
16'h0034    DROP_WINDOW      RC     events beyond the window
16'h0038    DROP_CLOSED      RC     events for a closed message
16'h003C    LATE             RC     placements and flushes behind the commit PSN
16'h0040    SACK_SENT        RC     SACKs taken at the SACK port
16'h0044    RSP_SENT         RC     responses taken at the response port
16'h0048    SACK_SUPPRESSED  RC     placements whose SACK was suppressed
==========  ===============  =====  ===========================================

RC counters count up by one for each event, wrap at 2^32 unless
``SATURATE`` stops them (section 4.5), read their value, and are cleared
by any write. An event in the cycle of the clearing
write is lost. Each counter is cleared by a core reset. ``CTRL``,
``CMD_PSN`` and the last-command fields of ``CMD`` reset to 0 with a core
reset.

4.1 Counting rules
------------------

``BAD_ID`` counts a rejected event at the port that accepted it, and a
rejected command. ``DROP_WINDOW``, ``DROP_CLOSED`` and ``LATE`` count
placements, flush completions and FLUSH or ATOMIC_WRITE requests in their
bank. A request behind the commit PSN is answered at once and is not
counted in ``LATE``. An event for a closed message counts in
``DROP_CLOSED`` only. Each event counts once; the mark of a FLUSH request
is not counted apart.

``SACK_SUPPRESSED`` counts each placement whose SACK was suppressed
(section 4.4). A suppressed late placement still counts in ``LATE``, and
every suppressed placement counts in ``PLC_ACCEPTED``. ``SACK_SENT``
counts the SACKs taken at the SACK port, so suppressed ones are not in it.

Counters lag their events by up to three cycles. ``SACK_SUPPRESSED`` lags
the suppression, which is decided when the placement passes its bank, by
up to four cycles. The suppression lost to a clearing write is the one
decided three cycles before the register block performs the write, which
the ports do not show. Seen at the ports, the suppression of a placement
accepted after the acknowledge of a clearing write is counted after the
clear. That of a placement accepted before it may be cleared with the
count, lost, or counted after the clear.

4.2 Message commands
--------------------

A write to ``CMD`` with bit 16 set opens the message ``msg`` at the PSN in
``CMD_PSN``. The message's commit PSN becomes that PSN, its window starts
there, nothing is placed or flushed and no response is pending. An open of
a message that is already open starts it afresh. A write with bit 16 clear
closes the message, and a pending response is dropped without a response.
A command whose bank field is ``NUM_BANKS`` or more is rejected, counted
in ``BAD_ID`` and acknowledged at once.

4.3 Commands against traffic
----------------------------

The write to ``CMD`` is acknowledged when the command has taken effect in
its bank. From the command's arrival until its context write, the bank
issues no event from its queues. Updates already in the pipelines finish
first, and flush marks keep running. An open passes the placed pipeline
and then the flushed pipeline, and needs no SACK or response space, so
neither ``sack_ready`` nor ``rsp_ready`` held low delays the acknowledge.

Events of the message accepted before the acknowledge may be treated as
for the message before or after the command. Events accepted after the
acknowledge see the command's result. The testbench sends no event for a
message between the write of its command and the acknowledge.

4.4 SACK suppression
--------------------

``CTRL`` lets software drop the SACKs that tell the transmit scheduler
nothing new. Its bits are given in the following table.

=====  =============  ========================================================
Bit    Name           Effect when 1
=====  =============  ========================================================
0      SUPPRESS_DUP   no SACK for a placement whose slot was already placed
                      (duplicate = 1)
1      SUPPRESS_LATE  no SACK for a placement behind the commit PSN
                      (late = 1)
2      SATURATE       counters stop once their bit 31 is set (section 4.5)
31:3                  read as 0, ignored on write
=====  =============  ========================================================

Bits 0 and 1 reset to 0, so the block behaves as release 1.2 until software
sets them. A duplicate lies in the window and a late placement behind it,
so the two flags are never both 1. A placement is suppressed when one of
its flags is 1 and the matching bit is set. Placements that are dropped
(section 5.2) are not suppressed and not counted in ``SACK_SUPPRESSED``.

A suppressed placement is handled as before in every other respect. It
writes the map and is counted as in release 1.2, and only its SACK is
dropped. The next SACK of the message carries every update before it
(section 3.3).

A placement issues in its bank only when the bank's SACK queue has room
for one more SACK, whether or not it will be suppressed, because its flags
are known only after it has issued. A suppressed placement takes no queue
entry. With ``sack_ready`` held low, suppressed placements therefore keep
passing while the queue has room, and the first placement that is sent
fills it. Throughput and latency (section 6) do not change.

A placement accepted in the cycle of the flush completion that moves the
commit PSN past its PSN may be classed as a duplicate or as late, since
the order between them is free (section 5.5). Either bit of ``CTRL`` may
then decide whether its SACK is suppressed.

A ``CTRL`` write acts in every bank from the second core cycle after the
register block performs it, which is before ``cfg_ack`` rises. A placement
is judged with the value in effect when it passes its bank. The value that
a placement uses when ``CTRL`` is written under traffic is given below.

==============================================  ===========================
Placement                                       CTRL value used
==============================================  ===========================
accepted at ``plc_data`` after ``cfg_ack`` of   new value
the write rose
accepted before that acknowledge, including     old or new value
placements still queued (behind ``sack_ready``
held low, for example)
any later placement of the same bank, once one  new value
placement of the bank has used the new value
==============================================  ===========================

Placements of one bank are judged in their acceptance order. The
acknowledge of a ``CTRL`` write is not delayed by traffic, and the write
completes as any access that is not a message command.

4.5 Counters that stop at the top
---------------------------------

Host software reads the counters seldom, and a counter that has wrapped
reads as a small count. Bit 2 of ``CTRL``, ``SATURATE``, therefore stops
every RC counter once its bit 31 is set. ``SATURATE`` resets to 0, and
while it is 0 the counters wrap at 2^32 as in release 2.0.

While ``SATURATE`` and bit 31 of a counter are both 1, the counter's value
changes only by a clearing write or a core reset, and events that reach
the counter are not counted. The stop acts on events already on their way
to the counter as well. A counter takes at most N events in one cycle, so
one whose bit 31 sets while ``SATURATE`` is 1 stops at no more than
2^31 - 1 + N. The following table gives N and that bound.

=====================  ===================  =====================
Counter                N                    Largest stopped value
=====================  ===================  =====================
``ARR_FORWARDED``      1                    32'h8000_0000
``ARR_IGNORED``        1                    32'h8000_0000
``BAD_ID``             4                    32'h8000_0003
``PLC_ACCEPTED``       1                    32'h8000_0000
``FLS_ACCEPTED``       1                    32'h8000_0000
``DROP_WINDOW``        2 x ``NUM_BANKS``    32'h8000_0009
``DROP_CLOSED``        2 x ``NUM_BANKS``    32'h8000_0009
``LATE``               2 x ``NUM_BANKS``    32'h8000_0009
``SACK_SENT``          1                    32'h8000_0000
``RSP_SENT``           1                    32'h8000_0000
``SACK_SUPPRESSED``    ``NUM_BANKS``        32'h8000_0004
=====================  ===================  =====================

The bounds are those of the delivered build with 5 banks. A counter that
is already past 2^31 when ``SATURATE`` is set keeps the value that it has
when the write takes effect, and while ``SATURATE`` stays 1 it never wraps
to a small count.

A write of ``SATURATE`` acts in every counter from the first core cycle
after the register block performs it, which is before ``cfg_ack`` rises.
Because counters lag their events (section 4.1), the value that an event
is judged with when ``SATURATE`` is written under traffic is given below.

==============================================  ===========================
Event                                           SATURATE value used
==============================================  ===========================
seen at the ports after ``cfg_ack`` of the      new value
write rose
seen before that acknowledge, including         old or new value
events still in the counter's pipeline
==============================================  ===========================

The cases below follow from these rules.

=============================================  ==============================
Case                                           Outcome
=============================================  ==============================
clearing write in the cycle in which bit 31    the counter reads 0 and counts
rises                                          on; the events of the write's
                                               cycle are lost, as for any
                                               clearing write
clearing write to a stopped counter            the counter reads 0 and counts
                                               on
``SATURATE`` cleared while a counter is        the counter counts on from its
stopped                                        value and wraps at 2^32
``SATURATE`` set while bit 31 is already set   the counter keeps the value
                                               that it has when the write
                                               takes effect
``SATURATE`` set just below 2^32 with events   events counted before the
in flight                                      write takes effect may still
                                               wrap the counter, which then
                                               counts on from its small value
core reset                                     ``SATURATE`` and every counter
                                               read 0; a ``CTRL`` write in
                                               flight is handled as section
                                               7.1 gives
=============================================  ==============================

A counter can therefore wrap in the few cycles before a write of
``SATURATE`` takes effect. Software that must never read a wrapped count
sets ``SATURATE`` after a core reset or together with clearing the
counters.

``SATURATE`` changes no other behaviour. Up to release 2.0, bit 2 of
``CTRL`` read as 0 and was ignored on write. Software that wrote it set, or
that writes ``CTRL`` whole to change bits 0 and 1, now also changes
``SATURATE``, so software must read, modify and write ``CTRL``.

5 Message behaviour
===================

5.1 Window and commit
---------------------

Each open message has a commit PSN ``c``, the first PSN whose flush has not
completed. Its window holds the 256 PSNs from ``c``. For an event at PSN
``p`` let ``d = (p - c) mod 2^24``.

==============================  ========================================
Condition                       Class
==============================  ========================================
d < 256                         in the window
d >= 2^24 - 256                 behind (late)
otherwise                       beyond the window, dropped and counted
==============================  ========================================

The commit PSN advances to the first PSN of the window whose flush has not
completed, each time a flush completion or a FLUSH request is merged. It
never moves back.

The class of an event is decided in its bank when the bank merges it. A
flush completion or a request is classed against the commit PSN that
every earlier update of its message in the bank leaves. A placement is
classed against the commit PSN that the bank holds when it takes the
placement, which can lack the advance of the update of its message just
ahead of it. With every queue empty, that is a placement accepted up to 2
cycles after a flush completion of its message. At the upper edge, a
placement of a PSN that the advance brings into the window is then
dropped as beyond the window (``DROP_WINDOW``, no SACK). A later flush
completion of that PSN still marks it placed (section 5.3). At the lower
edge, a placement that the advance has just left behind is handled as in
the window: its map write changes nothing, since its slot already holds
its own lap, and its SACK has late = 0. A placement that the advance has
left more than a window behind is handled as behind (``LATE``, SACK with
late = 1), where a sequential order would drop it as beyond the window.

5.2 Placements
--------------

===================  ======================================================
Class                Outcome
===================  ======================================================
closed message       dropped, ``DROP_CLOSED``, no SACK
beyond the window    dropped, ``DROP_WINDOW``, no SACK
behind               no change to the map, ``LATE``, SACK with late = 1
in the window        PSN marked placed, SACK (duplicate = 1 if it was)
===================  ======================================================

The SACK of a late or duplicate placement is not sent when ``CTRL``
suppresses it (section 4.4).

A placement behind the commit PSN writes nothing, because its slot may
already belong to the PSN 256 later. A flush completion marks its own PSN
placed as well as flushed (section 5.3), so the map is right in the next
lap even when the placement waited behind SACK back-pressure while the
flush went ahead.

5.3 Flush completions
---------------------

===================  ======================================================
Class                Outcome
===================  ======================================================
closed message       dropped, ``DROP_CLOSED``
beyond the window    dropped, ``DROP_WINDOW``
behind               no change, ``LATE``
in the window        PSN marked flushed and placed; the commit PSN advances
===================  ======================================================

The host flushes only placed packets, and presents a flush completion
only after the placement of that PSN has been accepted at ``plc_data``.
A repeated flush completion changes nothing.

5.4 Requests and responses
--------------------------

FLUSH and ATOMIC_WRITE requests arrive at ``arr_data``. A FLUSH request
first marks its own PSN as a flush completion would (section 5.3). Then a
request at PSN ``r`` is handled by its class.

===================  ======================================================
Class                Outcome
===================  ======================================================
closed message       dropped, ``DROP_CLOSED``, no response
beyond the window    dropped, ``DROP_WINDOW``, no response
covered (r < c)      released at once
in the window        held pending until the commit PSN passes ``r``
===================  ======================================================

Here ``c`` is the commit PSN after the request's own mark. A request is
covered when it is behind the commit PSN. Each message holds up to two
pending requests, the earliest ``E`` and the latest ``L`` by PSN. A new
pending request replaces ``L`` if it is later than ``L``, becomes ``E`` (and
the old ``E`` is answered with ``L``) if it is earlier than ``E``, and is
answered with ``L`` if it lies between them. When only ``E`` is held, a
later request becomes ``L`` and an earlier one becomes ``E`` with the old
``E`` as ``L``. A request at the PSN of a held entry is answered with that
entry, and the entry keeps its kind.

When the commit PSN advances, the latest covered of ``E``, ``L`` and a
covered new request is released as one response, and every covered entry
is cleared. An uncovered ``L`` then becomes ``E``. Responses released from
pending entries therefore leave in increasing PSN order, and no pending
PSN is answered twice. A request is answered by the first response of its
message at or after its PSN.

A request that is already covered when it arrives is answered at once with
its own PSN and kind. Such a response can carry a lower PSN than an earlier
response of the message (a repeated request, for example), because the
context keeps no record of the PSNs already answered. The earliest pending request is released within 10 cycles of the
acceptance of the flush completion that covers it (section 6).

5.5 Ordering between interfaces
-------------------------------

The table below states the outcome where requests can meet on one message
or resource.

+------------------------------------------+--------------------------------------------------+
| Case                                     | Outcome                                          |
+==========================================+==================================================+
| placement accepted in the same cycle as  | both take effect; order between them is free     |
| a flush completion of its message, or up | (section 5.1)                                    |
| to 2 cycles after it                     |                                                  |
+------------------------------------------+--------------------------------------------------+
| flush completion and FLUSH or            | both take effect; order between them is free,    |
| ATOMIC_WRITE request of one message      | but for the row below; the one that the bank     |
|                                          | takes second sees the commit PSN and pending     |
|                                          | state that the first leaves                      |
+------------------------------------------+--------------------------------------------------+
| FLUSH or ATOMIC_WRITE request accepted 2 | the request sees the commit PSN and pending      |
| or more cycles after a flush completion  | state that the flush leaves                      |
| of its message, where, when the flush    |                                                  |
| completion is accepted, every queue of   |                                                  |
| the block is empty (no event, SACK or    |                                                  |
| response waiting) and no write of        |                                                  |
| ``CMD`` to its bank is in progress       |                                                  |
| (``cfg_req`` raised, ``cfg_ack`` not yet |                                                  |
| raised)                                  |                                                  |
+------------------------------------------+--------------------------------------------------+
| two flushes of one message one or two    | the second sees the first's commit and pending   |
| cycles apart                             | state (no double response)                       |
+------------------------------------------+--------------------------------------------------+
| placement against flush completions and  | their marks go first, so the placement waits     |
| FLUSH requests of its bank               | while they take every turn; no bound             |
+------------------------------------------+--------------------------------------------------+
| events to different banks                | independent; no order between banks              |
+------------------------------------------+--------------------------------------------------+
| SACKs of one message                     | leave in placement acceptance order              |
+------------------------------------------+--------------------------------------------------+
| SACKs of different banks                 | order is free, but fair (below)                  |
+------------------------------------------+--------------------------------------------------+
| responses of one message                 | in the order that the bank releases them:        |
|                                          | increasing PSN, but for covered requests         |
|                                          | (section 5.4)                                    |
+------------------------------------------+--------------------------------------------------+
| responses of different banks             | order is free                                    |
+------------------------------------------+--------------------------------------------------+
| command against events of its message    | section 4.3                                      |
+------------------------------------------+--------------------------------------------------+
| register access against traffic          | counters may miss an event in the cycle of a     |
|                                          | clearing write                                   |
+------------------------------------------+--------------------------------------------------+
| CTRL write against placements            | section 4.4                                      |
+------------------------------------------+--------------------------------------------------+
| SATURATE write against counted events    | section 4.5                                      |
+------------------------------------------+--------------------------------------------------+

When a bank has waited for room for its responses, or for a command, it
takes its waiting flush completions and requests in turn rather than in
acceptance order, so a request accepted after a flush completion of its
message can be taken first. That request is classed against the commit
PSN from before the flush and handled as section 5.4 gives, so a request
that the flush would have covered is held pending instead of answered at
once.

The SACK collector takes the two banks of a tile row in turn when both
have a SACK waiting, and takes the rows in turn at the east merge. The
release unit takes the banks in turn. A bank with a SACK or response
waiting is therefore served within ``2 x rows + 2`` and ``NUM_BANKS + 2`` words of
its interface respectively, however busy the other banks are.

6 Throughput and latency
========================

Each bank retires one update of each bitmap every two cycles. With
placements and flush completions spread evenly over the banks, the engine
accepts one placement and one flush completion in every cycle and sends
one SACK in every cycle while ``sack_ready`` is 1.

Latency is counted in ``clk_core`` cycles from the acceptance edge to the
edge at which the output word is first presented (``valid`` rises with the
word), with every queue empty and every ready high.

====================================  =======  =========================
Path                                  Budget   Design value
====================================  =======  =========================
placement to its SACK                 8        6 or 7 (parity wait)
flush completion to the response      10       8 or 9 (parity wait)
====================================  =======  =========================

7 Resets
========

Both resets are asserted and released asynchronously at the ports and
pass a three-stage synchronizer with no asynchronous clear, so both edges
act three clocks of their domain after the port changes. Every register
is reset synchronously.

7.1 Core reset
--------------

A core reset closes every message and clears the core pipelines,
queues, counters and output valids. ``arr_ready``, ``plc_ready``,
``fls_ready``, ``sack_valid`` and ``rsp_valid`` are 0 from the fourth
``clk_core`` edge after ``rst_core_n`` falls until the reset ends. After
the release each bank writes its 64 message contexts closed, one a cycle.
The three ready outputs stay 0 until all banks have finished, which is at
most 72 ``clk_core`` cycles after ``rst_core_n`` rises.

The register port keeps running. The core side of the crossing keeps its
acknowledge and read data through a core reset until the request falls.
A request that it sees during the reset or the sweep waits until the sweep
ends and is then carried out. An access in flight when the core reset
begins (request seen, not yet acknowledged) is carried out after the
sweep, so its command acts on the swept state.

7.2 Register port reset
-----------------------

A register port reset clears the ``clk_cfg`` side of the crossing:
``cfg_ack`` and ``cfg_rdata`` are 0 from the fourth ``clk_cfg`` edge after
``rst_cfg_n`` falls until the reset ends, and a request is not accepted
in that time. No message state, counter or register changes. An access
that the core side is carrying out is finished there but not
acknowledged, and the first request after the reset is carried out on its
own, never answered with the old access's result. A request that is high
when the reset ends is carried out as a new access.

7.3 Minimum lengths
-------------------

==============  ======================  ==========================================
Reset           Minimum low time        Reason
==============  ======================  ==========================================
rst_core_n      8 clk_core cycles       3 synchronizer stages, then every
                                        pipeline stage cleared with margin
rst_cfg_n       4 clk_cfg cycles        3 synchronizer stages, and the request
                                        low long enough (over 2 core cycles)
                                        for the core side to see it fall
==============  ======================  ==========================================

Both clocks run during a reset. The resets may be asserted together or
alone, at any time, including in any cycle of a register access.

8 Test mode
===========

With ``scan_mode`` at 1 the synchronized resets follow their ports
directly and every clock gate is open. With ``scan_en`` at 1 the scan
flops shift from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 hold the
``clk_core`` registers and chain 15 the ``clk_cfg`` registers. In the RTL
``scan_out`` is 0; the chains are stitched after placement. In functional
use ``scan_en`` and ``scan_mode`` are tied to 0.
