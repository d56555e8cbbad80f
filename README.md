# CASEMENT-SRE

CASEMENT-SRE is the persistence-aware selective retransmission engine of
one 400G NIC port. For every open message it tracks which packets of a
256-packet window have been placed in host memory and which have been
flushed to persistence. It sends the placed map to the transmit scheduler
as SACKs, and it releases FLUSH and ATOMIC_WRITE responses once every
earlier packet of the message is persistent. The block is one flat level,
`casement_sre`, on ASAP7 at 1.05 GHz, with `NUM_BANKS` = 5 banks of 64
messages and 15 SRAMs.

![Layout of release 2.0 as make builds it from rtl/ at this line of commits: SRAM tiles in three rows named by bank, standard cells coloured by unit, the 105 clusters of spare cells in pink, pins on the west, east and south edges](doc/layout.png)

**Status: not signed off.** Release 1.3 is the routed database of release
1.2 (the run 021 layout) with the CTRL change of release 1.3 joined to it
by an ECO: the `CTRL` register, which suppresses the SACKs of duplicate or
late placements, and the `SACK_SUPPRESSED` counter (interface
specification, section 4.4). Its whole run (run 024, commit `c62900d`,
from a fresh clone with an empty build folder and the locked limits beside
the checkout) gave `SIGNOFF PASS casement_sre: 31 passed`, the lock and the
frozen check against release 1.2 among them. Its release run (run 025, on
that build and commit) gave `SIGNOFF PASS casement_sre: 32 passed`, the
lock and the record among them. Every project check passed but the
slack correlation between global route and extraction: on the change
database 5 of the 1,000 worst paths differ by more than 25 ps,
against 7 in release 1.2. That miss stands in `signoff/pending` after six
attempts (runs 012, 016, 019 and 023) and was not worked on for release
1.3.

Release 2.0 is being laid out from `rtl/` itself through the whole flow,
as the next tape-out base: its SRAM clock taps are now chosen by arrival,
which took the tree stage's hold repair from 718 failing ends and 2,452
buffers (run 021) to a few dozen, and it carries 1,470 spare cells for a
later change in metal only (floorplan specification, sections 7.2 and 10;
run 026). A seventh attempt at the slack correlation (run 026) adopted
nothing. Its whole run and release run are still to be made, so the
figures below remain those of release 1.3.

## Targets and results

The figures come from run 024, the whole sign-off run of commit `c62900d`
from a fresh clone with an empty `build/`, on the change database of
release 1.3, unless the table names another run. Timing is at SS (0.63 V,
100 C) and FF with 5% OCV and 10% on the SRAMs, whose Liberty is typical
only, so every path through an SRAM is an estimate.

