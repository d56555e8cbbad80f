# CASEMENT-SRE

CASEMENT-SRE is the persistence-aware selective retransmission engine of
one 400G NIC port. For every open message it tracks which packets of a
256-packet window have been placed in host memory and which have been
flushed to persistence. It sends the placed map to the transmit scheduler
as SACKs, and it releases FLUSH and ATOMIC_WRITE responses once every
earlier packet of the message is persistent. The block is one flat level,
`casement_sre`, on ASAP7 at 1.05 GHz, with `NUM_BANKS` = 5 banks of 64
messages and 15 SRAMs.

![Layout of release 1.3, the change database of run 024 (the run 021 layout of release 1.2 with the CTRL change joined): SRAM tiles in three rows named by bank, standard cells coloured by unit, pins on the west, east and south edges](doc/layout.png)

**Status: not signed off.** Release 1.2 is the layout of run 021 (commit
`0268cfb`). Its whole run (run 021, from a fresh clone with an empty build
folder and the locked limits beside the checkout) gave `SIGNOFF PASS
casement_sre: 30 passed`, the lock among them, and its release run (run
022, on that build and commit) gave `SIGNOFF PASS casement_sre: 31
passed`, the lock and the record among them. Every project check passed
but the slack correlation between global route and extraction: 7 of the
1,000 worst paths differ by more than 25 ps, from 25 in release 1.1. That
miss stands in `signoff/pending` after six attempts (runs 012, 016, 019
and 023). The fifth attempt changed the design: the SACK builder decodes
its map in quarters, each from its own copy of the commit PSN (design
specification 4.6). The sixth (run 023) tried double spacing and the
layers M5 to M7 for the long nets of the worst paths, and the router's
factor for lone and crowded wires, on the run 021 layout; none was better,
and none is in the flow.

## Targets and results

The figures come from run 021, the whole sign-off run of commit
`0268cfb` from a fresh clone with an empty `build/`, unless the table
names another run. Timing is at SS (0.63 V, 100 C) and FF with 5% OCV and
10% on the SRAMs, whose Liberty is typical only, so every path through an
SRAM is an estimate.

| Target | Limit | Result | Source |
|---|---|---|---|
| clk_core setup, functional, SS / TT / FF | 952 ps, 30 ps uncertainty | +39.8 / +169.7 / +218.1 ps | sign-off, slack |
| hold at SS / TT / FF, both modes | 8 ps uncertainty | +30.0 / +20.0 / +11.9 ps | sign-off, slack |
| scan shift at 100 MHz, setup at SS | 10 ns | +4.52 ns | sign-off, slack |
| setup margin after placement, CTS, global route, extraction | +70, +40, +20, 0 ps | +127.9, +40.3, +34.5, +33.4 ps | own check |
| port budgets, drivers, loads, clock skew | locked limits | met (port skew 14 ps) | sign-off, sdc and clocks |
| outline | 3:2 at 61%, die 45,310 to 45,770 um2 | 255.96 x 170.64 um core, 61.2% at start, 66.5% final; die 45,539 um2 | sign-off, goals and placement |
| pin sides, macro orientation, chains | floorplan plan | met | own checks |
| M7: one track in three kept empty | 1,356 tracks | 1,356 empty in the layout and open in the abstract | own checks |
| signal layers | M1 to M7 | met | sign-off, routing |
| static IR drop | 2.5% per rail | 1.74% | sign-off, ir |
| slew, capacitance, fanout | Liberty and SDC | met | sign-off, electrical |
| SLVT share | at most 25% | 4.9% | own check |
| global-route capacitance against extraction | median within 10% | 1.062 (12,545 nets over 20 um) | own check |
| slack against extraction, 1,000 worst paths | within 25 ps | **7 paths over** (median -1.3, largest -45.6 ps; by end 6, largest -39.0 ps); 26 and 115 at densities 0.68 and 0.72 (run 019) | own check |
| global-route overflow | no edge over the reduced capacity | 0 edges (also at densities 0.68 and 0.72 in run 019) | router |
| placements and flushes per 1,000 cycles | 1000 each | 1000 and 1000 | bench, workload |
| placement to SACK, flush to response | 8 and 10 cycles | 7 and 9 | bench, latency |
| placed instances | about 80,000 | 84,265 placed cells and 15 macros | sign-off, placement |
| router violations, DRC, LVS | none | 0, pass, pass | sign-off |
| coverage | 90% lines and branches | 100% and 99.3% | sign-off, coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off, mutants |
| review faults R1 to R5, S1 to S4, C1 | each fails the bench | 10 of 10 caught | sign-off, faults |
| equivalence, scan shift, four-state and random-start resets | pass | pass (16 chains) | own checks |
| hand-off views | rebuilt equal, checked | 4 of 4 rebuilt equal; abstract, SDC and models pass | sign-off, rebuilt; view checks |
| power at the workload | recorded | 134.7 mW (TT) | sign-off, power |

The bank count was set from the first synthesis: 8 banks gave 110,600
synthesized cells and about 142,000 placed instances, so 5 banks were
taken as the count nearest the planned 80,000 (run records 001 and 004).
The plan's 24 SRAMs are therefore 15.

