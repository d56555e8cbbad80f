# CASEMENT-SRE

CASEMENT-SRE is the persistence-aware selective retransmission engine of
one 400G NIC port. For every open message it tracks which packets of a
256-packet window have been placed in host memory and which have been
flushed to persistence. It sends the placed map to the transmit scheduler
as SACKs, and it releases FLUSH and ATOMIC_WRITE responses once every
earlier packet of the message is persistent. The block is one flat level,
`casement_sre`, on ASAP7 at 1.05 GHz, with `NUM_BANKS` = 5 banks of 64
messages and 15 SRAMs.

![Layout of release 2.1, run 033: SRAM tiles in three rows named by bank, standard cells coloured by unit, the spare clusters in pink, pins on the west, east and south edges](doc/layout.png)

**Status: not signed off.** Release 2.1 (`rtl/`: `ID` 32'h5352_4502,
with the SATURATE bit of `CTRL`) is laid out from synthesis by `make`.
Its whole run, run 033 (commit `9bba38a`, a fresh clone with an empty
build folder and the locked limits beside the checkout), gave
`SIGNOFF PASS` from the sign-off command (30 checks passed; frozen,
antenna, levels and record not applicable). One of the project's own
checks stays open in `signoff/pending`: the slack correlation (60 of the
1,000 worst paths over 25 ps).

## Targets and results

The figures come from run 033, the whole sign-off run of commit
`9bba38a` from a fresh clone with an empty `build/`, on the layout
of release 2.1. Timing is at SS (0.63 V, 100 C) and FF with 5% OCV and
10% on the SRAMs, whose Liberty is typical only, so every path through an
SRAM is an estimate. Run 033 gives each figure against run 031, the
same layout before the route stage's strong port drivers.

| Target | Limit | Result | Source |
|---|---|---|---|
| clk_core setup, functional, SS / TT / FF | 952 ps, 30 ps uncertainty | +71.3 / +157.3 / +196.1 ps | sign-off, slack |
| hold at SS / TT / FF, both modes | 8 ps uncertainty | +32.3 / +20.3 / +12.2 ps | sign-off, slack |
| scan shift at 100 MHz, setup at SS | 10 ns | +4.54 ns | sign-off, slack |
| setup margin after placement, CTS, global route, extraction | +70, +40, +20, 0 ps | +138.5, +58.5, +42.3, +54.1 ps | own check |
| SRAM clock lead over its partner registers at SS | 60 to 140 ps | 81.4 to 114.9 ps after extraction | own check |
| port budgets, drivers, loads, clock skew | locked limits | met (clock skew 38.9 ps, port skew 17.8 ps) | sign-off, sdc and clocks |
| outline | 3:2 at 61%, die 45,310 to 45,770 um2 | 255.96 x 170.64 um core, 61.3% at start with the spares, 66.9% final; die 45,539 um2 | sign-off, goals and placement |
| spare cells | the floorplan specification's plan | 105 clusters, 1,470 cells, every input tied | own check |
| pin sides, macro orientation, chains | floorplan plan | met (16 chains of 79 to 1,002 flops) | own checks |
| M7: one track in three kept empty | 1,356 tracks | 1,356 empty in the layout and open in the abstract | own checks |
| signal layers | M1 to M7 | met | sign-off, routing |
| static IR drop | 2.5% per rail | 1.76% | sign-off, ir |
| slew, capacitance, fanout | Liberty and SDC | met | sign-off, electrical |
| SLVT share | at most 25% | 4.6% | own check |
| global-route capacitance against extraction | median within 10% | 1.064 (12,178 nets over 20 um) | own check |
| slack against extraction, 1,000 worst paths | within 25 ps | **60 paths over** (median -1.6, largest +69.2 ps); run 031: 62; release 2.0: 63; release 1.3: 5 | own check |
| global-route overflow | no edge over the reduced capacity | 0 edges | router |
| placements and flushes per 1,000 cycles | 1000 each | 1000 and 1000 | bench, workload |
| placement to SACK, flush to response | 8 and 10 cycles | 7 and 9 | bench, latency |
| placed instances | about 80,000 | 84,811 placed cells (1,470 of them spares) and 15 macros | sign-off, placement |
| router violations, DRC, LVS | none | 0, pass, pass | sign-off |
| coverage | 90% lines and branches | 100% and 99.0% | sign-off, coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off, mutants |
| faults: review findings R1 to R5, S1 to S4 and C1, the changes' X1 to X6, and the faults F1 and F2 (review table, section 9) | each fails the bench | 18 of 18 caught | sign-off, faults |
| equivalence, scan shift, four-state and random-start resets | pass | pass (16 chains) | own checks |
| hand-off views | rebuilt equal, checked | 4 of 4 rebuilt equal; abstract, SDC and model checks pass (the hold of arr_, plc_ and fls_ within its explained bound, up to 13.6 ps) | sign-off, rebuilt; view checks |
| power at the workload | recorded | 136.5 mW (TT) | sign-off, power |

