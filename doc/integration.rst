.. ============================================================================
.. integration.rst : notes for integrating casement_sre at the chip level
.. ============================================================================

====================================
CASEMENT-SRE integration notes
====================================

1 Block
=======

``casement_sre`` is delivered as one hard block on ASAP7, 260.28 x
174.96 um, with its origin at the lower left corner of the die. It runs
from one supply (VDD and VSS, 0.7 V) and two clocks, ``clk_core``
(952 ps) and ``clk_cfg`` (5 ns), which are asynchronous to each other.
The ports, words, registers and reset behaviour are given in the
CASEMENT-SRE interface specification. The layout, supply and clocking are
given in the CASEMENT-SRE floorplan and clocking specification. This
document gives what the level above must provide and may rely on.

The delivered layout is release 2.1 (run 033), laid out from synthesis.
Its SRAM clock taps are chosen by arrival (section 3), and it carries
1,470 spare cells for a later change in metal only (section 8.4). Every
figure below was measured on this layout unless another run is named.
``make views`` writes the views of the current layout, and ``make
view-checks`` measures the figures of sections 3, 6, 7 and 8.2 again.

2 Views
=======

The views are made from the final database by ``make views``: the
abstract and the timing models in one router session for each corner,
and the constraints in a timing session at SS. The abstract and the
timing models are committed under ``views/``, each headed by a line that
names the command that makes it. The other views are large and stay in
the build folder. All are listed in the following table.

====================================  ===================================  ==========================================
File                                  Folder                               Use
====================================  ===================================  ==========================================
``casement_sre.gds``                  ``build/flow/casement_sre/final``    layout for the chip's GDS
``casement_sre.lef``                  ``views``                            abstract for placement and routing
``casement_sre_ss.lib``               ``views``                            timing model at SS, 0.63 V, 100 C
``casement_sre_tt.lib``               ``views``                            timing model at TT, 0.70 V, 25 C
``casement_sre_ff.lib``               ``views``                            timing model at FF, 0.77 V, 0 C
``casement_sre_func.sdc``             ``build/flow/casement_sre/views``    functional constraints, resolved
``casement_sre_shift.sdc``            ``build/flow/casement_sre/views``    scan-shift constraints, resolved
``casement_sre.v``                    ``build/flow/casement_sre/final``    gate netlist, for flat timing and
                                                                           equivalence
``casement_sre.spef``                 ``build/flow/casement_sre/final``    extracted parasitics, one set for every
                                                                           corner
====================================  ===================================  ==========================================

The kit's memories (``fakeram7_64x256`` and ``fakeregfile_64x64``) have no
layout. They are empty cells in the GDS, so the chip's GDS holds no
memory array, and the chip's DRC and LVS check none.

3 Clocks
========

Each clock enters on one pin of the south edge and drives its own tree of
LVT buffers. The insertion delay from the block's clock pin, with an ideal
edge at the pin and no derate, is given in the following table for the
delivered layout (run 033). The least figure is taken from the early
arrivals and the greatest from the late ones, as the timing models give
them. Skew is the greatest less the least. The registers include the 210
spare flops (section 8.4).

======  ========  ========================  =====  ==========  =============  =========
Corner  Clock     Sinks                     Count  Least (ps)  Greatest (ps)  Skew (ps)
======  ========  ========================  =====  ==========  =============  =========
SS      clk_core  registers                 15030  325.7       375.9          50.2
SS      clk_core  SRAM clock pins           10     244.2       287.9          43.7
SS      clk_core  register file clock pins  5      259.6       283.3          23.7
SS      clk_cfg   registers                 79     51.6        55.5           3.9
TT      clk_core  registers                 15030  245.0       279.0          34.0
TT      clk_core  SRAM clock pins           10     182.7       221.1          38.4
TT      clk_core  register file clock pins  5      194.6       214.3          19.7
TT      clk_cfg   registers                 79     38.8        41.9           3.1
FF      clk_core  registers                 15030  196.2       224.9          28.7
FF      clk_core  SRAM clock pins           10     147.5       182.4          34.9
FF      clk_core  register file clock pins  5      157.3       174.5          17.2
FF      clk_cfg   registers                 79     31.5        34.1           2.6
======  ========  ========================  =====  ==========  =============  =========

