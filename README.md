# crg: LTE control-region regenerator

`crg` rebuilds OFDM symbols 0 to 2 of every LTE subframe for the carriers of a 4T4R radio unit.
The DU sends descriptors (DCI payloads, PHICH bits, CFI) in place of control-region IQ. The block
codes them (CRC with RNTI mask, tail-biting convolutional code, rate matching, scrambling, QPSK,
PCFICH and PHICH), interleaves the quadruplets, precodes them with SFBC-FSTD for four CRS ports, and
merges the control REs with the data sections that the fronthaul unpacker delivers. It is one flat
ASAP7 block with 14 SRAM macros, clocked at 1.125 GHz with on-block ÷2 and ÷4 clocks, and it is
built here at `NUM_CARRIERS` = 2 (see `runs/synthesis-count.rst`).

![Routed block, run signoff5t](runs/layout.png)

Release **1.0** (tag `v1.0`) is this block as built by run `signoff4` (`runs/release-1.0.rst`).
Since then `clk_core` enters at the middle of the east edge and the clock tree has changed
(`runs/insertion.rst`). That design is not released, and its views have not been built.

The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and the review findings with their fixes in `doc/design_review.rst`.
`doc/integration.rst` is the guide for placing the block in a chip, and `runs/views.rst` lists
what each hand-off view holds.

## Status

The block is **not signed off**. The latest runs are recorded in `runs/signoff5.rst`:

- Run `signoff5` is `make signoff` of commit 72d93c7 from a clean clone. The sign-off command
  ended **SIGNOFF FAIL** on slack (setup -3.5 ps at SS on six output ports, hold -0.9 ps at SS on
  one scan input) and electrical (signal slew up to 328.7 ps at SS on the output stream's slot
  select net, limit 320 ps). Of the own scripts, the clock tree report failed on clk_core
  insertion (353.9 ps at SS), and scan shift, four-state, SLVT share, outline and idle power
  passed.
- Run `signoff5t` is the routed database of `signoff5` taken through the routed repair of
  commit 1ef417f, which removes balance cells on the branches over the insertion target, then
  judged by the sign-off command and every own script. The sign-off command ended
  **SIGNOFF FAIL** on electrical alone: signal slew up to 322.2 ps at SS and 354.0 ps at FF on
  the loads of one BUFx24 of 80 loads. Every own script passed, the clock tree report with
  clk_core insertion at 343.9 ps at SS. `signoff5t` is not a single `make signoff`, and a
  `make signoff` of commit 1ef417f was not run.

Release 1.0 (run `signoff4`) ended SIGNOFF PASS and missed clk_core insertion (405.5 ps).

The figures below come from run `signoff5t` unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Planned size (`logic_cells`) | about 50,000 | 64,571 at 2 carriers | `signoff4`, synthesis |
| Setup, both modes, SS/TT/FF, routed | no negative slack | func +6.7 ps at SS, +89.3 ps at TT, +128.2 ps at FF; shift +5.67 ns and more | sign-off |
| Hold, both modes, SS/TT/FF, routed | no negative slack | worst +0.4 ps (SS, both modes), +0.7 ps at FF | sign-off |
| Starting utilization | 53% | 53.15% | `scripts/utilization_outline.tcl` |
| Outline | 1.6:1, long sides west and east | die 154.224 × 246.780 µm (1.6001) | floorplan |
| Signal routing | M1 to M7 | M2 to M7, no router marker, no judged DRC deck marker | sign-off |
| Signal slew | 320 ps | 322.2 ps at SS (12 pins over), 354.0 ps at FF (75 pins over) | sign-off, **miss** |
| SLVT share | at most 28% of cells | 10.1% | `scripts/slvt_share.tcl` |
| Skew within each clock | 80 ps | at SS 41.6 (clk_core), 41.6 (clk_div2), 42.7 (clk_div4), 68.7 (clk_fh), 21.3 ps (hclk); at FF at most 31.6 ps | `scripts/clock_tree_report.tcl` |
| Insertion delay | 350 ps clk_core, 420 ps divided | 343.9, 344.9 and 349.4 ps at SS; 227.7, 230.0 and 231.7 ps at FF | `scripts/clock_tree_report.tcl`; 353.9 ps on clk_core in `signoff5`, **miss** |
| Launch/capture pairs in the core family | 40 ps | 29.9 ps at SS, 18.9 ps at FF | `scripts/clock_tree_report.tcl` |
| Clock pin slew | 60 ps at TT | 53.4 ps | sign-off |
| Idle power against full load | at most 15% | 13.1% (2.097 against 15.979 mW) | `scripts/idle_power.sh` |
| Static IR drop | 3% per rail | 1.12% (7.85 mV, VDD), 1.22% (8.54 mV, VSS) | sign-off |
| Coding time (`code_time_ns`) | at most 8,000 ns | 2,442.7 ns at 2 carriers, full load (missed at 2,429.4 ns) | bench, workload |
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

