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

Every figure below names the layout it was measured on. The delivered
layout is the change database of run 024 (commit ``c62900d``), release
1.3: the run 021 layout of release 1.2 (commit ``0268cfb``) with the CTRL
change joined by an ECO, which moved none of its cells. Figures marked
run 021 were measured on release 1.2 and were not measured again; the
change touched 849 of its nets and added 307 cells. Run 017 (commit
``3ec3c72``) is the layout of release 1.1, and run 010 the earlier layout
that run 011 signed off.
``make views`` writes the views of the current layout, and ``make
view-checks`` measures the figures of sections 3, 6, 7 and 8.2 again.

2 Views
=======

The views are made from the signed-off database by ``make views``: the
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
delivered layout (run 024). The least figure is taken from the early arrivals and the
greatest from the late ones, as the timing models give them. Skew is the
greatest less the least.

======  ========  ========================  =====  ==========  =============  =========
Corner  Clock     Sinks                     Count  Least (ps)  Greatest (ps)  Skew (ps)
======  ========  ========================  =====  ==========  =============  =========
SS      clk_core  registers                 14814  332.8       386.2          53.5
SS      clk_core  SRAM clock pins           10     132.7       346.4          213.7
SS      clk_core  register file clock pins  5      352.0       378.4          26.4
SS      clk_cfg   registers                 79     56.0        60.8           4.8
TT      clk_core  registers                 14814  251.6       291.2          39.6
TT      clk_core  SRAM clock pins           10     102.5       262.4          159.9
TT      clk_core  register file clock pins  5      262.4       283.2          20.8
TT      clk_cfg   registers                 79     41.8        45.8           4.0
FF      clk_core  registers                 14814  204.0       238.0          34.0
FF      clk_core  SRAM clock pins           10     84.5        214.0          129.5
FF      clk_core  register file clock pins  5      210.4       228.7          18.3
FF      clk_cfg   registers                 79     33.7        37.3           3.6
======  ========  ========================  =====  ==========  =============  =========

The 57 registers of the CTRL change hang on 16 leaves of the release 1.2
tree. Leaf 165 took 25 of them, and the clock at its other 18 registers,
the input skid registers of the placement lane among them, arrives 22.4
ps later at SS than in release 1.2 (run 024, ``make change-registers``).

The SRAMs are clocked about one buffer stage before the registers around
them, as the floorplan and clocking specification (section 7.2) explains,
so their least insertion lies well below that of the registers. The
timing models carry the least and greatest insertion of all sinks of each
clock as their clock tree delays. The sign-off timer adds a 5% derate to
late delays and takes 5% off early ones.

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
addresses in the following table, which is that of release 1.3. Release
1.2 lacks ``CTRL`` and ``SACK_SUPPRESSED``, and reads 0 at both addresses.

==========  ===============  =====  ===========================================
Address     Name             Type   Content
==========  ===============  =====  ===========================================
16'h0000    ID               RO     32'h5352_4501
16'h0004    PARAMS           RO     [3:0] NUM_BANKS, [15:8] messages per bank
16'h0008    CTRL             RW     [0] SUPPRESS_DUP, [1] SUPPRESS_LATE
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

Every input is captured by a register near its pin and every output is
driven from a register, with a ``BUFx2_ASAP7_75t_R`` drive and 3 fF load
assumed at each port. The wire from each reset pin to its first
synchronizer stage is bounded to one period of its clock, with no hold
check. Every path between the two clocks is bounded to one ``clk_core``
period, with no hold check.

6 Constraints
=============

The hand-off SDC of each mode is the project's SDC as read on the final
netlist and parasitics at SS, written back with every name and number
resolved. It reads in an ordinary timing session and needs no other file.
Times are in ps and capacitances in fF, the units of the kit's libraries.

The port budgets count from the mean clock arrival at the registers. The
hand-off SDC gives them as delays from the clock at the register nearest
that mean (``-reference_pin``). In the run 024 layout these are
``g_bank[1].u_bank.u_flush_queue.u_queue.entry[2][26]$_DFFE_PP_/CLK``
for ``clk_core`` in func mode,
``g_bank[0].u_bank.u_scanner.written_context[14]$_DFF_P_/CLK`` for
``clk_core`` in shift mode and ``u_cfg_cdc.cfg_rdata[1]$_DFFE_PP_/CLK``
for ``clk_cfg`` in both. The names change with every layout, so the SDC is
always taken from the same build as the netlist.

The following table compares the worst slack at SS under the hand-off SDC
with that under the project's SDC, on the delivered layout's netlist and
extraction (run 024, ``make check-handoff-sdc``). The shift mode holds both resets
inactive, as its constraints have since commit ``0297993``.

