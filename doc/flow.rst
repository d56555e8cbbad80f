.. ============================================================================
.. flow.rst : implementation flow of casement_sre and its library
.. ============================================================================

==================================
CASEMENT-SRE implementation flow
==================================

1 Flow
======

``casement_sre`` is built as one flat level on ASAP7 by a Tcl flow that make
drives. Make runs synthesis and then one layout session for each stage, and
each stage opens the database that the stage before it saved. The layout
scripts keep to OpenROAD's commands. The tool that runs each step, and its
version, is given in Tools, sections 1 and 2.

The flow is also a library for other blocks, which bring a set-up,
floorplan, supply, clock, ECO, constraints and sign-off configuration
(section 3). All results lie under ``build/flow/casement_sre/``, in one
folder for each stage. A layout stage saves its database there as
``STAGE/casement_sre.odb`` with a DEF beside it, which sign-off, the
pictures and the scripts read. Each stage also leaves its log and wall time
(``place.log``, ``place.time``), and the log's last 20 lines are shown when
a stage fails.

2 Stages
========

2.1 Layout stages
-----------------

``make`` runs the stages below in order, from synthesis to the final
stage, and ``make STAGE`` stops after the stage named. The final stage's
DEF and GDS are the released layout. The work of each stage is given in
the following table.

==========  ==========================================================================================
Target      Work
==========  ==========================================================================================
synth       synthesis against the functional constraints at SS, with the don't-use list of section 4
floorplan   outline, tiles and pins, taps, supply mesh, M7 reservation, grid check, scan flop swap
place       timing-driven global placement at a density of 0.70, spare cells (floorplan specification,
            section 10), scan stitching by location, port buffers, electrical repair, setup repair to
            the placement margin, SLVT cap
cts         clock trees, SRAM clock taps chosen by arrival, chains cut again in tree order,
            electrical repair, setup repair, and hold repair that may spend setup only down to the
            clock-tree margin
route       clock extraction on a trial detailed route that is taken back, global route with the
            layer adjustments, then inside one incremental global route the lanes' strong port
            drivers and repeaters, the setup, hold and held-net repair with the clock nets on their
            extraction and the legalization, then antenna repair,
            saved as ``grt``, then detailed routing, which is refused while setup misses by more than
            10 ps
eco         for the functional mode and then the shift mode, extraction and timing at SS and FF, and
            where a check misses, repair with no margin and the touched nets routed again
final       fill, final database and netlist, extraction and timing
==========  ==========================================================================================

The nets under case analysis (``scan_en``, ``scan_mode``) are repaired once
more in every stage from placement to the ECO, with the mode's case values
lifted, since a held net shows the repair no slew. Before extraction that
repair keeps 15% of the slew limit in hand, and in the ECO none.

Each layout stage saves ``casement_sre.odb`` and ``casement_sre.def`` in
its folder, and synthesis saves ``synth/casement_sre.v``. The reports beside
them are given in the following table, where ``MODE`` is ``func`` or
``shift``.

===========================  =================================================================================
Folder                       Reports
===========================  =================================================================================
place                        timing.tsv, setup_paths.rpt, setup_ends.rpt
cts                          timing.tsv, setup_paths.rpt, hold_paths.rpt
grt                          timing.tsv
route                        congestion.rpt, congestion_repaired.rpt, setup_paths_grt.rpt, hold_paths_grt.rpt,
                             grt_capacitance.tsv, grt_setup_slack.tsv, clock.spef, grt_ss.spef, grt_ff.spef,
                             drc.rpt
eco                          MODE.spef, MODE_eco.spef, hold_paths_MODE.rpt, extracted_capacitance.tsv,
                             extracted_setup_slack.tsv, extracted_setup_paths.tsv, path_slack.tsv, drc.rpt
extract_MODE, eco_MODE       timing.tsv
final                        casement_sre.v, casement_sre.spef, timing.tsv, setup_paths.rpt, hold_paths.rpt
===========================  =================================================================================

A ``timing.tsv`` holds the worst setup slack, total negative slack and worst
hold slack at SS and FF. When the functional extraction meets both checks at
both corners, the routed database is copied to ``eco`` unchanged. The ECO's
hold paths, second SPEF and router report appear only for a mode that was
repaired. The ECO writes its database before it extracts again, and so does
the final stage, because extraction drops the router's patches from the
session.

2.2 Other targets
-----------------