Each of the 15 memories is clocked ahead of its partner registers, those
that launch its inputs or capture its read data, by a lead of about 100 ps
at SS. Its clock buffer is tapped from the tree net whose arrival comes
nearest that lead, as the floorplan and clocking specification (section
7.2) explains. After extraction the leads at SS lie between 81.4 and
114.9 ps, within the window of 60 to 140 ps (``make check-sram-clocks``).
The memories' insertion therefore lies below that of the registers, but
not far below it. In release 1.3 the taps were chosen by depth, two SRAMs
hung on the root net, and the least SRAM insertion at SS was 132.7 ps
(run 024), against 244.2 ps in run 033. The timing models carry the
least and greatest insertion of all sinks of each clock as their clock
tree delays. The sign-off timer adds a 5% derate to late delays and takes
5% off early ones.

4 Resets
========

Both resets are asynchronous at the ports and pass three-stage
synchronizers, so each edge acts three clocks of its domain after the
port changes. Both clocks must run during a reset. The minimum low times
are given in the following table.

==============  ======================  ==========================================
Reset           Minimum low time        Reason
==============  ======================  ==========================================
rst_core_n      8 clk_core cycles       3 synchronizer stages, then every
                                        pipeline stage cleared with margin
rst_cfg_n       4 clk_cfg cycles        3 synchronizer stages, and the request
                                        low long enough for the core side to
                                        see it fall
==============  ======================  ==========================================

No order of release is needed, and either reset may be asserted alone.
After ``rst_core_n`` rises, each bank writes its 64 message contexts
closed, and ``arr_ready``, ``plc_ready`` and ``fls_ready`` rise once all
banks have finished, at most 72 ``clk_core`` cycles after the release.
A register access may start three ``clk_cfg`` cycles after ``rst_cfg_n``
rises. An access that reaches the core side during the sweep waits until
the sweep ends. The behaviour in detail is given in the interface
specification, section 7.

4.1 Registers
-------------

Software reaches the registers through the ``cfg_`` port at the byte
addresses in the following table, which holds for release 2.1. Release
2.0 reads ``ID`` as 32'h5352_4501 and lacks ``CTRL`` bit 2. Release 1.2
lacks ``CTRL`` and ``SACK_SUPPRESSED``, and reads 0 at both addresses.

==========  ===============  =====  ===========================================
Address     Name             Type   Content
==========  ===============  =====  ===========================================
16'h0000    ID               RO     32'h5352_4502
16'h0004    PARAMS           RO     [3:0] NUM_BANKS, [15:8] messages per bank
16'h0008    CTRL             RW     [0] SUPPRESS_DUP, [1] SUPPRESS_LATE,
                                    [2] SATURATE
16'h0010    CMD_PSN          RW     [23:0] opening PSN for the next open
16'h0014    CMD              RW     message open and close commands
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

``CTRL`` resets to 0, and the block then sends a SACK for every placement
that is not dropped, as release 1.2 does. A write of ``CTRL`` applies to
every placement accepted after its ``cfg_ack``, and a placement accepted
before it may be handled with either value (interface specification,
section 4.4).

``SATURATE`` (``CTRL`` bit 2) stops each counter once its bit 31 is set,
so that a counter read seldom does not show a wrapped count. A counter
that stops as its bit 31 rises reads at most 2^31 - 1 + N, where N is the
most events that it takes in one cycle (32'h8000_0009 for
``DROP_WINDOW``, ``DROP_CLOSED`` and ``LATE`` with 5 banks), and one that
is past 2^31 when ``SATURATE`` is set keeps its value. A counter near 2^32
can still wrap in the cycles before the write takes effect, so software
sets ``SATURATE`` after a core reset or together with clearing the
counters. A clearing write restarts a counter from 0 (interface
specification, section 4.5). Up to release 2.0 bit 2 was
ignored, so software that writes ``CTRL`` whole now also sets or clears
``SATURATE``. Software must read ``CTRL``, change the bits that it means
to change, and write the result back.

5 Timing budgets
================

The block was closed against the budgets below, counted from the mean
clock arrival at the block's registers. The level above must meet the rest
of each cycle.

==================================  ==========  ===========================================
Ports                               Budget      Meaning for the level above
==================================  ==========  ===========================================
``arr_*``, ``plc_*`` inputs         430 ps      data arrive at the pin by 430 ps after
                                                the clock edge
