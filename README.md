# crg: LTE control-region regenerator

`crg` rebuilds OFDM symbols 0 to 2 of every LTE subframe for the carriers of a 4T4R radio unit.
The DU sends descriptors (DCI payloads, PHICH bits, CFI) in place of control-region IQ. The block
codes them (CRC with RNTI mask, tail-biting convolutional code, rate matching, scrambling, QPSK,
PCFICH and PHICH), interleaves the quadruplets, precodes them with SFBC-FSTD for four CRS ports, and
merges the control REs with the data sections that the fronthaul unpacker delivers. It is one flat
ASAP7 block with 14 SRAM macros, clocked at 1.125 GHz with on-block ÷2 and ÷4 clocks, and it is
built here at `NUM_CARRIERS` = 2 (see `runs/synthesis-count.rst`).

![Routed block, run freeze2](runs/layout.png)

The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and the review findings with their fixes in `doc/design_review.rst`.

## Status

The block has been taken from RTL to GDS once, in flow run `freeze2` on the frozen RTL with the
reset crossing fix (commit 0bec672), and through the whole sign-off. It is **not signed off**: the
sign-off fails on electrical, slack, clocks, drc, ir, rtl and record, and two of the project's
clock-tree figures miss. Every miss stands in `signoff/pending` with its figure, and
`runs/freeze2.rst` gives the diagnosis and the next fixes. Setup passes in both modes at every
corner, the bench passes on the synthesized and the routed netlist, and equivalence, crossings,
LVS, routing, grid, power, coverage and mutants pass. The structure check failed on AHB bits that
are constant or unread by design; they are now listed, and a rerun of that check passes. The rtl
check (routed netlist against the RTL) fails as well: in its random comparison most outputs of the
routed netlist differ from the RTL, while the bench passes on that netlist and equivalence with the
synthesized netlist holds. 104 registers that synthesis left unnamed are the first suspect
(`signoff/pending`).

The figures below come from run `freeze2` unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Planned size (`logic_cells`) | about 50,000 | 64,151 at 2 carriers | `freeze`, synthesis |
| Setup, both modes, SS/TT/FF, routed | no negative slack | func +17.0 / +160.2 / +226.1 ps, shift +5.5 ns and more | sign-off |
| Hold, both modes, SS/TT/FF, routed | no negative slack | func +8.5 / -0.4 / -11.4 ps; shift -266.5 / -224.8 / -205.6 ps | sign-off, **miss** |
| Starting utilization | 53% | 53.08% (53.0% at freeze) | floorplan |
| Outline | 1.6:1, long sides west and east | die 154.224 × 246.780 µm | floorplan |
| Signal routing | M1 to M7 | M2 to M7, no DRC violation in the router, 161 deck markers in the grid's via stacks | sign-off, **miss** |
| SLVT share | at most 28% of cells | 9.2% | `scripts/slvt_share.tcl` |
| Skew within each clock | 80 ps | at SS 108.2 (clk_core), 51.4, 83.3, 80.1, 8.1 ps; at FF 73.7 at most | `scripts/clock_tree_report.tcl`, **miss** |
| Insertion delay | 350 ps clk_core, 420 ps divided | 332.6, 337.8 and 309.3 ps at SS | `scripts/clock_tree_report.tcl` |
| Launch/capture pairs in the core family | 40 ps | 81.5 ps at SS, 50.7 ps at FF | `scripts/clock_tree_report.tcl`, **miss** |
| Idle power against full load | at most 15% | 5.2% on the detailed placement of run `freeze`, estimated parasitics and no clock tree; not measured on the routed netlist (listed) | `scripts/idle_power.sh`, **open** |
| Static IR drop | 3% per rail | VDD 5.11%, VSS 3.92% | sign-off, **miss** |
| Coding time (`code_time_ns`) | at most 8,000 ns | 7,998.1 ns (the bench strobes at the budget, so this is an upper bound) | bench, workload |
| Symbol strobe to first RE | at most 16 clk_core cycles | 3 | bench, workload |

## Tools