The targets that follow the layout, or check it, are given in the following
table.

===============  ===========================================================================================
Target           Result
===============  ===========================================================================================
gds              ``final/casement_sre.gds``, streamed by KLayout from the final DEF with the kit's cell
                 layouts, in which the two fake memories stay empty cells
views            the GDS, the LEF abstract, timing models at SS, TT and FF (one session for each corner,
                 from constraints without the driving cell) and the hand-off SDC of each mode, in ``views/``
signoff          the GDS, the views and the synthesis, then the sign-off command on
                 ``signoff/casement_sre.toml`` with own-checks, scan-flush, xprop, equiv, random-start,
                 view-checks and saturate-top run beside it, failing if any part fails
                 (``SIGNOFF_ARGS=--record`` writes ``runs/signoff.csv``)
own-checks       the stage margins, the global-route estimate against extraction, the floorplan,
                 threshold, utilization and M7 targets on the routed DEF, the SRAM clock leads and the
                 spare cells, each of which must fail once on a broken copy (``own-checks-bad``,
                 ``check-sram-clocks-bad``, ``check-spares-bad``)
layer-rc         the wire RC table of the estimates (section 6)
route-compare    global against detailed routes of the data nets on the worst paths (section 7)
pictures         the placed and final layouts and the routed wires, drawn from the DEF files, and the
                 congestion map from the global router's report
ci-flow          the flow through detailed routing, the gate of the routed layout against the pending list,
                 the early sign-off run, the floorplan check with its bad case, ``check-sram-clocks-bad``,
                 and the spare check with its bad case on the routed DEF
early            the sign-off command on the placed DEF, whose best verdict is PARTIAL
saturate-top     the two near-the-top benches of the counters that stop, on ``rtl/``;
                 ``saturate-top-bad`` must fail both on counters without the stop
check-floorplan  the floorplan and scan targets on the placed DEF, which ``check-floorplan-bad`` must fail
check-sram-      each SRAM's clock lead over its partner registers at SS after the tree and on the extracted
clocks           final layout, against the window of the floorplan and clocking specification, section 7.2;
                 part of own-checks, and ``check-sram-clocks-bad`` must fail it with one SRAM on the root
check-spares     the spare cells of the released DEF against the plan of the floorplan specification,
                 section 10; ``check-spares-bad`` must fail a layout with a spare removed, an input floating
                 and an output loaded
===============  ===========================================================================================

2.3 Reruns
----------

A stage runs again only when the content of its inputs changes, never for a
date, so a fresh checkout of unchanged files rebuilds nothing. Each stage
has a stamp in ``build/flow/casement_sre/stamps/STAGE.sha``, which holds the
sha256 of its inputs' hashes. Make recomputes it on every call and rewrites
it only when it differs, and the stage's database depends on the stamp
alone. A stage whose database comes out unchanged therefore leaves the next
stage alone, since that stage hashes the database itself. The GDS and the
views follow the final DEF as ordinary make rules.

The inputs of each stage, from the Makefile's variables, are given in the
following table. The common set is ``flow/tech/asap7.tcl``,
``flow/tech/asap7_rc.tcl``, the block's ``setup.tcl`` and the layout tool's
hooks in ``tools/hooks/``.

==========  ==========================================================================================
Stage       Inputs
==========  ==========================================================================================
synth       the RTL files listed in design.json, constraints/func.sdc, flow/tech/asap7.tcl, the
            synthesis script, and the value of ``NUM_BANKS``
floorplan   synth/casement_sre.v, asap7.tcl, asap7_rc.tcl, setup.tcl, constraints/func.sdc, the block's
            floorplan.tcl and pdn.tcl, flow/scan/swap.tcl, flow/stages/floorplan.tcl
place       floorplan/casement_sre.odb, flow/scan/stitch.tcl, flow/stages/place.tcl, the common set
cts         place/casement_sre.odb, the block's clock.tcl, flow/scan/order.tcl, flow/stages/cts.tcl,
            the common set
route       cts/casement_sre.odb, flow/stages/route.tcl, the common set
eco         route/casement_sre.odb, the block's eco.tcl, flow/stages/eco.tcl, constraints/shift.sdc,
            the common set
final       eco/casement_sre.odb, flow/stages/final.tcl, the common set
==========  ==========================================================================================

Note that ``constraints/func.sdc`` is hashed by synthesis and the floorplan
only. The later stages read it too, but see a change to it only through a
changed database.