``arr_ready``, ``plc_ready``        430 ps      valid at the pin by 522 ps, leaving 430 ps
                                                to the neighbour
``fls_*`` inputs                    520 ps      the host interface lies across the die
``fls_ready``                       520 ps      valid at the pin by 432 ps
``sack_*``, ``rsp_*`` outputs       380 ps      valid at the pin by 572 ps
``sack_ready``, ``rsp_ready``       380 ps      arrive at the pin by 380 ps
``cfg_*`` (``clk_cfg``)             2.5 ns      half of the 5 ns period each way
``scan_*`` (shift mode)             5 ns        half of the 10 ns shift period
==================================  ==========  ===========================================

Every input is captured by a register, except ``sack_ready`` and
``rsp_ready``, which drive the load enables of the SACK and response
output registers (their setup at the pin is in section 7.2). The registers
need not lie near the pin: in the delivered layout the input registers of
the three event lanes stand 114 to 177 um from their pins, fed through
strong buffers (section 7.2).
Every output is driven from a register. A ``BUFx2_ASAP7_75t_R`` drive and
3 fF load are assumed at each port. The wire from each reset pin to its
first synchronizer stage is bounded to one period of its clock, with no
hold check. Every path between the two clocks is bounded to one
``clk_core`` period, with no hold check.

6 Constraints
=============

The hand-off SDC of each mode is the project's SDC as read on the final
netlist and parasitics at SS, written back with every name and number
resolved. It reads in an ordinary timing session and needs no other file.
Times are in ps and capacitances in fF, the units of the kit's libraries.

The port budgets count from the mean clock arrival at the registers. The
hand-off SDC gives them as delays from the clock at the register nearest
that mean (``-reference_pin``). In the delivered layout (run 033) these
are ``g_bank[1].u_bank.u_scanner.s1_psn[23]$_DFF_P_/CLK`` for
``clk_core`` in func mode, ``u_regs.u_late.value[0]$_DFF_P_/CLK`` for
``clk_core`` in shift mode and ``u_cfg_cdc.cfg_rdata[21]$_DFFE_PP_/CLK``
for ``clk_cfg`` in both. The names change with every layout, so the SDC is
always taken from the same build as the netlist.

The following table compares the worst slack at SS under the hand-off SDC
with that under the project's SDC, on the netlist and extraction of the
delivered layout (run 033, ``make check-handoff-sdc``). The shift mode
holds both resets inactive, as its constraints have since commit
``0297993``.

======  ===================  ===================  ===================  ===================
Mode    Setup, project (ps)  Setup, hand-off      Hold, project (ps)   Hold, hand-off
======  ===================  ===================  ===================  ===================
func    +64.175              +64.175              +32.040              +32.040
shift   +4551.197            +4551.197            +32.040              +32.040
======  ===================  ===================  ===================  ===================

The sign-off command extracts the layout itself, so its figures for the
same layout differ from these. For run 033 it reports a worst func slack
at SS of +71.3 ps in setup and +32.3 ps in hold.

7 Timing models
===============

7.1 Content
-----------

Each model holds the block as one cell: setup and hold of every input
against its clock, clock-to-output arcs, the clock pins' tree delays,
pulse width and period. The models are written under the func
constraints without the driving cell, which would otherwise be counted
into every arc, so the level above times its own drivers. Inputs that the
engine does not read (``arr_data[127:38]``, ``plc_data[63:34]``,
``fls_data[63:34]``, ``cfg_addr[1:0]`` and ``cfg_wdata[31:24]``) and the
test inputs held at 0 have no arcs.

The setup and hold values include the block's derates (5%, and 10% on the
memories). The clock-to-output arcs and the clock tree delays are written
without derate. A timer applies its cell derates to them as to any cell,
so the level above must derate the model's cell delays as the block's
constraints do, by 5% early and late.

The reset pins carry a setup arc against their clock, since a model
cannot hold the block's own bound on them (one period from the pin,
regardless of clock latency). The area in the models is that of the cells
(28,626 um2 in run 033), not that of the die, which the abstract gives.

7.2 Comparison with the block
-----------------------------

