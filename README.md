# CASEMENT-SRE

CASEMENT-SRE is the persistence-aware selective retransmission engine of
one 400G NIC port. For every open message it tracks which packets of a
256-packet window have been placed in host memory and which have been
flushed to persistence. It sends the placed map to the transmit scheduler
as SACKs, and it releases FLUSH and ATOMIC_WRITE responses once every
earlier packet of the message is persistent. The block is one flat level,
`casement_sre`, on ASAP7 at 1.05 GHz, with `NUM_BANKS` = 5 banks of 64
messages and 15 SRAMs.

![Final layout: SRAM tiles in three rows, M5 and M6 routing, M9 straps, pins on the west, east and south edges](doc/layout.png)

**Status: not signed off.** The last whole sign-off run passed 26 checks
and failed two, the static drop at the context register files and the
slew of the scan-enable tree. Both stand in `signoff/pending` with the
other open items below.

## Targets and results

The figures come from the whole sign-off run of commit `fbc8d4f` (RTL at
`ad95ea3`, run records 008 and 009), except where the table names another
run. Timing is at SS (0.63 V, 100 C) and FF with 5% OCV, 10% on the
SRAMs, whose Liberty is typical only, so every path through an SRAM is an
estimate.

| Target | Limit | Result | Source |
|---|---|---|---|
| clk_core setup at SS, functional | 952 ps, 30 ps uncertainty | +26.3 ps | sign-off, slack |
| hold at SS and FF | 8 ps uncertainty | +33.4 ps SS, +13.7 ps FF | sign-off, slack |
| scan shift at 100 MHz | setup and hold | +4.27 ns setup, +13.7 ps hold | sign-off, slack |
| setup margin after placement, CTS, global route, extraction | +70, +40, +20, 0 ps | +102.3, +40.9, +62.1, +34.4 ps | runs 007 and 008 |
| port budgets, drivers, loads | locked limits | met | sign-off, sdc and clocks |
| outline | 3:2 at 61% | 255.96 x 170.64 um core, 61.2% at start, 66.7% final | sign-off, placement |
| pin sides, macro orientation, M7 reservation | floorplan plan | met | `make check-floorplan`, own checks |
| signal layers | M1 to M7 | met | sign-off, routing |
| static IR drop | 2.5% per rail | **5.54% VDD, 5.21% VSS** | sign-off, ir |
| slew, capacitance, fanout | Liberty and SDC | **58 scan-enable pins over 320 ps at SS** | sign-off, electrical |
| SLVT share | at most 25% | 6.0% | run 008 |
| global-route capacitance against extraction | median within 10% | 0.972 (13,979 nets) | own check, run 008 |
| slack against extraction, 1,000 worst | within 25 ps | **23 ends over** (largest 51.3 ps) | own check, run 008 |
| placements and flushes per 1,000 cycles | 1000 each | 1000 and 1000 | bench, workload |
| placement to SACK, flush to response | 8 and 10 cycles | 7 and 9 | bench, latency |
| placed instances | about 80,000 | 91,292 (84,896 cells, 6,381 taps, 15 macros) | sign-off, placement |
| router violations, DRC, LVS | none | 0, pass, pass | sign-off |
| coverage | 90% lines and branches | 99.7% and 98.9% | sign-off, coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | bench stress run, mutants |
| power at the workload | recorded | 135.3 mW (TT) | sign-off, power |

The bank count was set from the first synthesis: 8 banks gave 110,600
synthesized cells and about 142,000 placed instances, so 5 banks were
taken as the count nearest the planned 80,000 (run records 001 and 004).
The plan's 24 SRAMs are therefore 15.

## Closed and open

Closed: the specification, its review table and the two protocol models;
the RTL, frozen at commit `ad95ea3` (outline 255.96 x 170.64 um core,
260.28 x 174.96 um die, 43,677 um2 core area); the testbench, coverage and
mutants; equivalence of the synthesized and final netlists to the RTL;
scan shift through all 16 chains; timing at every corner and mode;
routing, DRC and LVS.

Open, each in `signoff/pending`:
- the static drop at the context register files and SRAMs (5.5% against 2.5%);
- the slew of the scan-enable tree at SS;
- the slack correlation between global route and extraction (23 of 1,000 ends);
- 427 global-route edges over the router's reduced capacity (none over the track count);
- RTL assertions that fire before the reset has acted in a simulation from a random start state;
- one surviving mutant (the release-queue count of bank 1), for which no port-level effect was found.

## Use

The test command is `bash .ci/run`. It installs what it uses and runs the
function checks of the sign-off command (lock, design, bench, coverage,
mutants), the reference-model tests, the flow at full size through
detailed routing with its gate, the early sign-off run and the floorplan
check, equivalence, the scan-shift and the reset checks, and ends with a
line of passed and failed steps.

| Command | Result |
|---|---|
| `make final` | synthesis, floorplan, placement, clock tree, routing, ECO, extraction and GDS under `build/flow/casement_sre/` |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | the whole flow, the sign-off command, then the project's own checks |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make check-floorplan`, `make own-checks` | floorplan, scan, margin, correlation and M7 checks |
| `make scan-flush`, `make xprop`, `make equiv` | scan shift, four-state reset and equivalence checks |

The project needs the `signoff` command, which judges the design, and the
synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`. OpenROAD, Verilator, KLayout and rumur do
the rest. `build/` holds every result and is not committed.

## Contents

| Path | Content |
|---|---|
| `doc/` | design, interface, floorplan and clocking specifications, protocol models, review table, integration notes |
| `rtl/` | SystemVerilog RTL and the behavioural models of the two kit macros |
| `tb/` | self-checking testbench with its reference model |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | Tcl flow: technology set-up, block set-up, floorplan, supply, clock, stages, scan |
| `scripts/` | the flow's own measurements and checks |
| `tests/` | scan-shift and reset benches and the bad cases of the own checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and the records of the runs that decided something |