The project needs the installed `signoff` command (the sign-off of record; only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys,
Verilator 5, Icarus Verilog and Python 3.11. Nothing is fetched at build time.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: `signoff run --only lock,design,bench,coverage,mutants`, the flow through scan stitching, `signoff run --early` on the stitched database, and the floorplan and scan chain check |
| `make vectors` | runs the model's self-test and regenerates `tests/cases/` |
| `make place` | synthesis and the project's stages up to `build/flow/main/7_detail_place.odb` |
| `make picture` | draws `runs/placement.png` from the placed database |
| `make lint` | Verilator lint of the RTL with every warning on |
| `make scan_shift` | scan shift simulation through every chain of the netlist of `SCAN_ODB` (default: the stitched database) |
| `make route` | the flow from synthesis to `final.odb` and `final.gds` (`RUN=name` picks the folder) |
| `make signoff` | a clean build to GDS in `build/flow/signoff`, `signoff run signoff/crg.toml`, and every own script below; fails at the end if any step failed |
| `make clock_tree_report` | skew, insertion and the launch/capture pairs of the routed trees at SS and FF |
| `make slvt_share`, `make outline`, `make idle_power` | SLVT share, starting utilization and outline, idle against full-load power |
| `make pictures` | `runs/layout.png` and `runs/congestion.png` from the routed database |
| `tests/four_state/run.sh` | four-state Icarus simulation: no control output unknown after reset |
| `tests/unit/*/run.sh` | unit benches of each unit |

`build/` holds every result and is not committed.

## Targets checked by the project

The command `signoff` does not measure some targets of the specification, so the project checks
them with scripts of its own. Each prints its figure and its limit and exits non-zero on a miss or
when it cannot run.

| Script | Target | Reads |
|---|---|---|
| `tests/scan/run.sh` (`make scan_shift`) | every scan chain returns a flushed pattern | the netlist of `SCAN_ODB` |
| `tests/four_state/run.sh` | no control output unknown after reset | the RTL, in Icarus |
| `scripts/clock_tree_report.tcl` | skew 80 ps, insertion 350/420 ps, launch/capture pairs 40 ps | `final.odb`, at SS and at FF |
| `scripts/slvt_share.tcl` | SLVT at most 28% of cells | `final.odb` |
| `scripts/utilization_outline.tcl` | starting utilization 53%, 1.6:1 outline | `2_floorplan.odb`, `3_scan.odb` |
| `scripts/idle_power.sh` | idle standard-cell power at most 15% of full load | `final.odb` and the workload run |

The SLVT share counts every standard cell that has a function, and leaves out taps, fill and
decap. Idle power is measured on the netlist of the database: the cells are modelled from their
Liberty functions, the testbench runs `+test=workload` on the netlist with Verilator, and a SAIF
file of every cell pin is dumped for each window that the run marks. OpenSTA reads both at the
typical corner, and the SRAMs' own power is left out. The simulation has no delays, so glitches
are not counted.

## Known weaknesses

- The SRAM timing, power and IR figures rest on the platform's abstract, typical-only SRAM views, so
  every figure through an SRAM is an estimate.
- `u_sync_subframe` carries the binary subframe number through a plain two-flop synchronizer, so a
  TIMER read in the cycle of a subframe change can return a mixed value.
- Three mutants survive the bench (`signoff --only mutants`, 2 of 2 items passed):
  the reset value of the configuration request synchronizer inverted (the core side then takes one
  extra snapshot of an unchanged register set after rst_core_n), no reset of the strobe's
  `strobe_subframe` (it is written at every strobe before it is read), and bit 9 of the window
  read pointer inverted in its increment (the pointer feeds only `win_count`, which nothing uses,
  and the wake request). These effects were worked out by reading the RTL, not shown by a run, and
  no port-level test has been found that tells the mutants from the design.
- CI takes about half an hour, over its 20-minute aim: the mutant runs take about nine minutes,
  and synthesis and placement through scan stitching about twenty.
- The AHB slave's state and response registers take the raw `hresetn` level, so that a transfer
  in the first cycle after the release is taken. The crossing check takes this on its stated
  reason (scheme other) and does not verify it.