Each model was timed as one cell in a wrapper of the block's ports, and
the block itself as a flat netlist on the final extraction, under the same
constraints: no driving cell, every port delay zero at its clock pin and
a 3 fF load. The following table gives, for each port group, the worst
figure of the model and the largest difference from the flat timing at
any port of the group (model less flat), in ps, for the delivered layout
(run 033, ``make compare-models``). For the hold of ``arr_``, ``plc_`` and
``fls_`` it gives the smallest and the largest difference over the group's
ports.
Setup and hold are the requirements at the pin, counted from the clock
edge at the block's clock pin. The insertion rows carry the 5% derate.

=========================  ============  ====================  ===================  ===================
Figure                     Group         SS model / diff       TT model / diff      FF model / diff
=========================  ============  ====================  ===================  ===================
input setup                ``arr_``      -10.6 / 3.5           -2.8 / 2.3           6.9 / 1.8
input setup                ``plc_``      -29.8 / 6.0           -21.4 / 4.3          -7.9 / 3.7
input setup                ``fls_``      -62.6 / 0.2           -49.3 / 0.2          -29.6 / 0.3
input setup                ``sack_``     40.4 / 4.9            35.2 / 0.1           42.4 / 0.0
input setup                ``rsp_``      23.3 / 6.5            3.5 / 4.3            -2.2 / 3.2
input setup                ``cfg_``      86.7 / 0.0            52.0 / 0.0           34.9 / 0.0
input setup                ``scan_``     50.4 / 0.2            29.8 / 0.2           17.1 / 0.1
input setup                ``rst_``      15.3 / 0.0            4.3 / 0.0            1.7 / 0.1
input hold                 ``arr_``      287.1 / -0.2 to 0.6   209.5 / 0.0 to 0.7   164.5 / 0.0 to 0.2
input hold                 ``plc_``      287.4 / -0.1 to 13.6  214.7 / -0.1 to 9.4  172.7 / -0.1 to 6.8
input hold                 ``fls_``      297.3 / -0.1 to 10.6  220.8 / -0.1 to 7.6  176.1 / -0.1 to 5.6
input hold                 ``sack_``     261.2 / -0.1          198.2 / 0.5          164.3 / 1.1
input hold                 ``rsp_``      277.9 / 0.0           209.8 / 0.0          168.7 / 0.1
input hold                 ``cfg_``      4.0 / 0.7             10.2 / 0.6           11.1 / 0.3
input hold                 ``scan_``     283.8 / -0.3          205.6 / -0.2         173.3 / -0.2
clock to output, latest    ``arr_``      679.2 / 0.6           490.9 / 0.8          384.4 / 0.1
clock to output, latest    ``plc_``      679.4 / 0.4           486.5 / 0.8          375.7 / 0.3
clock to output, latest    ``fls_``      645.6 / -0.1          461.9 / 0.0          359.6 / 0.1
clock to output, latest    ``sack_``     776.6 / 0.8           563.2 / 1.0          441.5 / 0.4
clock to output, latest    ``rsp_``      612.2 / 0.6           432.4 / 0.3          330.8 / 0.2
clock to output, latest    ``cfg_``      275.0 / 0.2           183.0 / 0.2          131.8 / 0.2
clock to output, latest    ``scan_``     669.3 / 0.4           481.2 / 0.9          375.5 / 0.3
clock to output, earliest  ``arr_``      586.8 / -0.1          431.5 / 0.0          335.5 / 0.0
clock to output, earliest  ``plc_``      593.8 / -0.6          426.2 / -0.4         329.6 / -0.3
clock to output, earliest  ``fls_``      557.7 / -0.7          404.9 / -0.3         313.5 / -0.3
clock to output, earliest  ``sack_``     463.9 / -0.9          332.7 / -0.6         256.8 / -0.4
clock to output, earliest  ``rsp_``      470.0 / -0.5          336.2 / -0.4         258.9 / -0.3
clock to output, earliest  ``cfg_``      201.2 / -0.2          138.5 / -0.1         102.6 / 0.0
clock to output, earliest  ``scan_``     260.2 / -0.7          177.4 / -0.4         130.2 / -0.3
insertion, min             ``clk_core``  232.0 / 0.0           173.6 / 0.0          140.1 / 0.0
insertion, max             ``clk_core``  394.6 / -0.1          292.9 / 0.0          236.1 / 0.0
insertion, min             ``clk_cfg``   49.1 / 0.0            36.8 / 0.0           29.9 / 0.0
insertion, max             ``clk_cfg``   58.3 / 0.0            44.0 / 0.0           35.8 / 0.0
=========================  ============  ====================  ===================  ===================