2.4 Metal-only change
---------------------

The metal stage makes the SATURATE change on the routed database of
release 2.0 with the spare cells that it carries (floorplan and clocking
specification, section 10). No cell is added, moved, resized or removed,
and fill does not change, so only metal and via layers differ.

The stage is not part of the build. It runs with ``make FLOW=metal`` at
commit ``598b994``, where the comparison with release 1.2
(``tests/compare/``, ``rtl/release_1_2.patch``) and the proof against
release 2.0 (``tests/formal/release_2_0.sby``) also run. Its files stay in
the tree: ``flow/stages/metal.tcl``, ``flow/casement_sre/metal.tcl``,
``scripts/metal_patch.py``, ``scripts/metal_splice.py``,
``scripts/compare_metal.py``, ``scripts/merge_register_copies.py`` and
``scripts/spef_subset.py``.

``scripts/metal_patch.py`` builds the patch at named nets of the base
netlist, which the block's ``metal.tcl`` lists with what each one carries,
and reuses the base's logic. Each counter's increment is stopped between
its register and the adder. The increment's loads are followed through
inverters and buffers to the adder's gates, and only those gates move to
the stopped increment, so that a buffer or register that also feeds a scan
input keeps its scan link. An increment bit whose adder gates take its true
value is stopped by one AOI21 with SATURATE and bit 31. One whose gates take
its complement is stopped by an OAI21 with the complements, behind an
inverter that makes the true increment. The new CTRL bit copies the load,
hold and reset terms of bits 0 and 1. Bit 2 of the read data ORs SATURATE
into the read multiplexer's term for CTRL, bit 1 adds the ID decode, and
bit 0 drops that decode from the term that it shares with PARAMS. Each gate
is mapped onto a spare of the type that it needs, the nearest free one to
its pins, with the tightest paths first. A gate whose type has no spare
within reach takes a second form from NAND2 and NOR2 gates.

The spares are flops of the smallest drive. One of them driving every
counter's stop made SATURATE 100 ps later than the increments, on paths with
60 ps to spare, so SATURATE is held in its register and eight copies, each
beside three of its loads. Every copy loads the same D, so they agree one
cycle after any write. The register and the copies keep their clock and
scan links. Base cells whose outputs lose every load stay in place with
their inputs driven as before, and ``patch.txt`` lists them with the
patch's budget by cell type, the spares taken and each one's farthest pin.

The stage applies the edit list to the final database and routes the nets
whose pins changed. A router left free moves neighbours and clock trunks,
so the routing runs in a scratch session read from a DEF in which every
other net is a special net with its shapes as special wires, and spacing
blockages stand in for the clock nets' wider rule. The new wiring is then
spliced into the patched DEF and loaded into the database, which is
checked for violations, saved as ``metal`` and compared with the base. The
settings and their reasons are given in the following table.

======================  =======  ==================================================================
Setting                 Value    Reason
======================  =======  ==================================================================
metal_layers            M2-M4    the lowest layers that carry the patch's joins of up to 25 um
metal_reach             25 um    the register block's 16 clusters and the nearest grid clusters
metal_saturate_loads    3        loads of each copy of the SATURATE register
metal_own_top           150 ps   below this slack a counter's stop takes bit 31 through a spare
                                 inverter of its own rather than the base's small one
======================  =======  ==================================================================

Note that the router routes a touched net whole. A base net that ran above
M4 and whose pins changed, such as an increment that crosses the die from
its event source, loses its upper wires and is routed again on M2 to M4,
so M5 to M7 lose shapes while no shape is added above M4. ``patch.txt``
lists those nets.

3 Block files
=============

The files that a block provides are given in the following table, with
what they hold for ``casement_sre``. The stage scripts find them through
``BLOCK``, which the Makefile exports.

