# CASEMENT-SRE

CASEMENT-SRE is the persistence-aware selective retransmission engine of
one 400G NIC port. For every open message it tracks which packets of a
256-packet window have been placed in host memory and which have been
flushed to persistence. It sends the placed map to the transmit scheduler
as SACKs, and it releases FLUSH and ATOMIC_WRITE responses once every
earlier packet of the message is persistent. The block is one flat level,
`casement_sre`, on ASAP7 at 1.05 GHz, with `NUM_BANKS` = 5 banks of 64
messages and 15 SRAMs.

![Final layout of run 010: SRAM tiles in three rows, M5 and M6 routing, M9 straps, pins on the west, east and south edges](doc/layout.png)

**Status: not signed off.** The last whole sign-off run (run 011, commit
`74ad658`) gave `SIGNOFF PASS casement_sre: 28 passed`, and the project's
own checks passed except one: the slack correlation between global route
and extraction (34 of the 1,000 worst ends differ by more than 25 ps). That
miss stands in `signoff/pending` with the other open items below.

## Targets and results

The figures come from run 011, the whole sign-off run of commit `74ad658`
(RTL frozen at `ad95ea3`), with its own checks, unless the table names
another run. Timing is at SS (0.63 V, 100 C) and FF with 5% OCV and 10% on
the SRAMs, whose Liberty is typical only, so every path through an SRAM is
an estimate.

| Target | Limit | Result | Source |
|---|---|---|---|
| clk_core setup, functional, SS / TT / FF | 952 ps, 30 ps uncertainty | +75.7 / +184.5 / +236.2 ps | sign-off, slack |
| hold at SS and FF | 8 ps uncertainty | +30.3 ps SS, +13.1 ps FF | sign-off, slack |
| scan shift at 100 MHz | setup and hold | +4.20 ns setup, +13.1 ps hold | sign-off, slack |
| setup margin after placement, CTS, global route, extraction | +70, +40, +20, 0 ps | +94.7, +50.1, +61.1, +65.3 ps | own check |
| port budgets, drivers, loads, clock skew | locked limits | met (port skew 21 ps) | sign-off, sdc and clocks |
| outline | 3:2 at 61% | 255.96 x 170.64 um core, 61.2% at start, 66.9% final | sign-off, placement |
| pin sides, macro orientation, M7 reservation, chains | floorplan plan | met | own checks |
| signal layers | M1 to M7 | met | sign-off, routing |
| static IR drop | 2.5% per rail | 1.67% VDD, 1.57% VSS | sign-off, ir |
| slew, capacitance, fanout | Liberty and SDC | met | sign-off, electrical |
| SLVT share | at most 25% | 4.9% | own check |
| global-route capacitance against extraction | median within 10% | 0.979 (13,615 nets over 20 um) | own check |
| slack against extraction, 1,000 worst | within 25 ps | **34 ends over** (median 14.6, largest 41.8 ps) | own check |
| placements and flushes per 1,000 cycles | 1000 each | 1000 and 1000 | bench, workload |
| placement to SACK, flush to response | 8 and 10 cycles | 7 and 9 | bench, latency |
| placed instances | about 80,000 | 92,941 (86,545 cells, 6,381 taps, 15 macros) | sign-off, placement |
| router violations, DRC, LVS | none | 0, pass, pass | sign-off |
| coverage | 90% lines and branches | 99.7% and 98.9% | sign-off, coverage |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off, mutants |
| equivalence, scan shift, four-state reset | pass | pass (16 chains) | own checks |
| power at the workload | recorded | 135.2 mW (TT) | sign-off, power |

The bank count was set from the first synthesis: 8 banks gave 110,600
synthesized cells and about 142,000 placed instances, so 5 banks were
taken as the count nearest the planned 80,000 (run records 001 and 004).
The plan's 24 SRAMs are therefore 15.

## Closed and open

Closed: the specification, its review table and the two protocol models;
the RTL, frozen at commit `ad95ea3` (outline 255.96 x 170.64 um core,
260.28 x 174.96 um die, 43,677 um2 core area); every check of the sign-off
command; equivalence of the synthesized and final netlists to the RTL;
scan shift through all 16 chains; the stage margins, SLVT share,
utilization, M7 reservation and capacitance correlation.

Open, each in `signoff/pending` unless noted:
- the slack correlation between global route and extraction (34 of 1,000 ends);
- 477 global-route edges over the router's reduced capacity (none over the track count);
- RTL assertions that fire before the reset has acted in a simulation from a random start state;
- one surviving mutant, the release-queue count of bank 1, for which no port-level effect was found (within the sign-off bars, not in the pending list).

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
