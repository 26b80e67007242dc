# crg: LTE control-region regenerator

`crg` rebuilds OFDM symbols 0 to 2 of every LTE subframe for the carriers of a 4T4R radio unit.
The DU sends descriptors (DCI payloads, PHICH bits, CFI) in place of control-region IQ. The block
codes them (CRC with RNTI mask, tail-biting convolutional code, rate matching, scrambling, QPSK,
PCFICH and PHICH), interleaves the quadruplets, precodes them with SFBC-FSTD for four CRS ports, and
merges the control REs with the data sections that the fronthaul unpacker delivers. It is one flat
ASAP7 block with 14 SRAM macros, clocked at 1.125 GHz with on-block ÷2 and ÷4 clocks, and it is
built here at `NUM_CARRIERS` = 2 (see `runs/synthesis-count.rst`).

![Routed block, run signoff2](runs/layout.png)

The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and the review findings with their fixes in `doc/design_review.rst`.

## Status

The block is **not signed off**. `make signoff` ran from a clean checkout of commit aebc48d
(run `signoff2`, `runs/signoff2.rst`): synthesis to GDS with the repair on the routed block
(`flow/eco.tcl`), `signoff run signoff/crg.toml --record`, and every own script. The sign-off
ended **SIGNOFF OPEN**: 27 checks pass and only clocks is open. Of the own scripts, the clock
tree report fails and the others pass. What remains open stands in `signoff/pending` with its
figure:

- clocks: 21 clock pins over the 60 ps slew limit at TT (65.5 ps).
- own clock tree report: skew, insertion and the launch/capture pairs miss (table below).

`runs/eco.rst` records the repair stage, and `runs/ctsfix3.rst` and `runs/ctsfix4.rst` the clock
tree changes tried since. The copied unit gates, H-trees and branch balance of `runs/ctsfix4.rst`
are options of `flow/cts.tcl` that are off by default, so the flow still builds the tree of run
`signoff2`.

The figures below come from run `signoff2` unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Planned size (`logic_cells`) | about 50,000 | 64,151 at 2 carriers | `freeze`, synthesis |
| Setup, both modes, SS/TT/FF, routed | no negative slack | func +9.3 ps at SS, shift +5.5 ns and more | sign-off |
| Hold, both modes, SS/TT/FF, routed | no negative slack | worst +4.4 ps (FF), both modes | sign-off |
| Starting utilization | 53% | 52.97% | `scripts/utilization_outline.tcl` |
| Outline | 1.6:1, long sides west and east | die 154.224 × 246.780 µm | floorplan |
| Signal routing | M1 to M7 | M2 to M7, no router violation, no DRC deck marker | sign-off |
| SLVT share | at most 28% of cells | 9.8% | `scripts/slvt_share.tcl` |
| Skew within each clock | 80 ps | at SS 125.6 (clk_core), 78.9 (clk_div2), 141.6 (clk_div4), 81.1 ps (clk_fh); at FF 85.3 (clk_core) and 82.6 (clk_div4) | `scripts/clock_tree_report.tcl`, **miss** |
| Insertion delay | 350 ps clk_core, 420 ps divided | 455.6, 450.5 and 503.7 ps at SS | `scripts/clock_tree_report.tcl`, **miss** |
| Launch/capture pairs in the core family | 40 ps | 75.7 ps at SS, 51.7 ps at FF | `scripts/clock_tree_report.tcl`, **miss** |
| Clock pin slew | 60 ps at TT | 65.5 ps on 21 of 21,498 pins | sign-off, **miss** |
| Idle power against full load | at most 15% | 14.5% (1.599 against 11.058 mW) | `scripts/idle_power.sh` |
| Static IR drop | 3% per rail | 0.96% (6.7 mV, VDD), 0.78% (VSS) | sign-off |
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
| `make eco` | the repair on the routed block, up to `10_2_eco.odb` |
| `make views` | the hand-off views in `build/flow/<run>/views`: GDS, LEF, netlist, SDC of each mode, and Liberty and SPEF of each corner, each corner in a session of its own |
| `make route` | the flow from synthesis to `final.odb` and `final.gds` (`RUN=name` picks the folder) |
| `make signoff` | a clean build to GDS in `build/flow/signoff` (`SIGNOFF_RUN=name` picks another folder), `signoff run signoff/crg.toml`, and every own script below; fails at the end if any step failed |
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
- The repair on the routed block routes every net again, because the detailed router of this
  release does not route a patch on a routed block. It adds about 26 minutes and 19 GB, and it
  moves the clock wires, so the clock figures change a little with each run of the stage.
- The clock tree of the flow misses its insertion, skew and pair targets. The insertion adds up
  from the trunk, the delay buffers that match the register trees to the unit-gate trees, the
  unit gates and the balance to the slowest tree, so it needs a different structure, not tuning.
  With the options of `runs/ctsfix4.rst`, routed run `htree4s` meets skew, the pairs, divided
  insertion and clock pin slew, but clk_core insertion still misses (398.3 ps at SS), setup
  missed by 5.2 ps on one endpoint, and signal slew failed at the copies' test-enable pins (since
  repaired in the flow, and checked at the tree only). No full sign-off has judged the options.
- The own clock tree report takes insertion as the late arrival with the 5% OCV derate of the
  SDC on cell delays, so its insertion and skew figures are that much above the nominal delays.
- Idle power is 14.5% of full load against 15%. Most of the idle figure is the clock tree and the
  domains whose clocks always run (clk_fh, hclk and the ungated clk_core registers).
- The AHB slave's state and response registers take the raw `hresetn` level, so that a transfer
  in the first cycle after the release is taken. The crossing check takes this on its stated
  reason (scheme other) and does not verify it.
