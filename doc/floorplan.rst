.. ============================================================================
.. floorplan.rst : floorplan, supply and clocking of casement_sre
.. ============================================================================

=================================================
CASEMENT-SRE floorplan and clocking specification
=================================================

1 Design
========

``casement_sre`` is laid out as one flat level. The banks are tiles in two
columns, even banks west and odd banks east, one row of tiles for each pair
of banks. With an odd bank count the east position of the top row holds
logic instead of a tile. A tile holds the bank's placed SRAM, a logic channel with the
context register file at its north end, and the flushed SRAM. The router
and the input registers sit in a west band, the SACK collector, the release
unit and the output registers in an east band, and the register block, the
clock-domain crossing and the reset synchronizers in a south band. The
units themselves are described in the CASEMENT-SRE design specification,
section 2.

Signals route on M1 to M7, with one M7 track in three kept free for the
buses of the level above. The supply mesh uses M8 and M9. The figures below
are those of the delivered build with ``NUM_BANKS`` = 5, in three rows of
tiles. The flow stops with an error where the rows of tiles leave less than
10 um for the south band or for either side band.

2 Outline
=========

The outline was derived once, at RTL freeze, and is fixed since then, so
that the level above keeps the block's slot whatever later netlists bring.
The core area was the synthesized cell area of the frozen netlist plus the
macro area over the starting utilization of 61%, with the width 1.5 times
the height. The height was rounded to a multiple of 2.16 um, which is a
whole number of cell rows (0.27 um) and of M4 tracks (0.048 um), so that the
SRAMs flush with the north edge have their pins on tracks. The die adds
2.16 um on each side. The floorplan script now sets the core size directly.
The derivation is given in the following table. The die area is held by the
specification's limits to 45,310 to 45,770 um2.

=================================  ==========================================
Quantity                           Value
=================================  ==========================================
Synthesized cell area              9,981 um2 (cell footprints, before scan)
Macro area                         16,731 um2 (10 x 1,556.1 + 5 x 234.1)
Core area, target                  (9,981 + 16,731) / 0.61 = 43,790 um2
Core height                        sqrt(43,790 / 1.5) = 170.9, used 170.64 um
Core width                         1.5 x 170.64 = 255.96 um
Core area, used                    43,677 um2 (61.2% starting utilization)
Die                                260.28 x 174.96 um, 45,539 um2
=================================  ==========================================

3 Tiles and bands
=================

A tile is 111.36 um wide and one SRAM (46.8 um) tall. Its channel is
44.86 um wide, so that the tile width is exactly ten pitches of the M9
strap pairs (section 6) and both columns line up with the mesh. The top
row of tiles is flush with the core's north edge, since rows of cells
shorter than 14 um beside a macro get no taps. The rows of tiles stand
0.096 um (two M4 pitches) apart. An SRAM's lowest pin lies 48 nm above its
edge, and M4 asks 72 nm between a wire and the wide obstruction of the SRAM
below, which abutting rows did not leave. Every SRAM origin lies on a whole
number of M4 pitches, so that the pins sit on tracks. The macros are listed
below, with x measured from the core's west edge.

======================  ===========  ================  ===========================
Macro                   Orientation  Position in tile  Pins
======================  ===========  ================  ===========================
placed SRAM (64x256)    MY           x = 0             east edge, facing the channel
flushed SRAM (64x256)   R0           x = 78.11 um      west edge, facing the channel
context file (64x64)    R0           channel centre,   west edge, into the channel
                                     north end
======================  ===========  ================  ===========================

