# crg: LTE control-region regenerator

`crg` rebuilds OFDM symbols 0 to 2 of every LTE subframe for the carriers of a 4T4R radio unit.
The DU sends descriptors (DCI payloads, PHICH bits, CFI) in place of control-region IQ. The block
codes them (CRC with RNTI mask, tail-biting convolutional code, rate matching, scrambling, QPSK,
PCFICH and PHICH), interleaves the quadruplets, precodes them with SFBC-FSTD for four CRS ports, and
merges the control REs with the data sections that the fronthaul unpacker delivers. It is one flat
ASAP7 block with 14 SRAM macros, clocked at 1.125 GHz with on-block ÷2 and ÷4 clocks, and it is
built here at `NUM_CARRIERS` = 2 (see `runs/synthesis-count.rst`).

![Routed block, run signoff3](runs/layout.png)

The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and the review findings with their fixes in `doc/design_review.rst`.
`doc/integration.rst` is the guide for placing the block in a chip, and `runs/views.rst` lists
what each hand-off view holds.

## Status

The block is **not signed off**. `make signoff` ran from a clean checkout of commit 53006c0
(run `signoff3`, `runs/signoff3.rst`): synthesis to GDS with the clock tree of
`runs/ctsfix4.rst` (unit gates copied per local group, H-trees below the cluster gates, a branch
balance) and the repair on the routed block, `signoff run signoff/crg.toml --record`, and every
own script. The sign-off ended **SIGNOFF FAIL** on electrical alone: the test-enable pins of the
copied unit gates reached 582 ps of slew against 320 ps, because the repair on the routed block
held `scan_en` and `test_mode` by case analysis. The flow now lifts it there (commit 568d579),
and run `signoff3e` repeated the repair with that change on `signoff3`'s routed database: the
slew misses fell to 657 pins but remain (609.3 ps), and setup at SS fell to -1.7 ps on one
endpoint (`signoff run --only electrical,slack`, the other checks not run; `runs/signoff3.rst`).

Of the own scripts, the clock tree report fails on two figures and the others pass. What remains
open stands in `signoff/pending` with its figure:

- electrical: signal slew at the copied unit gates' test-enable pins, 609.3 ps at SS on 657 pins
  against 320 ps (run `signoff3e`).
- slack: setup in `func` at SS, -1.7 ps on one endpoint (run `signoff3e`; run `signoff3` met
  it with +2.5 ps).
- own clock tree report: clk_core insertion 401.9 ps at SS (limit 350 ps), and one register pair
  at 45.3 ps at SS (limit 40 ps).

`runs/signoff2.rst` is the previous release run, with the old clock tree, and `runs/eco.rst` records
the repair stage.

The figures below come from run `signoff3` unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Planned size (`logic_cells`) | about 50,000 | 64,151 at 2 carriers | `freeze`, synthesis |
| Setup, both modes, SS/TT/FF, routed | no negative slack | func +2.5 ps at SS, shift +5.5 ns and more; func -1.7 ps at SS in `signoff3e` | sign-off, **miss** in `signoff3e` |
| Hold, both modes, SS/TT/FF, routed | no negative slack | worst +1.7 ps (shift, FF), func +2.8 ps (FF) | sign-off |
| Starting utilization | 53% | 52.97% | `scripts/utilization_outline.tcl` |
| Outline | 1.6:1, long sides west and east | die 154.224 × 246.780 µm | floorplan |
| Signal routing | M1 to M7 | M2 to M7, no router violation, no DRC deck marker | sign-off |
| Signal slew | 320 ps | 582.4 ps at SS on 1,173 test-enable pins of copied unit gates; 609.3 ps on 657 pins in `signoff3e` | sign-off, **miss** |
| SLVT share | at most 28% of cells | 6.1% | `scripts/slvt_share.tcl` |
| Skew within each clock | 80 ps | at SS 45.3 (clk_core), 48.7 (clk_div2), 69.8 (clk_div4), 60.6 (clk_fh), 6.5 ps (hclk); at FF at most 50.8 ps | `scripts/clock_tree_report.tcl` |
| Insertion delay | 350 ps clk_core, 420 ps divided | 401.9, 404.7 and 414.8 ps at SS | `scripts/clock_tree_report.tcl`, **miss** on clk_core |
| Launch/capture pairs in the core family | 40 ps | 45.3 ps at SS on one class (clk_core to clk_div2), 32.2 ps on the others; 29.7 ps at FF | `scripts/clock_tree_report.tcl`, **miss** |
| Clock pin slew | 60 ps at TT | 50.9 ps | sign-off |
| Idle power against full load | at most 15% | 11.0% (1.755 against 15.914 mW) | `scripts/idle_power.sh` |
| Static IR drop | 3% per rail | 1.10% (7.7 mV, VDD), 1.22% (8.5 mV, VSS) | sign-off |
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
| `make views_check` | reads each corner's Liberty model back in OpenSTA against the netlist |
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
- The clock tree misses clk_core insertion by 52 ps at SS (401.9 against 350 ps). The trunk and
  cluster gate take about 120 ps and the root buffer and four H-tree levels about 140 ps for
  150 µm from the centre to a tap, so the distribution needs fewer, longer stages; a cluster gate
  that drives the first level itself gained nothing (run `x1`, `runs/ctsfix4.rst`).
- One launch/capture pair class misses at SS on the routed wires (45.3 ps, clk_core reset
  synchronizer to clk_div2 parser registers) while it met at the tree on estimated wires
  (28.4 ps); the branch balance works from estimated wires only.
- The own clock tree report takes insertion as the late arrival with the 5% OCV derate of the
  SDC on cell delays, so its insertion and skew figures are that much above the nominal delays.
- The clock tree of run `signoff3` draws 10.4 mW at full load against 5.6 mW for the tree of run
  `signoff2`, and idle standard-cell power rose from 1.60 to 1.76 mW; the ratio (11.0%) passes
  because full load rose more. The worst IR drop sits at the H-tree's first level.
- The AHB slave's state and response registers take the raw `hresetn` level, so that a transfer
  in the first cycle after the release is taken. The crossing check takes this on its stated
  reason (scheme other) and does not verify it.
