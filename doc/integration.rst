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

Every figure below names the layout it was measured on. Run 010 is the
layout that run 011 signed off. ``make views`` writes the views of the
current layout, and ``make view-checks`` measures the figures of sections
3, 6, 7 and 8.2 again.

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
run 010 layout. The least figure is taken from the early arrivals and the
greatest from the late ones, as the timing models give them. Skew is the
greatest less the least.

======  ========  ========================  =====  ==========  =============  =========
Corner  Clock     Sinks                     Count  Least (ps)  Greatest (ps)  Skew (ps)
======  ========  ========================  =====  ==========  =============  =========
SS      clk_core  registers                 14557  301.7       339.6          37.9
SS      clk_core  SRAM clock pins           10     201.3       329.8          128.6
SS      clk_core  register file clock pins  5      239.1       355.2          116.1
SS      clk_cfg   registers                 79     52.7        57.0           4.3
TT      clk_core  registers                 14557  222.1       257.6          35.4
TT      clk_core  SRAM clock pins           10     149.6       247.7          98.1
TT      clk_core  register file clock pins  5      176.1       261.7          85.6
TT      clk_cfg   registers                 79     39.6        42.9           3.3
FF      clk_core  registers                 14557  174.2       210.2          36.0
FF      clk_core  SRAM clock pins           10     119.8       200.5          80.7
FF      clk_core  register file clock pins  5      140.2       208.3          68.2
FF      clk_cfg   registers                 79     32.2        34.9           2.8
======  ========  ========================  =====  ==========  =============  =========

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
that mean (``-reference_pin``). In the run 010 layout these are
``u_sack_collector.u_output.out_data[170]$_DFFE_PP_/CLK`` for
``clk_core`` in func mode, ``u_regs.u_drop_closed.event_q[9]$_DFF_P_/CLK``
for ``clk_core`` in shift mode and ``u_cfg_cdc.hold_addr[9]$_DFFE_PP_/CLK``
for ``clk_cfg`` in both. The names change with every layout, so the SDC is
always taken from the same build as the netlist.

The following table compares the worst slack at SS under the hand-off SDC
with that under the project's SDC, on the run 010 layout's netlist and
extraction (``make check-handoff-sdc``). The shift mode holds both resets
inactive, as its constraints have since commit ``0297993``.

======  ===================  ===================  ===================  ===================
Mode    Setup, project (ps)  Setup, hand-off      Hold, project (ps)   Hold, hand-off
======  ===================  ===================  ===================  ===================
func    +74.824              +74.824              +28.288              +28.288
shift   +4534.662            +4534.662            +33.196              +33.196
======  ===================  ===================  ===================  ===================

The sign-off command extracts the layout itself, so its figures for the
same layout (run 011: +75.7 ps setup and +30.3 ps hold in func mode) lie
1 to 2 ps from these.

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
(28,608 um2), not that of the die, which the abstract gives.

7.2 Comparison with the block
-----------------------------

Each model was timed as one cell in a wrapper of the block's ports, and
the block itself as a flat netlist on the final extraction, under the same
constraints: no driving cell, every port delay zero at its clock pin and
a 3 fF load. The following table gives, for each port group, the worst
figure of the model and the largest difference from the flat timing at
any port of the group (model less flat), in ps, for the run 010 layout
(``make compare-models``). Setup and hold are the requirements at the
pin, counted from the clock edge at the block's clock pin. The insertion
rows carry the 5% derate.