## Closed and open

Closed: the specification, its review table and the two protocol models;
the RTL, frozen at commit `ad95ea3` but for assertions that start after
reset, and for the copies of the commit PSN and the SACK queue's spare
valid bit that run 019 added for the slack correlation (design
specification 4.6, review table section 6); every check of the sign-off
command, including ten faults that bring back the review's high-severity
cases; equivalence of the synthesized and final netlists to the RTL; scan
shift through all 16 chains; random-start simulations; the stage margins,
SLVT share, utilization, M7 reservation and capacitance correlation; the
hand-off views (LEF abstract, Liberty at SS, TT and FF, resolved SDC of each
mode, netlist, SPEF, GDS) with their checks; the integration notes and the
flow document.

Open, in `signoff/pending`: the slack correlation between global route
and extraction (7 of the 1,000 worst paths in run 021, 25 in run 017). Run
019 timed the 5,000 worst paths of the run 017 layout on the estimate and
found the misses gathered in the wide fan-outs of a bank, most of them from
the commit PSN into the SACK builder. Copies of that register for each
quarter of the SACK map took that group out, but the misses move with the
layout to the next wide fan-out: at placement densities 0.68 and 0.72 the
same design gave 26 and 115 paths over, against 21 and 36 for release 1.1.
The global routes match the detailed routes in length; the error is the
capacitance per um, which follows a net's neighbours, light in crowded
channels and heavy over the SRAMs (run 016). On the run 021 layout the 7
paths left over fall in 6 pairs of start and end groups (run 023). Double
spacing on the 211 long nets of the worst paths gave 70 paths over, since
the estimate prices the rule lighter than extraction does (0.773 against
0.880 of the nets' former capacitance); the layers M5 to M7 gave 45 and
left the nets' error as it was; and the share of crowding that the router
gives each net correlates with the extraction's error at 0.04 only.

Closed in run 016 and held in runs 017 and 021: the global-route overflow (0 edges,
from 8), since the router takes whole tracks from each gcell edge and no
longer cuts M4 and M6.

One mutant survives (bank 1's release-queue count); a proof shows it changes nothing at the bank's ports (review table, row M1).

## Release

Release 1.2 is the layout of run 021 (commit `0268cfb`), handed over as
the best routed database and **not signed off**. It is better on the slack
correlation than release 1.1 (7 paths over against 25) and no other
figure fails.

- `make signoff SIGNOFF_ARGS="--record -j 4"` from a fresh clone of
  `0268cfb` with an empty `build/` and the locked limits beside the
  checkout (run 021): SIGNOFF PASS, 30 checks, the lock among them; the
  project's checks all passed but the slack correlation; exit 2.
- `signoff run signoff/casement_sre.toml --release -j 4` on that build and
  commit (run 022): SIGNOFF PASS, 31 checks, the lock and the record of 19
  figures among them.

Run 020, the first whole run of that design, failed the sign-off's
port-buffer item (sack_ready), which the ECO stage now mends. The commits
after `0268cfb` add run records and documents only.

Release 1.1 was the layout of run 017 (commit `3ec3c72`), with the same
row open (25 paths over); its whole run (run 017) and release run (run
018) gave SIGNOFF PASS with 30 and 31 checks. It stays buildable from its
commit.

- Open: the slack correlation row of `signoff/pending`. A release allows
  nothing open, so that bar stays failed.
- Views: `views/casement_sre.lef` and `views/casement_sre_{ss,tt,ff}.lib`,
  committed and proved equal to the rebuild; the GDS, netlist, SPEF of each
  corner and the hand-off SDC of each mode come from `make views` and are
  not committed. The integration notes give their use.

Release 1.0 was the layout of run 014 (commit `bf2ead0`), with two rows
open (slack correlation and global-route overflow); its release run
(run 015) gave SIGNOFF PASS with 30 checks.

## Use

The test command is `bash .ci/run`. It installs what it uses and runs the
function checks of the sign-off command (lock, design, bench, coverage,
mutants), the reference-model tests, the random-start runs and the
release-count proof, the flow at full size through detailed routing with
its gate, the early sign-off run and the floorplan check, equivalence, the
scan-shift and the reset checks, and ends with a line of passed and failed
steps.

| Command | Result |
|---|---|
| `make final` | synthesis, floorplan, placement, clock tree, routing, ECO, extraction under `build/flow/casement_sre/` |
| `make views` | hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, resolved SDC of each mode |
| `make view-checks` | abstract, hand-off SDC, timing-model and clock-insertion checks of the views |
| `make signoff` | the whole flow, the sign-off command, then the project's own checks |
| `make own-checks` | stage margins, correlation of estimates with extraction (the 1,000 worst extracted paths timed again on the estimate), floorplan, scan and M7 checks |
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
| `tests/` | scan-shift and reset benches, fault patches, the release-count proof and the bad cases of the own checks |
| `views/` | committed abstract and timing models, generated by `make views` |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and the records of the runs that decided something |