The bank count was set from the first synthesis: 8 banks gave 110,600
synthesized cells and about 142,000 placed instances, so 5 banks were
taken as the count nearest the planned 80,000 (run records 001 and 004).
The plan's 24 SRAMs are therefore 15.

## Closed and open

Closed: the specification, its review table and the two protocol models;
the RTL of release 2.1, with the SATURATE change reviewed apart from its
making (review table, section 8), the near-the-top benches of the
counters that stop, four mutants of the stop killed near the top and
induction proofs of the stop for each event width; the class of a flush
completion or request against the commit PSN that every earlier update of
its message in the bank leaves (interface specification, section 5.1;
bench test `window_advance`), and the arrival and rejection counters,
counted from the word that the port takes (section 4.1; bench test
`counters_backed_up`), each with a fault patch that the bench catches;
the route stage's incremental global route, open across its repairs and
the legalization, and its strong drivers and repeaters on the event lanes'
long input wires; every check of the sign-off command on release 2.1 (run
033), including 18 faults; a proof that suppression never changes a bank's
memory writes; equivalence of the synthesized and final netlists to the
RTL; scan shift through all 16 chains; random-start simulations; the
stage margins, SRAM clock leads, spare cells, SLVT share, utilization, M7
reservation and capacitance correlation; the hand-off views with the
abstract, SDC and timing-model checks; the integration notes and the flow
document.

Open, in `signoff/pending`:

- The slack correlation between global route and extraction: 60 of the
  1,000 worst paths on release 2.1 (run 033), 62 on the same layout
  before the strong port drivers (run 031), 63 on release 2.0 (run 027),
  5 on release 1.3's change database (run 024) and 7 on release 1.2 (run
  021). The misses are nets that many of the worst paths share (19 of the
  60 run from a bank's `flushed_m_psn` into its flushed words, 13 from the
  SACK builder's commit copies into its head entries), whose extracted
  capacitance and via count lie between 0.74 and 1.10 of the estimate from
  one layout to the next, so a whole group crosses 25 ps together. Seven
  attempts (runs 012 to 026) each helped at one or two of the placement
  densities 0.68, 0.70 and 0.72 and lost at the others. The strong port
  drivers took the misses on the lanes' port paths from 20 to 4.

Listed misses and weaknesses:

- The lanes' input registers stand 114 to 177 um from their pins, not in
  the west band that the floorplan specification plans for them; the
  route stage drives their wires with strong buffers and repeaters
  instead. Holding them in the west band closed the model comparison too,
  but lost the slack correlation and stage margin (run 032).
- The timing models are written by the router's timer, which takes the
  early delay of the AO32x1 in front of each lane's skid registers up to
  13 ps lower than the sign-off timer, so they ask up to 13.6 ps more hold
  on `arr_`, `plc_` and `fls_` inputs than the block needs (safe side;
  the comparison accepts up to 18 ps there, integration notes, section
  7.2).
- A placement accepted up to 2 cycles after a flush completion of its
  message can be classed before that flush's advance (interface
  specification, section 5.1).
- A FLUSH or ATOMIC_WRITE request accepted 2 or more cycles after a flush
  completion of its message is sure to see that flush only where the
  block's queues were empty and no command of its bank was in progress as the flush was
  accepted (interface specification, section 5.5). A bank that has waited
  for response room or for a command takes flush completions and requests
  in turn, so such a request can be classed before the flush and held
  pending where it would have been answered at once.
- The bench's window run takes 100.5 us of its 150 us watchdog. The
  requests that the design takes before the flush of the same message
  (accepted 0 or 1 cycles after it) are checked to be dropped and never
  answered, but which of the two orders the design takes is its choice.
- `ID` reads 32'h5352_4502 as it did for the metal-only version of
  release 2.1 (runs 029 and 030), which was never delivered.
- A spare taken into use must be renamed to the name that synthesis gives
  its new function, or the equivalence step takes it off and the spare
  check counts it (integration notes, section 8.4).
- A suppressed placement's map write cannot be seen at the ports (review
  finding D4); the proof covers it only with `sack_ready` high or equal
  room in both banks.