=========================  ============  ===============  ===============  ===============
Figure                     Group         SS model / diff  TT model / diff  FF model / diff
=========================  ============  ===============  ===============  ===============
input setup                ``arr_``      50.5 / 0.4       9.1 / 0.3        -8.2 / 0.2
input setup                ``plc_``      43.4 / 0.4       8.9 / 0.2        -5.7 / 0.2
input setup                ``fls_``      -25.2 / 0.9      -41.8 / 0.5      -41.1 / 0.4
input setup                ``sack_``     89.0 / 0.4       47.9 / 0.3       32.0 / 0.2
input setup                ``rsp_``      52.6 / 0.0       24.3 / 0.2       14.8 / 0.1
input setup                ``cfg_``      88.6 / 0.0       53.0 / 0.0       36.1 / 0.0
input setup                ``scan_``     272.0 / -0.2     184.8 / -0.1     133.3 / 0.1
input setup                ``rst_``      68.7 / 0.1       41.2 / -0.1      28.5 / -0.1
input hold                 ``arr_``      177.5 / 1.2      151.6 / 1.1      134.9 / 0.6
input hold                 ``plc_``      203.7 / 6.3      162.8 / 4.5      139.2 / 2.9
input hold                 ``fls_``      187.9 / 18.0     158.0 / 11.3     139.4 / 5.8
input hold                 ``sack_``     208.1 / -0.1     161.1 / 0.1      135.5 / 0.1
input hold                 ``rsp_``      189.0 / 0.3      151.7 / 0.1      129.9 / 0.1
input hold                 ``cfg_``      3.3 / 0.7        9.1 / 0.6        10.2 / 0.2
input hold                 ``scan_``     261.6 / -0.2     185.3 / 0.1      142.4 / -0.1
clock to output, latest    ``arr_``      546.2 / 0.4      389.8 / 0.3      301.5 / 0.3
clock to output, latest    ``plc_``      548.1 / 0.4      390.6 / 0.3      301.8 / 0.3
clock to output, latest    ``fls_``      568.5 / 0.1      407.5 / 0.0      316.7 / 0.1
clock to output, latest    ``sack_``     594.7 / 0.5      417.6 / 0.4      318.1 / 0.3
clock to output, latest    ``rsp_``      604.1 / 0.4      421.5 / 0.4      317.1 / 0.3
clock to output, latest    ``cfg_``      280.4 / 0.2      187.3 / 0.2      135.4 / 0.1
clock to output, latest    ``scan_``     618.6 / 0.4      450.1 / 0.5      353.7 / 0.4
clock to output, earliest  ``arr_``      463.3 / -0.2     335.4 / -0.1     261.9 / -0.1
clock to output, earliest  ``plc_``      465.9 / -0.2     337.2 / -0.1     262.8 / -0.1
clock to output, earliest  ``fls_``      488.6 / -0.3     351.9 / -0.3     274.1 / -0.2
clock to output, earliest  ``sack_``     415.6 / -0.6     301.1 / -0.3     234.6 / -0.1
clock to output, earliest  ``rsp_``      433.0 / -0.7     311.5 / -0.1     240.9 / 0.0
clock to output, earliest  ``cfg_``      195.9 / -0.2     135.3 / -0.1     100.6 / 0.0
clock to output, earliest  ``scan_``     327.7 / -0.7     226.0 / -0.4     165.4 / -0.3
insertion, min             ``clk_core``  191.2 / 0.0      142.2 / 0.1      113.8 / 0.0
insertion, max             ``clk_core``  372.9 / 0.0      274.9 / 0.1      220.7 / 0.1
insertion, min             ``clk_cfg``   50.1 / 0.0       37.6 / 0.0       30.6 / 0.0
insertion, max             ``clk_cfg``   59.9 / 0.0       45.0 / 0.0       36.7 / 0.0
=========================  ============  ===============  ===============  ===============

Every figure agrees within 10 ps but the hold of the ``fls_`` inputs at
SS (18.0 ps, at ``fls_data[32]``) and at TT (11.3 ps). The models are
written by the router's timer, which takes the early delay of the two
AO32x1 gates before the flush skid register lower than the sign-off timer
(OpenSTA) does, 20.2 and 19.4 ps against 28.1 and 34.0 ps at SS, so the
model asks 18 ps more hold than the block needs. An AO32x1 gate before
the placement skid register gives the 6.3 ps of ``plc_valid`` in the same
way. The error lies on the safe side, and the level above may keep it.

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

In the run 010 layout two reserved tracks are not free over their whole
height. Where rows of cells end under an M9 strap, the supply stacks are
cut back to the row end and stand 11 nm from the wire of the reserved
track beside them: at x = 14.800 um (264 stacks, over 18.5 um between
y = 30.5 and 172.6 um) and at x = 204.112 um (181 stacks, over 12.7 um
between y = 30.5 and 127.7 um). The abstract shows them, and the check
fails on them. The level above must keep off these two tracks until a
layout without these stacks is delivered.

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

9 Power
=======

The power of the block over the sign-off workload of 13.17 us was
measured at TT by run 011 on the run 010 layout, as given in the
following table.

=================  ===============
Part               Power (mW)
=================  ===============
memories           108.9
sequential         12.7
combinational      7.8
clock tree         5.9
total              135.2
=================  ===============

The block draws this from its one supply. The following table gives each
rail's mean current (the power over the supply voltage) and its static
drop in the same run, with the M9 straps as the sources.

======  ===========  =============  ====================  ==================
Rail    Voltage (V)  Current (mA)   Worst drop (mV, %)    Mean drop (mV)
======  ===========  =============  ====================  ==================
VDD     0.70         193            11.7, 1.67%           1.0
VSS     0            193            11.0, 1.57%           1.0
======  ===========  =============  ====================  ==================

10 Test
=======

Sixteen scan chains run from ``scan_in[k]`` to ``scan_out[k]``. Shift
runs at 100 MHz on both clocks with ``scan_en`` and ``scan_mode`` at 1.
In functional use both are tied to 0. The scan flops have only an
inverting output, so a chain of an odd length inverts. The chains of the
run 010 layout are given in the following table.

=======================  ============  =====  =============
Chains                   Registers     Flops  Polarity
=======================  ============  =====  =============
0, 2, 4, 6, 8, 10, 12    clk_core      971    inverting
1, 3, 5, 7, 9, 11, 13    clk_core      970    non-inverting
14                       clk_core      970    non-inverting
15                       clk_cfg       79     inverting
=======================  ============  =====  =============

11 Memory models
================

The SRAM views of the kit are typical only, so every figure that passes
through an SRAM at the slow or fast corner rests on the typical view with a
10% derate and is an estimate.