CI (`.ci/run`, which calls `make ci`) took 1,088 s on its last measured landing (commit e60e400),
within the 20-minute aim, with the sign-off of the RTL running beside the flow. The coding-time
trials added about 1 s to each run of the workload in the bench and its mutants.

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
- Three mutants survive the bench (`signoff run --only mutants`, 47 of 50 caught), and runs show
  that none of them can be told from the design at the ports.
  - With the reset value of the configuration request synchronizer's first stage inverted, the
    core side takes an extra snapshot only when `hresetn` ends after `rst_core_n` or without it,
    in one clk_div4 phase in four. The bus side is still in reset then, so the snapshot holds the
    reset values, 18 ns before the handshake delivers them (run `reset_h`). After `rst_core_n`
    alone no extra snapshot is taken: in run `reset_core` a `tmr_subframe` without a TIMER write
    starts subframe 1 with and without the mutant. A difference would appear only at a
    `tmr_subframe` within those 18 ns, where the interface description leaves open which boundary
    applies the reset values. That case was not run.
  - `strobe_subframe` without a reset is written at the same edge at which the strobe toggle first
    differs from its copy, so its reset value is never read. Every run passes with it from an
    all-ones start, and `reset_sweep` from a random start.
  - With bit 9 of the window read pointer inverted in its increment, the pointer feeds only
    `win_count`, which nothing uses, and the wake request. The clk_core gate then no longer stays
    closed at idle: a development build counted 10,286 gated edges in the workload's 20,000-cycle
    idle window, against none. This raises idle power but changes no port, and only
    `scripts/idle_power.sh` on the netlist measures it.
- The repair on the routed block routes every net again, because the detailed router of this
  release does not route a patch on a routed block: given only the touched nets (run `ecotest`,
  `runs/closure.rst`), it counted 3.4 million markers in its first pass and stopped on an
  untouched net. The second route takes about 30 minutes and 20 GB. The clock wires move with
  it, but on run `signoff3` the worst pair changed by 0.5 ps from the first route to the final
  database.
- clk_core insertion met its limit only through the insertion trim on the routed block (run
  `signoff5t`, 343.9 ps at SS). The balance is set on estimated wires, and on the routed wires of
  `signoff5` 278 clk_core sinks behind a balance cell came out over 344 ps, up to 355.2 ps. The
  trim removes the balance cell nearest to each late register and routes the joined nets again
  (25 cells in `signoff5t`), which leaves those branches up to 30 ps earlier. The distribution's
  own latest sink is about 5 ps under the limit at the tree (`doc/specification.rst`, Clock
  trees), so the tree has little margin.
- The east output pins stand in two groups on either side of the `clk_core` pin. In `signoff5`
  the output stream's slot select then reached its loads through one BUFx24 of 118 loads and
  missed setup by 3.5 ps and the slew limit at 38 pins; `signoff5t` met setup on it (+6.7 ps at
  SS) but broke the slew limit on another BUFx24 of 80 loads, by 2.2 ps at SS and 34.0 ps at FF.
  The routed repair repairs slew at SS only, with a 10% margin, and the block is routed again
  after it. Neither was fixed.
- clk_fh skew is 68.7 ps at SS in run `signoff5t` (limit 80 ps), against 54.2 ps in `signoff4`,
  and its latest sink 291.0 ps against 261.9 ps. The clk_fh tree is now balanced after
  legalization like the family's; the rise was not analysed.
- Hold at SS has 0.4 ps left in `signoff5t` (a scan input), because the routed repair repairs
  hold at FF only.
- At the tree the worst setup is +11.4 ps in run `signoff5`, against an aim of +30 ps; the
  worst class there is the clock-gating checks of the copied unit gates, whose enable net
  reaches up to ten copies across the core.
- Hold is repaired before routing with a 10 ps margin, which added 10,892 buffers in run
  `signoff4`, nearly all on scan inputs, so that the routed repair stays small (242 buffers).
- `scan_en` and `test_mode` have buffer trees of their own with 2,674 buffers and 15 repeaters;
  they switch only between modes.
- The own clock tree report takes insertion as the late arrival with the 5% OCV derate of the
  SDC on cell delays, so its insertion and skew figures are that much above the nominal delays.
- The clock group of run `signoff5t` draws 10.5 mW at full load against 5.6 mW for the tree of
  run `signoff2`, and idle standard-cell power is 2.10 mW against 1.60 mW; the ratio (13.1%)
  passes because full load rose too. The SLVT unit gate copies leak about 0.07 mW of it.
- The AHB slave's state and response registers take the raw `hresetn` level, so that a transfer
  in the first cycle after the release is taken. The crossing check takes this on its stated
  reason (scheme other) and does not verify it.