- One mutant survives (bank 1's release-queue count); a proof shows it
  changes nothing at the bank's ports (review table, row M1).

## Release

Release 2.1 is the layout that `make` builds from this checkout, run 033.
It is **not signed off**, since a project check stays open. Release 2.0
(runs 027 and 028, `SIGNOFF PASS` from the sign-off command, with the
slack correlation open) was the best database before it.

| Release | Commit | Built by | Layout |
|---|---|---|---|
| 2.1 | `c3fff4c` and later | `make`: `rtl/` from synthesis to the final stage, with the strong port drivers | run 033 |
| 2.1, before the port drivers | `ef6c659` to `63b0a91`, but for the trials `0c89b6c` and `75d4123` | `make` on those commits | run 031 |
| 2.1, metal only (not delivered) | `598b994` | `make` on that commit: release 2.0's final database, then the metal stage | runs 029 and 030 |
| 2.0 | `8df32da` to `b2fafdb` | `make` on those commits: `rtl/` of release 2.0 from synthesis, with the SRAM taps by arrival and the spare cells | run 027 |
| 1.3 | `c62900d` | `make` on that commit: release 1.2 laid out from `rtl/` and `rtl/release_1_2.patch`, then the change stage | change database, run 024 |
| 1.2 | `0268cfb` | `make final` on that commit | run 021 layout |
| 1.1 | `3ec3c72` | `make final` on that commit | run 017 layout |
| 1.0 | `bf2ead0` | `make final` on that commit | run 014 layout |

The metal stage of release 2.1, its patch and comparison, the comparison
with release 1.2 and the proof against release 2.0 stay in the tree
(`flow/stages/metal.tcl`, `flow/casement_sre/metal.tcl`,
`scripts/metal_patch.py`, `scripts/metal_splice.py`,
`scripts/compare_metal.py`, `scripts/merge_register_copies.py`,
`scripts/spef_subset.py`, `rtl/release_1_2.patch`, `tests/compare/`,
`tests/formal/release_2_0.sby`) but are outside the build and CI; they run
with `make` at commit `598b994`.

Views: `views/casement_sre.lef` and `views/casement_sre_{ss,tt,ff}.lib`
of release 2.1, committed and compared with the rebuild by the sign-off
command (run 033); the GDS, netlist, SPEF and the hand-off SDC of each
mode come from `make views` and are not committed. The integration notes
give their use and the register map.

## Use

The test command is `bash .ci/run`. It installs what it uses and runs the
function checks of the sign-off command (lock, design, bench, coverage,
mutants), the reference-model tests, the random-start runs, the
near-the-top benches with their mutants, the release-count, suppression
and counter-stop proofs, the flow at full size through detailed routing
with its gate, the early sign-off run, the floorplan, SRAM clock and spare
checks with their bad cases, equivalence, the scan-shift and the reset
checks, and ends with a line of passed and failed steps.

| Command | Result |
|---|---|
| `make` | release 2.1 under `build/flow/casement_sre/`: `rtl/` from synthesis to the final database |
| `make views` | hand-off views of the final database: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, resolved SDC of each mode |
| `make view-checks` | abstract, hand-off SDC, timing-model and clock-insertion checks of the views; `compare-models-bad` must fail three skewed arcs |
| `make signoff` | the build, its GDS and views, the sign-off command, and beside it the project's own checks |
| `make own-checks` | stage margins, correlation of estimates with extraction, floorplan, scan and M7 checks, SRAM clock leads and spare cells |
| `make check-sram-clocks`, `make check-spares` | each SRAM's clock lead against its window, and the spares against their plan; the `-bad` targets must fail |
| `make saturate-top`, `saturate-mutants` | the near-the-top benches of the counters that stop, and four mutants of the stop that they must kill; `saturate-top-bad` must fail |
| `make counter-stop-proof` | induction proofs of the stop for each event width; `counter-stop-proof-bad` must fail |
| `make suppress-proof`, `release-count-proof` | proofs that suppression never changes a bank's memory writes and that the surviving mutant changes nothing at the bank's ports |
| `make layer-rc` | refits the estimates' wire RC to the routed layout (by hand; see the flow document) |
| `make route-compare` | global against detailed routes of the data nets on the worst paths that miss the slack correlation |
| `make path-groups` | the 5,000 worst extracted paths timed again on the estimate, grouped by start and end register and by wire share |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make scan-flush`, `make xprop`, `make equiv`, `make random-start` | scan shift, four-state reset, equivalence and random-start checks |
| `make pictures` | layout, routed and congestion pictures from the DEF files |

The flow reads the ASAP7 platform from `$FLOW_HOME/platforms/asap7` and
runs KLayout's Python as `$PYTHON_EXE`, as the machine sets them. The
project needs the `signoff` command, which is its sign-off and judges the
design, and the synthesis, layout, simulation and equivalence tools listed
with their versions in `tools/README.rst`. OpenROAD's timer, Verilator,
KLayout, SymbiYosys and rumur do the rest. `build/` holds every result and
is not committed.

## Contents

| Path | Content |
|---|---|
| `doc/` | design, interface, floorplan and clocking specifications, implementation flow, protocol models, review table, integration notes |
| `rtl/` | SystemVerilog RTL of release 2.1, the patches back to releases 2.0 and 1.2, and the behavioural models of the two kit macros |
| `tb/` | self-checking testbench with its reference model |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | Tcl flow: technology set-up and its fitted RC table, block set-up, floorplan, supply, clock, stages, scan, analysis sessions |
| `scripts/` | the flow's own measurements, checks and pictures |
| `tests/` | scan-shift and reset benches, the near-the-top benches, fault patches, the release-count, suppression and counter-stop proofs, the bad cases and mutants of the own checks, and the release comparison and release 2.0 proof of commit `598b994` |
| `views/` | committed abstract and timing models, generated by `make views` |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and the records of the runs that decided something |