The comparison passes a figure whose difference is within 10 ps at the
port where it is largest. For the hold of ``arr_``, ``plc_`` and ``fls_``
it judges every port of the group and accepts a model that asks up to 18
ps more hold than the flat timing, or up to 10 ps less. The models are
written by the router's timer, which takes the early delay of the AO32x1
gates in front of the input skid registers lower than the sign-off timer
(OpenSTA) does, whatever the slew at their inputs, so the models ask more
hold on those inputs than the block needs, which is the safe side. In the
delivered layout the largest such gap is 13.6 ps, on ``plc_data[33]`` at
SS: its AO32x1 falls in 18.9 ps in the router's timer against 32.0 ps in
OpenSTA, at 10.6 ps of input slew.

The lanes' input registers stand 114 to 177 um from their pins. The route
stage gives each buffer on a lane input's way to them the strong size
where its wire spans more than 30 um, and a repeater at the centre of the
loads where such a wire reaches a gate of logic more than 40 um away
(flow document, section 3), so that the gates in front of the registers
see the slew of a short wire. Without that, the bank check's OA331x1 saw
175 ps of slew, at which the router's timer gives it 17 ps more delay
than OpenSTA, and the comparison failed on the setup of ``arr_`` (run
031). Holding the registers themselves beside their pins also closed the
comparison, but lost the slack correlation and stage margin (run 032).

8 Physical
==========

8.1 Pins
--------

Each interface sits on the edge that faces its neighbour, as the
following table gives. No pin lies on the north edge or within 5 um of a
corner.

==============================================  =======  ==========
Ports                                           Edge     Layers
==============================================  =======  ==========
``arr_*``, ``plc_*``, ``fls_*``                 west     M4, M6
``sack_*``, ``rsp_*``                           east     M4, M6
``cfg_*``, ``clk_*``, ``rst_*``, ``scan_*``     south    M5
==============================================  =======  ==========

``clk_core`` enters at x = 128.5 um on the south edge, between the two
columns of tiles.

8.2 Reserved M7 tracks
----------------------

Signals of the block use M1 to M7, and one M7 track in three is left to
the buses of the level above, over the whole height of the block. The
grid is given in the following table, in block coordinates.

=========================  ============================================
Quantity                   Value
=========================  ============================================
first track (x)            0.016 um, the block's M7 track 0
pitch                      0.192 um (every third M7 track of 0.064 um)
count                      1,356 (x = 0.016 to 260.176 um)
extent (y)                 0 to 174.96 um
wire                       M7, 0.032 um wide, 0.032 um spacing
=========================  ============================================

The abstract carries the block's own M7 wires and supply stacks as they
are, and no blockage on the reserved tracks, so a top router sees each
track as free wherever a wire on it keeps the M7 spacing to the block's
shapes. ``make check-abstract`` holds the abstract to this rule, and to
the die, pin edges and supply pins.

In the run 010 layout two reserved tracks were not free over their whole
height: where rows of cells end under an M9 strap, the supply stacks stood
11 nm from the wire of the reserved track beside them (x = 14.800 and
204.112 um). The reservation now removes every stack within the M7 spacing
of a reserved track, and in the delivered layout (run 033) all 1,356
reserved tracks are free over the full height of the abstract.

8.3 Supply
----------

The block's supply pins are vertical M9 straps in VDD-VSS pairs, as the
following table gives in block coordinates. The M8 straps of the block
lie only over its memories and are obstructions in the abstract.

=====  ====================  ===========  =====  =========  ============================
Net    First centre (x)      Pitch        Count  Width      Extent (y)
=====  ====================  ===========  =====  =========  ============================
VDD    4.112 um              11.136 um    23     1.6 um     2.151 to 172.809 um
VSS    7.760 um              11.136 um    23     1.6 um     2.120 to 172.809 um
=====  ====================  ===========  =====  =========  ============================