===============================  ============================================================================
File                             Content
===============================  ============================================================================
flow/casement_sre/setup.tcl      the technology set-up, sourced first, then the block's name, build folder
                                 (which must match the Makefile's), netlist, SDC, macros and 8 threads, the
                                 placement density, the 10 ps allowance before detailed routing, the 15% slew
                                 margin of held nets, and the procs that read views, open and save stages,
                                 repair held nets and write the stage reports
flow/casement_sre/floorplan.tcl  outline, tracks, tiles, macros and pins, and the M9 strap positions for the
                                 mesh
flow/casement_sre/pdn.tcl        supply mesh and macro stacks
flow/casement_sre/clock.tcl      clock trees and the SRAM clock buffers, tapped by arrival
flow/casement_sre/sram_clocks    the SRAMs' planned clock lead and its window, and the report of each
.tcl                             SRAM's lead over its partner registers
flow/casement_sre/port_drivers   strong drivers on the event lanes' long input wires, with repeaters where
.tcl                             such a wire reaches a gate of logic more than 40 um away (integration
                                 notes, section 7.2)
flow/casement_sre/eco.tcl        repair on extracted parasitics and the nets to route again
constraints/func.sdc             functional mode, read by every stage
constraints/shift.sdc            scan-shift mode, read by the ECO
design.json                      RTL files, clocks, resets, bench, macros
signoff/casement_sre.toml        sign-off files, macros, modes, inserted ports, allowed findings, crossings
                                 and faults, with its limits file included and the pending list beside it
===============================  ============================================================================

The block inherits ``flow/tech/asap7.tcl`` (section 4) and the stage scripts
``flow/stages/*.tcl``. It also inherits the scan scripts
``flow/scan/*.tcl``, which swap the flops, stitch the chains by location
after placement and cut them again in tree order after the clock tree. These
expect a ``scan_en`` net, ports ``scan_in[k]`` and ``scan_out[k]``, and 15
chains on ``clk_core`` with one on ``clk_cfg``. A block with other clocks or
chains needs scan scripts of its own. The analysis scripts
``flow/analysis/*.tcl`` measure the estimate's wire length by layer (section
6) and write the worst setup and hold paths as JSON.
``flow/tech/asap7_rc.tcl`` is inherited only until the block has a routed
layout, from which the table must be made again.

4 Technology set-up
===================

``flow/tech/asap7.tcl`` holds what all blocks share, and each entry only
removes cells or tightens what the kit gives. The entries and their reasons
are given in the following table. The entries marked in the last column
rest on this block's layout or runs, and a block that inherits them
must measure them again.

==============================  ==========================  ==========================================================  =====
Entry                           Value                       Reason                                                      Block
==============================  ==========================  ==========================================================  =====
kit files, site                 kit LEF and Liberty,        from the kit
                                site asap7sc7p5t
tap_cell, tie_*                 TAPCELL, TIEHIx1, TIELOx1   from the kit
make_kit_tracks                 the kit's track script      from the kit
vts                             R, L, SL                    the kit's three threshold flavours
libs,ss and libs,ff             SS 0.63 V 100 C,            setup at SS, hold at FF
                                FF 0.77 V 25 C
dont_use                        ``*x1p*``, ``*xp*``         cells below unit drive crowd the pin tracks (kit list)
dont_use                        ``SDF*``, ``ICG*``          scan flops come only from the scan swap and clock gates
                                                            only from the RTL (kit list)
dont_use                        ``DFFHQx4``                 it has no scan twin, so every register must map to DFFHQN
dont_use                        ``DFFASRHQN*``              no scan flop has a set or clear pin
dont_use                        ``DFFL*``                   every register clocks on the rising edge
dont_use                        ``DHL*``, ``DLL*``          latches occur only inside clock gates
clock_buffers, clock_root       BUFx4, x8 and x12 LVT,      LVT keeps the insertion delay, and the OCV paid on it,
                                root BUFx12 LVT             short without counting against the SLVT share
slvt_cap                        0.25 of the instances       SLVT leaks several times more than LVT
report_threshold_mix            share of each flavour       prints the share against the cap
tap_distance                    25 um                       keeps each cell within the kit's 30 um well-tie distance
macro_row_halo                  2 um each way               taps and end caps fit beside a macro
pin_layers_*                    M4 and M6 east and west,    none written (CASEMENT-SRE floorplan and clocking
                                M5 north and south          specification, section 4)
grt_adjustment                  M2 0.16, M3 and M5 0.10,    free tracks that the detailed router cannot use and the     yes
                                M4 and M6 none, M7 0.05     global router does not see, and one track a gcell edge
                                                            is more than M4 and M6 need
signal_layers, clock_layers     M2 to M7, M4 to M7          M8 and M9 carry only the supply mesh
reserved_layer, reserved_every  every third M7 track        kept for the top level's buses
reserve_tracks                  10 nm blockage on each      the narrow blockage keeps the via landings on the
                                reserved track, made after  neighbouring tracks out of its end-of-line window, and the
                                the mesh                    mesh generator drops a macro grid's stacks where a
                                                            blockage lies
set_kit_rc                      kit values, M8 8.4 and      the kit gives M8 and M9 no value, which stops drop          yes
                                M9 8.9 ohm/um, then the     analysis, and its other values over-priced this block's
                                fitted table                global-route estimate by 15 ps of setup at the median
                                                            (14.6 ps in run 011)
setup_margin,place              +70 ps                      placement misses the clock skew and routing detours         yes
setup_margin,cts                +40 ps                      the tree is known, the routing detours are not              yes
setup_margin,grt                +20 ps                      global routes miss coupling and the detailed router's       yes
                                                            detours
setup_margin,final              0 ps                        extracted parasitics are final                              yes
hold_margin                     10 ps                       the estimate's error on short paths
hold_margin,final               0 ps                        the error is gone on extracted wires, and in shift mode     yes
                                                            10 ps made the final repair pad about 500 ends that met
                                                            hold for two that missed (511 hold buffers in run 010)
rcx_rules                       kit extraction rules        from the kit
fill_cells                      FILLER and FILLERxp5 of     fill follows routing, and the M1 of a decap cell could
                                each flavour, no decap      come too close to the routed wires
==============================  ==========================  ==========================================================  =====

The router adjustments were measured on a routed layout of this block by
``scripts/layer_usage.py``, and the set-up does not name its run. The global
router already takes out the supply wires, the macros and the M7
reservation. It does not see the detailed router's packing limit, which left
about a tenth of the free tracks empty in the densest 1% of 2.16 um squares
(4% on M7), nor the cells' pin pads on M2 (6%). The router takes whole
tracks from each 0.57 um gcell edge, so the smallest cut costs one of about
twelve M4 tracks (8%) or nine M6 tracks (11%), while the densest squares of
run 014 left 7% of M4 and 9% of M6 empty. M4 and M6 are therefore not cut.
The stacks under the M9 straps take M6 tracks where they cross a channel
mouth, and there the rounded-off track left the global routes of run 014
one track short on 8 edges. The removal of
supply stacks from the reserved tracks is described in the CASEMENT-SRE
floorplan and clocking specification, section 5.1.

5 Setup margins
===============

5.1 Losses between stages
-------------------------

Each stage repairs setup to its margin, and ``make own-checks`` holds the
worst setup slack at SS after placement, the clock tree, global route and
the final extraction to +70, +40, +20 and 0 ps. The margins were set before
the first clock tree ran (run 002 already held placement to +70 ps). They
have been kept because every stage figure recorded since run 007 meets its
margin, and section 5.2 holds them against the losses below.

The worst setup slack at SS after each stage, in ps, is given in the
following table for each run that reached more than one stage. A loss is
the earlier figure less the later one, and a negative loss is a gain. The
extracted column is the functional timing of the final stage, after the
shift-mode ECO, except in the row of run 008 before the ECO. Rows of later
runs are added at the end.

=======================  =======  =======  =======  =========  =========  =======  =========
Run                      Place    CTS      GRT      Extracted  Place to   CTS to   GRT to
                                                               CTS        GRT      extracted
=======================  =======  =======  =======  =========  =========  =======  =========
005                      +108.9   +5.5                         103.4
007 first route          +114.6   +40.7    +26.2               73.9       14.5
007, 008 before ECO      +102.3   +40.9    +62.1    +67.4      61.4       -21.2    -5.3
008 after ECO            +102.3   +40.9    +62.1    +34.4      61.4       -21.2    27.7
010 (checks of 011)      +94.7    +50.1    +61.1    +65.3      44.6       -11.0    -4.2
012 trial 11             +110.0   +56.4    +37.7    +42.8      53.6       18.7     -5.1
012 trial 13             +110.0   +51.6    +56.2    +32.6      58.4       -4.6     23.6
013                      +104.0   +57.8    +100.5   +99.0      46.2       -42.7    1.5
014                      +108.0   +54.2    +43.6    +58.2      53.8       10.6     -14.6
017                      +108.0   +54.2    +41.5    +45.8      53.8       12.7     -4.3
020                      +127.9   +40.3    +34.5    +33.4      87.6       5.8      1.1
=======================  =======  =======  =======  =========  =========  =======  =========

Run 005 built the first tree on the placement of run 004. The first route
of run 007 was made on the placement of run 006, and its second route
(context files on tracks) gave the same figures. The delivered layout of
run 007 (rows of tiles apart) was extracted in run 008. Run 011 rebuilt
nothing and read the layout of run 010. Runs 006 and 009 have no row,
since run 006 records the clock-tree stage alone and run 009 the final
layout alone. Run 017 kept the placement and trees of run 014 and
routed again. Run 020 is the first layout with the map parts (design
specification, section 4.6): its placement kept 20 ps more, and its clock
tree, built on that placement, lost 34 ps more than run 017's.

5.2 Margins
-----------

The extraction margin is 0 ps, because the extracted parasitics are final.

At the worst end, the extraction read better than the global-route estimate
in both runs that reached it, by 5.3 ps (run 008, before the shift-mode ECO)
and by 4.2 ps (run 010, after it). Single ends scatter more. Extraction read
the 1,000 worst ends better by a median of 10.9 ps in run 008 and 14.6 ps in
run 011, and by up to 51.3 and 41.8 ps. Those runs estimated wires with the
kit's values, which over-priced the estimate, and cut the global router's
capacity by round numbers (half of M2, 30% of M3 and 20% of M4 to M7,
run 007), so they do not yet test the +20 ps kept at global route for
coupling and the detailed router's detours. Rows of run 012 and later rest
on the fitted table of section 6. With it, global route and extraction
agreed within 1.5 ps at the worst end in run 013, and extraction read up to
23.6 ps worse in trial 13 of run 012, whose table was fitted with the
estimate's own vias; the +20 ps holds both. Note that the shift-mode ECO of run 008
took 33 ps of functional setup, more than this margin, while the ECO still
repaired hold to 10 ps. Global route had ended 42.1 ps above the margin in
that run, and the final layout met setup at +34.4 ps.

The clock-tree margin must hand global route its +20 ps together with what
global route loses. The largest such loss was 14.5 ps (run 007, first
route), when global route added 2,379 hold buffers. Its sum with the
global-route margin is 34.5 ps, which the +40 ps covers with 5.5 ps in
hand. With the rows of tiles apart, global route added 584 hold buffers
and gained 21.2 ps (run 007), and it gained 11.0 ps in run 010.

The placement margin does not carry the clock-tree margin, because the
clock-tree stage repairs setup itself. It covers what the propagated tree
costs before that repair acts. In run 005, with the SRAM clock pins behind
separate buffers, the slack fell from +108.9 to +64.7 ps straight after the
tree (44.2 ps), and the timer gave the tree a skew of 63 ps with derates,
which the +70 ps covers. The losses over the whole stage are larger in run
007 (73.9 and 61.4 ps), because the stage's repairs may spend setup down to
the +40 ps margin, and there the stage ended at +40.7 and +40.9 ps. In run
010, which ended 10.1 ps above the margin, the stage lost 44.6 ps, close to
the 44.2 ps of run 005. The losses over the stage are therefore bounds from
above on the cost of the tree itself. The 103.4 ps of run 005 was lost
before hold repair was held to the margin (run 006), when it added 10,612
hold buffers.

6 Wire RC of the estimates
==========================

Placement and global route time the design on estimated wires, whose
resistance and capacitance come from ``flow/tech/asap7_rc.tcl``. The kit's
values came from other designs and over-priced this block's global-route
estimate, so the table is fitted to the block's extraction, and it is
generated rather than edited. The current table is the fit on the layout
of run 011, made with the kit's values. A second fit, on the layout that the
first one gave, differed by at most 3% a layer but moved the placement, and
its layout missed the slack correlation by more (CASEMENT-SRE run 012).

``make layer-rc RC_SOURCE="run NNN"`` makes the table in two steps from the
routed database and the functional extraction of the ECO stage, which the
flow must have reached. ``RC_SOURCE`` names the run in its header.

``flow/analysis/estimate_lengths.tcl`` opens the global-route database and
estimates the parasitics once for each layer, with 1 fF/um on that layer
and nothing elsewhere. Each net's wire capacitance then reads its estimated
length on the layer. A column for the clock wire value and one with the
kit's values follow, in ``build/layer_rc/estimate_lengths.tsv``.

``scripts/derive_layer_rc.py`` reads each signal net's routed length by
layer and its vias by cut layer from the routed DEF, and its total
capacitance and resistance from the SPEF. It first fits the physical values
by least squares on the relative error, over nets of 5 um or more. It then
fits each layer's estimate value, which makes the estimate's length on
the layer give the extracted wire, with the vias taken out of the
resistance at their fitted values. The placement values of signal and
clock wires are the physical values weighted by each kind's routed length.
The script fails when fewer than 1,000 nets match.

The fitted values are given in the following table, against the values
that extraction gives by routed length. The fit covers 32,705 signal nets
of the layout of run 011, with a median of extracted over fitted of 1.038
for capacitance and 1.083 for resistance.

=====  ============  ============  ============  ============  ===============
Layer  Estimate R    Estimate C    Routed R      Routed C      Share of the
       (ohm/um)      (fF/um)       (ohm/um)      (fF/um)       estimated wire
=====  ============  ============  ============  ============  ===============
M2     21.4          0.179         29.7          0.199         8.4%
M3     22.8          0.146         31.3          0.160         20.2%
M4     15.9          0.171         18.0          0.199         20.2%
M5     17.7          0.149         19.0          0.186         22.3%
M6     12.7          0.162         11.9          0.166         24.3%
M7     14.2          0.203         12.5          0.157         4.6%
=====  ============  ============  ============  ============  ===============

The cut values, from the routed vias, are 17.2, 17.0, 17.1, 11.7, 11.7 and
8.1 ohm for V1 to V6. Placement prices signal wires at 20.6 ohm/um and
0.179 fF/um, and clock wires at 22.7 ohm/um and 0.178 fF/um. The clock
trunks remain about 17% heavier in the estimate than in extraction, since
they run among fewer neighbours than the signal nets of the fit, so the
global-route stage times them on their extraction (section 7).

The table holds this layout's layer shares, detours and via counts, so a
block that inherits the flow must make it again from its own routed layout.
The table is an input of every layout stage, and a new table therefore
runs the flow again from the floorplan.

7 Estimate against extraction
=============================

The specification holds the global-route estimate to extraction in two
figures: the median capacitance of the nets over 20 um within 10%, and the
slack of the 1,000 worst setup paths within 25 ps. ``scripts/correlate.py``
measures both in ``make own-checks``.

The route stage keeps the estimate that it timed as SPEF
(``route/grt_ss.spef`` and ``grt_ff.spef``), because a new estimate from the
saved guides differs from it by up to 6 ps at an end. The ECO stage writes
the 1,000 worst setup paths of the functional extraction at SS, each with
every pin and transition, to ``eco/extracted_setup_paths.tsv``.
``flow/analysis/retime_paths.tcl`` then opens the global-route database with
the stage's estimate and times each path again through exactly those pins
and transitions, into ``eco/path_slack.tsv``. The check passes or fails on
the difference of each path. The worst slack of each end in each timing is
printed beside it as a note, since there the two timings may compare
different paths. The JSON path reports of ``flow/analysis/path_points.tcl``
read the same estimate, so the per-end figure of
``scripts/slack_breakdown.py`` counts as the check does.

The wire table is fitted to signal nets, and it priced the clock trunks,
which run at double spacing among fewer neighbours, about 17% heavy. That
put 22 to 27 ps on each of the launch and capture clocks (CASEMENT-SRE run
014). The route stage therefore times the clock nets at global route on
their extraction from a trial detailed route of the whole design, which is
taken back before the signals are routed again (``route/clock.spef``).
Every full estimate is followed by the clock SPEF, and repair re-estimates
only the nets that it changes. Clock wires routed and extracted ahead of
the signals came out about 40% light, since the wires beside, above and
below them were still missing, and keeping such pre-routed clock wires in
the layout made the slack correlation worse (CASEMENT-SRE run 016).

The signal nets get no non-default rule and no layer range of their own.
Double spacing on the 211 nets of 30 um or more on the worst paths, which
the estimate prices lighter than extraction does, and the layers M5 to M7
for the same nets both put more paths over 25 ps (70 and 45, against 7;
CASEMENT-SRE run 023).

``make route-compare`` compares the global and detailed routes of the data
nets on the worst paths of each end that differs by more than 25 ps: length
by layer and vias (``scripts/route_compare.py``, with
``flow/analysis/net_routes.tcl``). ``scripts/clock_arrivals.py`` gives the
launch and capture clock differences from two JSON path reports.