======  ===================  ===================  ===================  ===================
Mode    Setup, project (ps)  Setup, hand-off      Hold, project (ps)   Hold, hand-off
======  ===================  ===================  ===================  ===================
func    +40.059              +40.059              +25.788              +25.788
shift   +4517.442            +4517.442            +23.310              +23.310
======  ===================  ===================  ===================  ===================

The sign-off command extracts the layout itself, so its figures for the
same layout differ from these by a few ps (run 024).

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
(28,443 um2), not that of the die, which the abstract gives.

7.2 Comparison with the block
-----------------------------

Each model was timed as one cell in a wrapper of the block's ports, and
the block itself as a flat netlist on the final extraction, under the same
constraints: no driving cell, every port delay zero at its clock pin and
a 3 fF load. The following table gives, for each port group, the worst
figure of the model and the largest difference from the flat timing at
any port of the group (model less flat), in ps, for the delivered layout
(run 024, ``make compare-models`` with the flat timing of the released
database, commit ``27b9078``). Setup and hold are the requirements at the
pin, counted from the clock edge at the block's clock pin. The insertion
rows carry the 5% derate.

=========================  ============  ===============  ===============  ===============
Figure                     Group         SS model / diff  TT model / diff  FF model / diff
=========================  ============  ===============  ===============  ===============
input setup                ``arr_``      -22.5 / 0.5      -35.5 / 0.3      -38.2 / 0.2
input setup                ``plc_``      -0.1 / 4.0       -4.1 / 2.6       -1.2 / 0.2
input setup                ``fls_``      -64.4 / 0.5      -60.2 / 0.3      -54.2 / 0.2
input setup                ``sack_``     69.4 / 2.4       42.4 / 0.4       34.2 / 1.3
input setup                ``rsp_``      -24.9 / 0.0      -35.6 / 1.9      -36.5 / 3.0
input setup                ``cfg_``      85.8 / 0.0       50.1 / 0.0       33.4 / 0.0
input setup                ``scan_``     121.3 / 0.2      75.5 / 0.1       49.6 / 0.2
input setup                ``rst_``      4.4 / 0.0        -3.1 / 0.0       -3.9 / 0.0
input hold                 ``arr_``      253.4 / 1.2      204.2 / 1.2      175.3 / 0.6
input hold                 ``plc_``      325.4 / 1.0      239.6 / 1.4      191.3 / 0.7
input hold                 ``fls_``      276.9 / 2.2      213.5 / 0.9      178.3 / 0.6
input hold                 ``sack_``     230.5 / 5.6      177.7 / 2.7      147.9 / 0.6
input hold                 ``rsp_``      252.4 / -0.1     200.4 / 0.0      169.9 / 0.0
input hold                 ``cfg_``      8.9 / 0.6        13.3 / 0.4       13.8 / 0.2
input hold                 ``scan_``     283.6 / -0.2     213.5 / -0.1     174.8 / -0.2
clock to output, latest    ``arr_``      592.9 / -0.1     424.7 / 0.1      328.8 / 0.1
clock to output, latest    ``plc_``      592.7 / 0.4      425.4 / 0.0      330.0 / 0.1
clock to output, latest    ``fls_``      553.7 / -0.1     402.4 / 0.1      316.2 / 0.1
clock to output, latest    ``sack_``     759.5 / 0.7      538.3 / 0.5      409.5 / 0.4
clock to output, latest    ``rsp_``      595.2 / -0.1     426.1 / 0.1      329.7 / 0.1
clock to output, latest    ``cfg_``      314.1 / 0.4      208.2 / 0.2      149.3 / 0.1
clock to output, latest    ``scan_``     683.5 / 0.5      506.3 / 0.5      403.9 / 0.3
clock to output, earliest  ``arr_``      513.9 / -0.3     369.8 / -0.2     287.9 / 0.0
clock to output, earliest  ``plc_``      514.6 / -0.2     370.3 / -0.1     288.2 / 0.0
clock to output, earliest  ``fls_``      474.5 / -0.3     349.3 / -0.2     276.6 / -0.2
clock to output, earliest  ``sack_``     473.2 / -0.7     343.9 / -0.6     269.3 / -0.3
clock to output, earliest  ``rsp_``      464.9 / -0.4     339.4 / -0.1     267.2 / -0.2
clock to output, earliest  ``cfg_``      217.5 / -0.2     150.6 / -0.1     111.1 / -0.1
clock to output, earliest  ``scan_``     218.0 / -0.7     148.9 / -0.4     109.7 / -0.3
insertion, min             ``clk_core``  126.1 / 0.0      97.4 / 0.0       80.3 / 0.0
insertion, max             ``clk_core``  405.5 / 0.0      305.8 / 0.0      249.9 / 0.0
insertion, min             ``clk_cfg``   53.2 / 0.0       39.7 / 0.0       32.0 / 0.0
insertion, max             ``clk_cfg``   63.8 / 0.0       48.1 / 0.0       39.1 / 0.0
=========================  ============  ===============  ===============  ===============