The east column's placed SRAM abuts the west column's flushed SRAM
exactly. Each is snapped to the cell site, and the 14 nm sliver that the
two snaps left between them broke the spacing of their obstructions. The
context file's origin is rounded down to a whole number of M4 pitches
(0.032 um lower than the tile's north edge less its height), for the same
reason as the SRAMs.

The bands take what the tiles leave, as listed in the following table.
The split between the west and east bands (45% west) follows their logic,
since the east band carries the 320-bit SACK merge and output registers.
The side bands are narrow at 5 banks, and the free tile position next to
the east band takes the logic that they cannot hold.

==============  ===================================  ========================================
Area            Extent (core coordinates)            Content
==============  ===================================  ========================================
west band       x 0 to 14.96 um                      router, input registers and skid buffers
tile column 0   x 14.96 to 126.32, y 30.048 to top   banks 0, 2 and 4
tile column 1   x 126.32 to 237.68, y 30.048 to      banks 1 and 3
                123.744 um
free tile       x 126.32 to 237.68, y 123.84 to      logic of the east band and the banks
                170.64 um                            nearby
east band       x 237.68 to 255.96 um                SACK collector, release unit, outputs
south band      y 0 to 30.048 um, full width         registers, crossing, reset synchronizers
==============  ===================================  ========================================

The areas are a plan for the placer, which holds no cell to them. In the
delivered layout (run 033) the lanes' input registers stand mostly in the
free tile, 114 to 177 um east of the core's west edge, where their pins
are, and the route stage gives their long input wires strong drivers;
holding the registers in the west band was tried in run 032 and not kept
(integration notes, section 7.2).

Rows of cells keep 2 um from every macro edge. The context file splits its
channel's rows over its 28 um height into a west and an east part of about
16 um each.

4 Pins
======

Each interface sits on the edge that faces its neighbour, as the following
table gives. The west and east edges use the horizontal layers M4 and M6,
the south edge the vertical layer M5. No pin is placed on the north edge or
within 5 um of a corner. Within its edge, each pin is placed near the logic
that it feeds.

==============================================  =======  ==========
Ports                                           Edge     Layers
==============================================  =======  ==========
``arr_*``, ``plc_*``, ``fls_*``                 west     M4, M6
``sack_*``, ``rsp_*``                           east     M4, M6
``cfg_*``, ``clk_*``, ``rst_*``, ``scan_*``     south    M5
==============================================  =======  ==========

``clk_core`` enters at the middle of the south edge, between the two tile
columns (x = 128.5 um on the die).

5 Routing layers
================

5.1 M7 reservation
------------------

Every third M7 track, from the first one of the die, is blocked over the
full height for the top level's buses: 1,356 of the 4,067 tracks. Each
blockage is 10 nm wide on the track's centre line. A blockage of the full
wire width would place every via landing on the neighbouring free tracks
within its end-of-line window, and the mesh could then place none.

The blockages are made right after the supply mesh. The mesh generator
drops every via stack of a macro grid whose area holds a routing blockage,
so they cannot be made first. The mesh keeps off the reserved tracks by
construction instead: every M9 strap is centred on a free M7 track, its
stacks are single cuts, and the stacks that are repeated over the macros
(section 6.1) stand six tracks apart. A stack can still land on a reserved
track where a row of cells ends under a strap, and those stacks (529 in the
delivered build) are removed before the blockages are made. The grid is
then checked to be connected.

5.2 M6 over the SRAMs
---------------------

Only M6 crosses an SRAM east to west, since the SRAMs obstruct M1 to M4
and M5 and M7 run north to south. A 46.8 um SRAM row holds 731 M6 tracks.
Every supply stack on the SRAM's M4 stripes lands on M6, and with a stack
on every stripe only 312 tracks stayed free of supply shapes and their
spacing. Stacks are therefore kept on one stripe in three of each net,
which leaves 592 tracks free. The crossings in each row of tiles need the
following.

=====================================  ==========================================  ======  =====
Crossing                               Buses                                       Wires   Free
=====================================  ==========================================  ======  =====
east flushed SRAM                      row SACK bus, response bus                  about   592
                                                                                   390
the two SRAMs between the channels     west bank's SACK bus, east bank's event     about   592
                                       bus, response bus                           490
=====================================  ==========================================  ======  =====

The global router's capacity is cut by the share of each layer that its
own count of tracks misses, measured on the routed layout of run 011 by
``scripts/layer_usage.py``. The router already removes the supply wires,
the macros and the M7 reservation. The cuts cover what it cannot see: the
detailed router filled at most about 90% of the free tracks of M2 to M5 in
the densest squares (85% of M6, 96% of M7), and the cells' pin pads take
6% of M2. The cuts are therefore 0.16 on M2, 0.10 on M3 and M5 and 0.05
on M7. M4 and M6 are not cut, because the router takes whole tracks from
each gcell edge, and one track of M4 (8%) or M6 (11%) is more than the
densest squares of run 014 left empty (7% and 9%).

Each bank's logic needs about 1.3 channels of rows, so part of it lies
outside its tile, and the words of a bank whose logic lies beyond its
flushed SRAM cross that SRAM on M6. At a placement density of 0.60 a bank
spread over about two channels and 328 wires crossed bank 0's flushed SRAM;
at 0.70 the banks keep nearer their SRAMs. In the delivered build 2 gcell
edges exceed the cut capacity by one track each, at channel mouths beside
SRAM pin edges, and the detailed router closes with no violation (run 013).

6 Supply mesh
=============

6.1 Structure
-------------

The cell rows have rails on M1 and M2. M9 carries vertical straps 1.6 um
wide in VDD-VSS pairs, with the two straps of a pair 3.648 um apart
(57 M7 tracks) and a pair every 11.136 um (174 tracks). Every strap centre
lies on a free M7 track. The M9 straps are the block's supply pins. M8 runs
parallel to the rails, so each rail is fed by a stack of single cuts (V2 to
V8) under every M9 strap of its net. M8 straps (0.32 um) lie only over the
macros, where they tie the M9 straps together. Over the rows, an M8 strap
would cut off the rails of the other net beneath it from every stack.

The macros' M4 supply stripes are fed by single-cut stacks (V4 to V8) where
an M9 strap of their net crosses them, on one stripe in three of each SRAM
(section 5.2) and on every stripe of the context file. No SRAM stack stands
within 3 um of the SRAM's pin edge, where the M6 tracks carry both the
wires to the pins and those crossing the SRAM; with a strap crossing 1.6 um
inside bank 0's flushed SRAM, its stacks had left the global router 4 of
the 7 M6 tracks that a gcell has elsewhere over an SRAM (run 012). Each such crossing
holds five stacks, 0.384 um (six M7 tracks) apart along the strap, so the
copies stay on free M7 tracks and their M8 patches keep their spacing. The
four added stacks end in a plain V8 cut, since the strap-wide V8 pad of the
first would stand out of the strap. The extra stacks take no further M6
track, since they land on the M6 track of their stripe. The context file
stands under an M9 pair, so both of its supplies are crossed, and the next
pairs fall on the row segments west and east of it.

6.2 Static drop
---------------

The limit is 2.5% of 0.7 V, 17.5 mV on each rail. Resistances are the
kit's estimation values: M1 70.4 and M2 46.2 ohm/um for the 18 nm rails
(27.9 ohm/um in parallel), 17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2
for V6 and V7 and 6.3 for V8. A rail stack (V2 to V8) is 80.7 ohm and an
SRAM stripe stack (V4 to V8) 46.3 ohm. The M9 straps are the pins and are
taken as drop-free.

A rail is fed by its net's straps every L = 11.136 um and carries the
current of one row height (0.27 um), i = J x 0.27 um, where J is the cell
current per area. The worst drop, midway between two stacks, is

``dV = i (r L^2 / 8 + L R_stack) = i (27.9 x 124.0 / 8 + 11.136 x 80.7) = i x 1,331 ohm um``

With the cell power spread over the 26,946 um2 of rows, a budget of
17.5 mV allows i = 13.1 uA/um, or 0.9 W of cell power at 0.7 V. The pitch
is therefore set by the tiles (section 3), not by the drop. At 100 mW of
cell power, for example, the rail drop is 1.9 mV, and the budget alone
would allow a pitch of about 50 um.

A macro's current enters its M4 stripes at their middle and runs along
the stripe to the stacks. At the workload, a context file draws 7.8 mW
(11.2 mA on each net, 2 mW of it the locked macro allowance) through 16 or
17 fed stripes of each net, and an SRAM 7.0 mW (10.0 mA) through 17. With a
single stack at each crossing, a stripe's path would be a 46.3 ohm stack and
up to 9.3 ohm of stripe, and the context files would drop about 39 mV. Five
stacks a crossing bring a context file's stripe to about 17 ohm and an
SRAM's to about 17 ohm over its two crossings, some 12 mV and 10 mV.

7 Clocks
========

7.1 clk_core
------------

``clk_core`` enters at the middle of the south edge and is built as one
tree of LVT buffers (BUFx4, BUFx8 and BUFx12, BUFx12 at the root), with
sink clusters of up to 24 registers within 40 um and a skew bound of 30 ps.
The tree reaches the three rows of tiles from the south through the gap
between the two columns. Placement prices the clock wires with the clock
value of the fitted wire table, weighted over M2 to M7, and global route
times the clock nets on their extraction from a trial route
(implementation flow, sections 6 and 7).

The RTL holds 23 clock gates: one for each bank's placed and flushed
pipelines, two for each bank's SACK queue, and one for each row register
of the SACK collector. Each gate drives a subtree of its own, balanced
against the ungated registers.

7.2 SRAM clock pins
-------------------

The tree builder would put the SRAMs on a macro tree of their own, clocked
well before the registers. Their clock pins are therefore taken off before
the tree is built. Each SRAM then gets a clock buffer of its own (a
BUFx12, or a BUFx4 as given below), placed 3 um outside its pin edge, which keeps the SRAM's 25 fF clock pin
off the tree, whose stages were sized without it. Joined to the tree
directly, the pins slowed a tree buffer to 229 ps, and the registers below
it missed hold by 221 ps.

An SRAM is clocked ahead of its partner registers, the registers that
launch its inputs or capture its read data, by a planned lead measured at
SS from the mean of their clock arrivals. The lead and its window are given
in the following table.

=============  ========  ========================================================
Figure         Value     Reason
=============  ========  ========================================================
planned lead   100 ps    served in run 017, where the tree met every margin
lowest lead    60 ps     covers the 50 ps hold of the SRAM inputs, with the
                         8 ps hold uncertainty, so that they need no hold buffers
highest lead   140 ps    stays well under the 218 ps clock-to-output of the read
                         data, whose hold at the partners the lead spends, and
                         under the 200 ps that broke the address setup
=============  ========  ========================================================

The buffer's input is tapped from the tree net within 100 um whose arrival,
with the buffer's delay, comes nearest the planned lead, at a cost of
0.25 ps for each um of new clock wire, and a net that would leave the lead
more than 30 ps from the plan is taken only when no other is left. A tree
net feeds two SRAM buffers at most. Taps that miss the target by more than
15 ps are chosen again with the buffer's measured delay, up to six times.
Where no net in reach brings a BUFx12 within 30 ps of the plan, the buffer
becomes a BUFx4, some 35 ps slower, which reaches the earlier nets. The
tree stage stops with an error if any SRAM then lies outside the window. The flow reports
each SRAM's lead after the tree and on the extracted final layout, and the
project's check holds both to the window.

Taps chosen by depth alone (the parent of the leaf buffer nearest the SRAM,
or the root where the tree was shallower) gave leads from -49 to 254 ps.
In run 021 such a tap put bank 0's flushed SRAM on the root net, 270 ps
ahead of its partners, and the tree stage's hold repair then found 718
failing ends and inserted 2,452 hold buffers. Three of them sat on the
worst setup path and cost 86.7 ps of it.

7.3 clk_cfg
-----------

``clk_cfg`` reaches 79 registers of the register port's side of the
crossing, all in the south band, through a small tree of its own.

8 Scan
======

The plain flip-flops (DFFHQN) are replaced by muxed-D scan flip-flops of
the same drive and threshold (SDFH) right after the floorplan. Both store
the complement of D on QN, so the function is unchanged while ``scan_en``
is low. ``scan_en`` joins every scan enable at the swap and gets a buffer
tree of its own in placement repair. Case analysis holds ``scan_en`` and
``scan_mode`` in both modes and hides the slew of their nets, so after
every timing repair the electrical repair runs once more with the case
values lifted. Before extraction it keeps 15% of the slew limit in hand.

The chains are stitched by location after global placement. The flops are
ordered in bands 8 um high from south to north, running west to east and
back in turn, and cut into chains of equal length. The stages of each
synchronizer stay together and in order, so that every stage feeds only
the next one and no chain ends on a first stage. The spare flops
(section 10) are stitched with the others. The chains of release 2.0 are
listed below.

==========  ===============  ==============
Chains      Registers        Flops a chain
==========  ===============  ==============
0 to 14     ``clk_core``     1,001 or 1,002
15          ``clk_cfg``      79
==========  ===============  ==============

Each chain runs from ``scan_in[k]`` to ``scan_out[k]``. SDFH has only a QN
output, so each chain inverts at every flop.

Once the clock tree is built, the ``clk_core`` chains are cut again in the
order of the tree: the leaves are taken depth first from the clock port,
and the flops of a leaf from west to east. Most links then join two flops
on one leaf, and the rest join sibling leaves, so a link's hold no longer
pays the skew and derates of two distant subtrees. The chain lengths stay
as listed, synchronizers stay whole, and each chain runs in the direction
that brings its ends nearer to its ports. The wires from the chain ends to
the scan ports are buffered afterwards. The ``clk_cfg`` chain keeps its
order.

9 Timing closure
================

Setup is read at SS and hold at SS and FF after every stage. Each stage
must leave the setup margin given in the following table, which covers
what the later stages are known to take.

==================  ==============  ==============================================
Stage               Setup margin    Covers
==================  ==============  ==============================================
placement           +70 ps          clock skew and the routing detours
clock tree          +40 ps          routing detours and coupling
global route        +20 ps          the detailed router's detours
extraction          0 ps            nothing, the parasitics are final
==================  ==============  ==============================================

The placement and global-route stages time the design on estimated wires.
Their resistance and capacitance per unit length come from a table fitted
to this block's extraction (CASEMENT-SRE implementation flow, section 6), so
that the global-route estimate and extraction agree at the median of the
1,000 worst setup ends (+1.4 ps in run 012, +14.6 ps with the kit's table).

Hold is repaired at both corners to 10 ps of slack while the wires are
estimated, against the estimates' error on short paths, and hold repair may
spend setup slack only down to the stage's margin. Scan shift is timed with
its own constraints. Its hold is checked on the extracted layout, and the
misses there are repaired by an ECO on the routed database with no margin,
since the wires are then extracted. In run 011 only the first stages of the
two reset synchronizers missed shift hold, and a 10 ps margin had made the
ECO add 511 buffers to ends that met; without it the ECO adds a few.

10 Spare cells
==============

10.1 Content
------------

A late functional change is to be made in metal only, with every base layer of
the released layout kept. The layout therefore carries spare cells from
placement on, in clusters of fourteen cells. The content of a cluster is
given in the following table.

===============  =====  ===============================================
Cell             Count  Reason
===============  =====  ===============================================
INVx2, LVT       2      inversion, and the true output of a spare flop,
                        since SDFH has only QN
NAND2x1, LVT     2      any function, with the NOR gates
NOR2x1, LVT      2      any function, with the NAND gates
AOI21x1, LVT     1      enables and synchronous clears in one stage
OAI21x1, LVT     1      enables and synchronous sets in one stage
AOI22x1, LVT     1      a 2:1 multiplexer with an inverter, such as a
                        register's load or hold
XOR2x2, LVT      1      counter bits and comparisons
BUFx4, LVT       1      a long new wire or a fan-out to several banks
SDFHx1, RVT      2      state
TIELOx1, RVT     1      the tie of every spare input of the cluster
===============  =====  ===============================================

The gates have the smallest drive that synthesis may use (the kit's
sub-unit drives are barred), since a spare drives a short wire to nearby
loads. A metal-only change can neither resize a cell nor change its
threshold, so the spare gates are LVT and give the speed that the resizer
would otherwise provide. LVT is not counted against the SLVT share. The
spare flops are the block's own scan flop, with the drive and threshold of
almost every register, so that their chain links hold like the others.
They have no reset. No register of the block has a clear pin, its resets
being synchronous, so a new register takes its reset through a spare gate
on D. The ratio of 5.5 gates to a flop follows the last change, which had
4.4 synthesized gates to a register, many of them complex gates that take
two spares each.

10.2 Count and spread
---------------------

The core is cut into squares of 20 um, and every square whose rows cover a
quarter of it or more gets one cluster, at the row site nearest its
centre, so that a cell seldom lies more than 20 um from a cluster.
Further clusters are placed over the units that the last change touched. Release 1.3's
CTRL change (305 cells, of which 57 registers) added 3 registers and a few
gates on each bank's SACK path and 42 registers in the register block,
32 of them the ``SACK_SUPPRESSED`` counter. A unit's placed cells are cut
into equal slices along its longer extent, and a cluster stands at the cell
nearest the median of each slice. The clusters are listed in the following
table.

==================================  ========  ======  =====  =====
Group                               Clusters  Gates   Flops  Cells
==================================  ========  ======  =====  =====
grid of 20 um squares               77        847     154    1,078
SACK builder of each bank           2 each    110     20     140
SACK collector                      2         22      4      28
register block                      16        176     32     224
total                               105       1,155   210    1,470
==================================  ========  ======  =====  =====

The plan is sized for a change of that kind and size. In the delivered
build, 80% of the register block's cells lie in an area of 33 x 15 um at
the south-east corner, and 21 clusters stand within 10 um of it: 42 flops
and 231 gates, against the 42 registers and about 190 synthesized gates of
the CTRL change's register part. Each bank's SACK path has its own 4 flops
and 22 gates, against the 3 registers and few gates of that change, and the
4 grid clusters of its channel beside them. A change that needs more than
this near one unit takes spares from farther away, over longer wires, or
takes a change of the base layers.

10.3 Connections
----------------

Every input of a spare gate and the D input of each spare flop are joined
to the tie net of their cluster, which one TIELOx1 drives. A change cuts a
pin off the tie net and routes the new signal to it, and joins an output,
which is left open, to its new loads. Both are edits of wires and vias
alone. The inputs are tied through a cell rather than to the rails, and
one tie cell for each cluster keeps every tie net within its cluster.

The spare flops are clocked by ``clk_core`` ahead of the clock tree, so
the tree builder takes them as sinks and balances them with the registers
around them. A new register then needs no clock wire. They are stitched
into the scan chains with every other scan flop, with SE on ``scan_en``,
so the shift test covers a spare before a change puts it to use. Taking a
spare into a change leaves its chain link as it is.

Repair and resizing must leave the spares as placed. The gates, the tie
cells and the tie nets are marked don't-touch. The flops are not, because a
don't-touch flop stops the tree builder (ODB-0370). They stay as they are
all the same, since a tied D starts no path and their only loads are scan
inputs. The spare check (section 10.4) holds the final layout to the
planned cell types.

10.4 Area and check
-------------------

The spares are made after global placement and ahead of the scan stitch.
Global placement so runs as without them, and legalization moves only
their neighbours, by a few sites. The outline is unchanged. The
utilization with and without the spares is given in the following table.

=============================  ==============  ==============
Quantity                       Without spares  With spares
=============================  ==============  ==============
spare cells                    0               1,470
spare area                     0               197.5 um2
starting utilization           61.2%           61.6%
placed cells, placement        80,569          82,078
design area, placement         28,724 um2      28,944 um2
utilization, placement         65.8%           66.3%
placed cells, final            83,011          84,950
utilization, final             66.4%           67.0%
=============================  ==============  ==============

The starting utilization adds the spare area to the synthesized cell and
macro area of section 2. The other figures come from run 026, two layouts of
``rtl/`` in the same flow, one of them without spares. At placement the
layout with spares has 1,509 more cells and 220 um2 more design area, of
which the spares are 1,470 cells and 197.5 um2. In the final layout it has
1,939 more cells and 231 um2 more, the clock tree and repair having added
430 cells more than without spares.

Every spare instance is named ``spare_GROUP_N_KIND``, for example
``spare_regs_3_xor0``. ``scripts/check_spares.py`` counts the spares of a
layout by cell type and area against this plan, a grid cluster in the area
of its square's centre, since the site nearest that centre can fall on
either side of an area's edge (a layout of release 2.1 put one south of
bank 0's tile where release 2.0 had it inside), and fails where a cluster
is incomplete, an input is floating or tied elsewhere, an output has a
functional load, a spare flop is off the ``clk_core`` tree or ``scan_en``,
or an extra cluster stands more than 10 um from the cells of its unit.
