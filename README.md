# crg: LTE control-region regenerator

`crg` rebuilds OFDM symbols 0 to 2 of every LTE subframe for the carriers of a 4T4R radio unit.
The DU sends descriptors (DCI payloads, PHICH bits, CFI) in place of control-region IQ. The block
codes them (CRC with RNTI mask, tail-biting convolutional code, rate matching, scrambling, QPSK,
PCFICH and PHICH), interleaves the quadruplets, precodes them with SFBC-FSTD for four CRS ports, and
merges the control REs with the data sections that the fronthaul unpacker delivers. It is one flat
ASAP7 block with 14 SRAM macros, clocked at 1.125 GHz with on-block ÷2 and ÷4 clocks, and it is
built here at `NUM_CARRIERS` = 2 (see `runs/synthesis-count.rst`).

![Placed block](runs/placement.png)

The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and the review findings with their fixes in `doc/design_review.rst`.

## Status

RTL, reference model, testbench, constraints, scan stitching and the flow through detailed
placement exist, and the RTL is frozen (`doc/specification.rst`, RTL freeze). The block is **not
signed off**: it has not been taken through clock tree synthesis, routing or GDS yet.

The top-level testbench passes all twelve runs, and `signoff run --only
lock,design,bench,coverage,mutants` passes every check on the RTL (commit 0bec672, excerpt
in `runs/function-signoff.txt`). Three mutants survive, listed under Known weaknesses.

The synthesis and floorplan figures below come from flow run `freeze` on the frozen RTL; the
placement figures still come from run `main` on the RTL of commit 10c6a35 (`runs/README.rst`,
`runs/first-placement.rst`). The bench figures come from the sign-off bench run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Planned size (`logic_cells`) | about 50,000 | 64,151 at 2 carriers | `freeze`, synthesis |
| Setup at SS, placed, ideal clocks | within 5% of each period at placement | clk_core +16.7 ps, clk_div2 +171.5, clk_div4 +126.2, clk_fh +281.7, hclk +758.9 | `main`, detailed placement |
| Starting utilization | 53% | 53.0% | `freeze`, floorplan |
| Outline | 1.6:1, long sides west and east | die 154.224 × 246.780 µm | `freeze`, floorplan |
| SLVT share | at most 28% of cells | 11.6% at synthesis | `freeze`, synthesis |
| Coding time (`code_time_ns`) | at most 8,000 ns | 7,998.1 ns (the bench strobes at the budget, so this is an upper bound) | `signoff --only bench`, workload |
| Symbol strobe to first RE | at most 16 clk_core cycles | 3 | `signoff --only bench`, workload |
| Setup and hold, both modes, SS and FF, routed | no negative slack | not run | open |
| Skew, insertion, 40 ps pairs | 80 ps, 350/420 ps, 40 ps | no clock tree yet | open |
| Idle power against full load | at most 15% | not run | open |
| Static IR drop | 3% per rail | not run | open |
| Signal routing | M1 to M7 | not routed | open |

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
| `tests/four_state/run.sh` | four-state Icarus simulation: no control output unknown after reset |
| `tests/unit/*/run.sh` | unit benches of each unit |

`build/` holds every result and is not committed.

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