| Target | Limit | Result | Source |
|---|---|---|---|
| clk_core setup, functional, SS / TT / FF | 952 ps, 30 ps uncertainty | +40.0 / +170.2 / +219.0 ps | sign-off, slack |
| hold at SS / TT / FF, both modes | 8 ps uncertainty | +26.3 / +20.0 / +11.8 ps | sign-off, slack |
| scan shift at 100 MHz, setup at SS | 10 ns | +4.52 ns | sign-off, slack |
| setup margin after placement, CTS, global route, extraction | +70, +40, +20, 0 ps | +127.9, +40.3, +34.5, +33.4 ps (release 1.2's stages); +33.1 ps after the change | own check |
| port budgets, drivers, loads, clock skew | locked limits | met (port skew 14 ps) | sign-off, sdc and clocks |
| outline | 3:2 at 61%, die 45,310 to 45,770 um2 | 255.96 x 170.64 um core, 61.2% at start, 66.6% final; die 45,539 um2 | sign-off, goals and placement |
| release 1.2 kept by the change | ports, pins, pin order, outline, placement | kept; 307 cells added, 0 moved or resized, 849 nets rerouted | sign-off, frozen |
| pin sides, macro orientation, chains | floorplan plan | met (16 chains of 79 to 1,019 flops) | own checks |
| M7: one track in three kept empty | 1,356 tracks | 1,356 empty in the layout and open in the abstract | own checks |
| signal layers | M1 to M7 | met | sign-off, routing |
| static IR drop | 2.5% per rail | 1.74% | sign-off, ir |
| slew, capacitance, fanout | Liberty and SDC | met | sign-off, electrical |
| SLVT share | at most 25% | 4.9% | own check |
| global-route capacitance against extraction | median within 10% | 1.063 (12,608 nets over 20 um) | own check |
| slack against extraction, 1,000 worst paths | within 25 ps | **5 paths over** (median +2.7, largest -45.7 ps); release 1.2: 7 | own check |
| global-route overflow | no edge over the reduced capacity | 0 edges (release 1.2's routes, run 021) | router |
| placements and flushes per 1,000 cycles | 1000 each | 1000 and 1000 | bench, workload |
| placement to SACK, flush to response | 8 and 10 cycles | 7 and 9 | bench, latency |
| placed instances | about 80,000 | 84,572 placed cells and 15 macros | sign-off, placement |
| router violations, DRC, LVS | none | 0, pass, pass | sign-off |
| coverage | 90% lines and branches | 100% and 99.3% | sign-off, coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off, mutants |
| review faults R1 to R5, S1 to S4, C1, and the CTRL change's X1 to X3 | each fails the bench | 13 of 13 caught | sign-off, faults |
| release 1.2 against 1.3 with CTRL at 0 | equal at every output | 8 of 8 runs equal | release comparison |
| equivalence, scan shift, four-state and random-start resets | pass | pass (16 chains) | own checks |
| hand-off views | rebuilt equal, checked | 4 of 4 rebuilt equal; abstract and SDC pass; model comparison passes once it reads the released database (`27b9078`) | sign-off, rebuilt; view checks |
| power at the workload | recorded | 134.8 mW (TT) | sign-off, power |

The bank count was set from the first synthesis: 8 banks gave 110,600
synthesized cells and about 142,000 placed instances, so 5 banks were
taken as the count nearest the planned 80,000 (run records 001 and 004).
The plan's 24 SRAMs are therefore 15.

## Closed and open

Closed: the specification, its review table and the two protocol models;
the RTL of release 1.3, which is that of release 1.2 (commit `ad95ea3` with
the copies of run 019) and the CTRL change, reviewed apart from its making
(review table, section 7); every check of the sign-off command, including
13 faults; the release comparison of 1.2 and 1.3 with CTRL at 0, and a
proof that suppression never changes a bank's memory writes; equivalence
of the synthesized and final netlists to the RTL; scan shift through all
16 chains; random-start simulations; the stage margins, SLVT share,
utilization, M7 reservation and capacitance correlation; the hand-off
views with their checks; the integration notes and the flow document.

Open, in `signoff/pending`: the slack correlation between global route
and extraction, 5 of the 1,000 worst paths on the change database and 7 on
release 1.2 (run 021), 25 in release 1.1. Run 019 found the misses in the
wide fan-outs of a bank, and the copies of the commit PSN for each quarter
of the SACK map took the largest group out, but the misses move with the
layout to the next wide fan-out (26 and 115 paths over at densities 0.68
and 0.72). The error is the capacitance per um, which follows a net's
neighbours (run 016); double spacing, the layers M5 to M7 and the router's
crowding factor did not help (run 023). On the change database three of
the five misses run through the change's own suppression gates, where
extraction is faster than the estimate.

Listed misses and weaknesses of runs 024 and 026:

- The view checks failed in the run, because the flat port timing read
  release 1.2's database while the models came from the change database;
  fixed in `27b9078`, after which they pass on the same layout.
- Leaf 165 of the clock tree took 25 of the change's 57 registers, and the
  clock at its other 18 registers came 22.4 ps later at SS, which raised the
  input hold that `plc_data` asks of the level above from 291.2 to 324.8 ps.
  Every slack and budget still passes. The change stage now bounds the
  clock load that a change adds to one leaf (3.0 fF within 20 um; flow
  document, section 2.4): on release 1.3's inputs the worst shift falls to
  6.9 ps, which is still over the 5 ps that the bound aims at, and the
  bound was fitted on that one change. Release 1.3's database was not
  rebuilt.
- The picture of release 1.3 gave 84,677 cells in its header against the
  84,572 placed cells of sign-off: it counted by instance name, and the
  change stage had put back 105 fill cells under names of its own. The
  picture now leaves out fill, taps and end caps by their cell type, and
  counts 84,572 on that layout.
- On the new base without spares the slack correlation gave 41 of the
  1,000 worst paths over 25 ps at density 0.70, and 77 and 65 at 0.68 and
  0.72, against 7 in run 021 (run 026).
- A suppressed placement's map write cannot be seen at the ports (review
  finding D4); the proof covers it only with `sack_ready` high or equal room
  in both banks.

One mutant survives (bank 1's release-queue count); a proof shows it changes
nothing at the bank's ports (review table, row M1).

## Release

Release 1.3 is the change database of run 024 (commit `c62900d`): the
routed database of release 1.2 with the CTRL change joined by the change
stage. It is **not signed off**, because the slack correlation row is
open. Every other check passed.

- `make signoff SIGNOFF_ARGS="--record -j 4"` from a fresh clone of
  `c62900d` with an empty `build/` and the locked limits beside the
  checkout (run 024): SIGNOFF PASS, 31 checks, the lock and frozen among
  them; the project's checks passed but the slack correlation and the view
  checks' model comparison (section above); exit 2.
- `signoff run signoff/casement_sre.toml --release -j 4` on that build and
  commit (run 025): SIGNOFF PASS, 32 checks, the lock, frozen, 13 of 13
  faults and the record among them; 8,224 s, exit 0.

The commits after `c62900d` fix two analysis scripts and add records and
documents. What each build makes is given below.

| Release | Commit | Built by | Layout |
|---|---|---|---|
| 2.0 | this line of commits | `make`: `rtl/` from synthesis to the final stage, with the SRAM taps by arrival and the spare cells | whole run still to be made |
| 1.3 | `c62900d` | `make` on that commit (its release build): release 1.2 laid out from `rtl/` and `rtl/release_1_2.patch`, then the change stage | change database, run 024 |
| 1.2 | `0268cfb` | `make final` on that commit, or `make final` on `c62900d` | run 021 layout |
| 1.1 | `3ec3c72` | `make final` on that commit | run 017 layout |
| 1.0 | `bf2ead0` | `make final` on that commit | run 014 layout |

Views: `views/casement_sre.lef` and `views/casement_sre_{ss,tt,ff}.lib`
of release 1.3, committed and proved equal to the rebuild; the GDS,
netlist, SPEF and the hand-off SDC of each mode come from `make views` and
are not committed. The integration notes give their use and the register
map.

## Use

The test command is `bash .ci/run`. It installs what it uses and runs the
function checks of the sign-off command (lock, design, bench, coverage,
mutants), the reference-model tests, the random-start runs, the release
comparison, the release-count and suppression proofs, the flow of `rtl/`
at full size through detailed routing with its gate (`FLOW=rtl`), the early
sign-off run and the floorplan check, equivalence, the scan-shift and the
reset checks, and ends with a line of passed and failed steps.

| Command | Result |
|---|---|
| `make` | `rtl/` laid out from synthesis to the final database under `build/flow/casement_sre/` (`FLOW=rtl`, the default) |
| `make FLOW=change` | the recipe of release 1.3 under `build/flow/casement_sre_change/`: release 1.2's RTL laid out by the current flow, then the change stage; not release 1.3 itself, which its commit builds |
| `make views` | hand-off views of the released database: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, resolved SDC of each mode |
| `make view-checks` | abstract, hand-off SDC, timing-model and clock-insertion checks of the views |
| `make signoff` | the build, its GDS and views, the sign-off command, then the project's own checks |
| `make own-checks` | stage margins, correlation of estimates with extraction, floorplan, scan and M7 checks, SRAM clock leads and spare cells |
| `make check-sram-clocks`, `make check-spares` | each SRAM's clock lead against its window, and the spares against their plan; the `-bad` targets must fail |
| `make FLOW=change change-registers`, `change-leaf-bad` | clock leaf, arrival and slack of the change's registers; the change stage stopped by a leaf bound that no leaf meets |
| `make release-compare` | release 1.2's RTL and `rtl/` side by side in the bench's random runs with CTRL at 0 |
| `make suppress-proof` | proof that suppression never changes a bank's memory writes |
| `make layer-rc` | refits the estimates' wire RC to the routed layout (by hand; see the flow document) |
| `make route-compare` | global against detailed routes of the data nets on the worst paths that miss the slack correlation |
| `make path-groups` | the 5,000 worst extracted paths timed again on the estimate, grouped by start and end register and by wire share |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make scan-flush`, `make xprop`, `make equiv`, `make random-start` | scan shift, four-state reset, equivalence and random-start checks |
| `make pictures` | layout, routed and congestion pictures from the DEF files |

The flow reads the ASAP7 platform from `$FLOW_HOME/platforms/asap7` and
runs KLayout's Python as `$PYTHON_EXE`, as the machine sets them. The project needs the `signoff` command, which is its sign-off and judges
the design, and the synthesis, layout, simulation and equivalence tools
listed with their versions in `tools/README.rst`. OpenROAD's timer,
Verilator, KLayout, SymbiYosys and rumur do the rest. `build/` holds every
result and is not committed.

## Contents

| Path | Content |
|---|---|
| `doc/` | design, interface, floorplan and clocking specifications, implementation flow, protocol models, review table, integration notes |
| `rtl/` | SystemVerilog RTL and the behavioural models of the two kit macros |
| `tb/` | self-checking testbench with its reference model |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | Tcl flow: technology set-up and its fitted RC table, block set-up, floorplan, supply, clock, stages, scan, analysis sessions |
| `scripts/` | the flow's own measurements, checks and pictures |
| `tests/` | scan-shift and reset benches, the release comparison, fault patches, the release-count and suppression proofs and the bad cases of the own checks |
| `views/` | committed abstract and timing models, generated by `make views` |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and the records of the runs that decided something |