Every figure agrees within 10 ps; the largest difference is 5.6 ps, on
the hold of ``sack_ready`` at SS. In the run 017 layout the hold of the
``fls_`` inputs differed by 21.8 ps at SS and 13.4 ps at TT, since the
models are written by the router's timer, which takes the early delay of
two AO32x1 gates before the flush skid register lower than the sign-off
timer (OpenSTA) does. In the run 021 and run 024 layouts that difference
is 2.2 ps, and its cause was not traced again. The hold of the ``plc_``
inputs rose from 291.8 ps at SS in release 1.2 to 325.4 ps, with the clock
of leaf 165 (section 3). A model's error of this kind lies on
the safe side, since it asks more hold than the block needs.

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
of a reserved track, and in the delivered layout (run 024) all 1,356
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

From release 2.0 on, the layout carries 105 clusters of spare cells for a
later change in metal only. Each cluster holds 11 gates, 2 scan flops and
the tie cell of their inputs, and every instance is named
``spare_GROUP_N_KIND``. Their content, count and placement are given in the
CASEMENT-SRE floorplan and clocking specification, section 10. The spares
of the release 2.0 layout (a layout of ``rtl/`` in the current flow) are
listed by area in the following table, which ``scripts/check_spares.py
--rst`` writes from the final DEF.

==============  ========  =====  =======  ======  =======  =======  =======  ======  =====  ======  =======
Area            Clusters  INVx2  NAND2x1  NOR2x1  AOI21x1  OAI21x1  AOI22x1  XOR2x2  BUFx4  SDFHx1  TIELOx1
==============  ========  =====  =======  ======  =======  =======  =======  ======  =====  ======  =======
south band      45        90     90       90      45       45       45       45      45     90      45
west band       7         14     14       14      7        7        7        7       7      14      7
east band       7         14     14       14      7        7        7        7       7      14      7
free tile       21        42     42       42      21       21       21       21      21     42      21
tile of bank 0  6         12     12       12      6        6        6        6       6      12      6
tile of bank 1  4         8      8        8       4        4        4        4       4      8       4
tile of bank 2  5         10     10       10      5        5        5        5       5      10      5
tile of bank 3  5         10     10       10      5        5        5        5       5      10      5
tile of bank 4  5         10     10       10      5        5        5        5       5      10      5
total           105       210    210      210     105      105      105      105     105    210     105
==============  ========  =====  =======  ======  =======  =======  =======  ======  =====  ======  =======

The areas are those of the floorplan. A tile's clusters stand in its logic
channel, the register block's 16 clusters in the east part of the south
band.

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

A spare taken into use must be renamed in the database to the name that
synthesis of the new RTL gives its function, so that the equivalence check
pairs it and the spare check no longer counts it. The spare check then
needs the used clusters taken off its plan. The equivalence check takes
every remaining spare flop off its copy of the netlist, since their only
loads are scan inputs, which ``scan_en`` at 0 masks.

9 Power
=======

The power of the block over the sign-off workload of 13.24 us was
measured at TT by the sign-off command in run 024 on the delivered layout,
as given in the following table.

=================  ===============
Part               Power (mW)
=================  ===============
memories           108.8
sequential         13.0
combinational      7.5
clock tree         5.4
total              134.8
=================  ===============

The block draws this from its one supply. The following table gives each
rail's mean current (the power over the supply voltage) and its static
drop in the same run, with the M9 straps as the sources.

======  ===========  =============  ====================  ==================
Rail    Voltage (V)  Current (mA)   Worst drop (mV, %)    Mean drop (mV)
======  ===========  =============  ====================  ==================
VDD     0.70         193            11.7, 1.67%           1.2
VSS     0            193            12.2, 1.74%           1.2
======  ===========  =============  ====================  ==================

10 Test
=======

Sixteen scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Shift
runs at 100 MHz on both clocks with ``scan_en`` and ``scan_mode`` at 1.
In functional use both are tied to 0. The scan flops have only an
inverting output, so a chain of an odd length inverts. The chains of the
delivered layout (run 024, ``make scan-flush``) are given in the following table. The CTRL
change's 57 registers joined chains 2, 3, 4 and 12.

=======================  ============  =====  =============
Chains                   Registers     Flops  Polarity
=======================  ============  =====  =============
9, 14                    clk_core      983    inverting
0, 1, 5 to 8, 10, 11,    clk_core      984    non-inverting
13
2                        clk_core      1019   inverting
3                        clk_core      1002   non-inverting
4                        clk_core      985    inverting
12                       clk_core      986    non-inverting
15                       clk_cfg       79     inverting
=======================  ============  =====  =============

11 Memory models
================

The SRAM views of the kit are typical only, so every figure that passes
through an SRAM at the slow or fast corner rests on the typical view with a
10% derate and is an estimate.