Sixteen of the VSS straps reach up to 172.840 um. Each strap centre lies
on a free M7 track, and the two straps of a pair
stand 3.648 um (57 M7 tracks) apart. The block's rails and memories are
fed only through these straps, so the level above must join every strap
from above, with V9 cuts from its pad-layer grid or bumps, or with its
own M9 straps laid over the block's on the same centres. No other layer
of the block carries a supply pin.

The static drop budget of 2.5% of the supply (17.5 mV at 0.7 V) belongs
to the block alone. A chip that feeds the block through its own grid must
share the total drop between the levels, because the drops add, and hold
the block's feed points to the block's share.

8.4 Spare cells
---------------

The layout carries 105 clusters of spare cells for a later change in metal
only. Each cluster holds 11 gates, 2 scan flops and the tie cell of their
inputs, and every instance is named ``spare_GROUP_N_KIND``. Their content,
count and placement are given in the CASEMENT-SRE floorplan and clocking
specification, section 10. A tile's clusters stand in its logic channel,
and the register block's 16 clusters in the east part of the south band.
All 1,470 spares of the delivered layout are free, and ``make
check-spares`` holds the released DEF to the plan.

A change that uses the spares keeps every cell in place, with its size and
threshold. Only the routing layers (M1 to M7) and their vias change. A
spare input is taken off its cluster's tie net by removing the wire and via
that reach its pin, and the new signal is routed to the pin. The new loads
of a spare output are routed from its pin, which is open until then. Inputs
that the new function does not need stay on the tie net (at 0), or join the
gate's other input. The spare gates are LVT at the smallest drive, so a
spare should drive wires of a few tens of micrometres at most, with the
cluster's BUFx4 for a longer wire.

A spare flop is already a sink of the ``clk_core`` tree, on the leaf that
the tree builder gave it, and has its SE on ``scan_en`` and its SI and QN in
a scan chain. A change moves only its D from the tie net to the new logic
and routes QN, the inverted state, to the new loads. Its chain stays as it
is, so the new register is covered by the shift test. The flop has no
reset, so a reset or an enable takes a spare gate on D.

A spare taken into use is renamed in place. A flop that holds a register
of the new RTL takes the name that synthesis gives that register, so that
the equivalence check pairs it, and every other spare in use takes the
prefix ``metal_`` in place of ``spare_``. The equivalence check takes every
flop still named ``spare_`` off its copy of the netlist, since their only
loads are scan inputs, which ``scan_en`` at 0 masks.
``scripts/check_spares.py`` counts the renamed spares apart from the free
ones when it is given the change's edit list (``--taken``).

9 Power
=======

The power of the block over the sign-off workload of 13.24 us was
measured at TT by the sign-off command on the delivered layout (run 033),
as given in the following table.

=================  ===============
Part               Power (mW)
=================  ===============
memories           108.9
sequential         13.4
combinational      7.9
clock tree         6.3
total              136.5
=================  ===============

The clock tree draws 0.9 mW more than in release 1.3 (run 024), since it
also clocks the 210 spare flops. The block draws its power from its one
supply. The following table gives each rail's mean current (the power
over the supply voltage) and its static drop in the same run, with the M9
straps as the sources.

======  ===========  =============  ====================  ==================
Rail    Voltage (V)  Current (mA)   Worst drop (mV, %)    Mean drop (mV)
======  ===========  =============  ====================  ==================
VDD     0.70         195            12.3, 1.76%           1.3
VSS     0            195            11.1, 1.59%           1.2
======  ===========  =============  ====================  ==================

10 Test
=======

Sixteen scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Shift
runs at 100 MHz on both clocks with ``scan_en`` and ``scan_mode`` at 1.
In functional use both are tied to 0. The scan flops have only an
inverting output, so a chain of an odd length inverts. The 210 spare
flops (section 8.4) are stitched into the ``clk_core`` chains with the
other registers. The chains of the delivered layout (run 033, ``make
scan-flush``) are given in the following table.

==============================  ============  =====  =============
Chains                          Registers     Flops  Polarity
==============================  ============  =====  =============
0 to 14                         clk_core      1002   non-inverting
15                              clk_cfg       79     inverting
==============================  ============  =====  =============

11 Memory models
================

The SRAM views of the kit are typical only, so every figure that passes
through an SRAM at the slow or fast corner rests on the typical view with a
10% derate and is an estimate.
