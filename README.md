# crg: LTE control-region regenerator

`crg` rebuilds OFDM symbols 0 to 2 of every LTE subframe for the carriers of a 4T4R radio unit.
The DU sends descriptors (DCI payloads, PHICH bits, CFI) in place of control-region IQ. The block
codes them (CRC with RNTI mask, tail-biting convolutional code, rate matching, scrambling, QPSK,
PCFICH and PHICH), interleaves the quadruplets, precodes them with SFBC-FSTD for four CRS ports, and
merges the control REs with the data sections that the fronthaul unpacker delivers. It is one flat
ASAP7 block with 14 SRAM macros, clocked at 1.125 GHz with on-block ÷2 and ÷4 clocks, and it is
built here at `NUM_CARRIERS` = 2 (see `runs/synthesis-count.rst`).

![Floorplan of run signoff12: SRAMs, standard cells by unit, upper clock tree levels and pins](runs/floorplan.png)

The routed layout of the same run is in `runs/layout.png`, and the spare cells are mapped in
`runs/spares.png`.

Release **1.3** (tag `v1.3`) is release 1.2 with one metal-only ECO (`runs/release-1.3.rst`).
Release 1.2 can leave the data REs one beat late after `rst_fh_n` is asserted during traffic
(`runs/eco-faults.rst`). The fix holds the data FIFO push of the window read side off while the
window is reset. It is an RTL patch (`eco/rtl.patch`) that the locked RTL does not carry, made in
the database of release 1.2 with two spare cells and five rerouted nets on M2 to M4. No cell is
added, moved, resized or removed, and M5 to M7 and the vias above M4 are unchanged, so only the
masks of M1 to M4 and their vias change. Release 1.3 is built by run `signoff13`, which rebuilds
release 1.2 in `build/flow/signoff13` and writes the ECO to `build/flow/signoff13-eco`.

Release 1.4, a second metal-only ECO on the database of release 1.3, is cut but not yet
released. It closes the reset cases of the design review (E6 to E10): a section cut by `rst_fh_n`
now sets SECT_ERROR, a starved-cycle count no longer survives the window reset, and a symbol 2
whose section the reset cleared no longer delays every later symbol by one strobe
(`runs/eco2-faults.rst`). Its RTL and bench changes are patches in `eco/1.4`, applied after those
of release 1.3 by `make eco2_src`, and its ECO (`eco/1.4/patch.tcl`) rewires 36 spare cells of
five groups and changes the pins of 71 nets, with no cell added, moved, resized or removed
(`runs/eco2.rst`, trial `eco2-l`). Its first release run of `make signoff` ended FAIL on two
steps, which are fixed, and a release run that passes from end to end is still to be made (see
Status).

Release 1.2 (tag `v1.2`, run `signoff12`, `runs/release-1.2.rst`) stays buildable from its tag.
Against release 1.1 (tag `v1.1`, run `signoff6`, `runs/release-1.1.rst`), its scan chains are
ordered along the clock tree (`runs/holdorder.rst`), so the hold repair before routing adds 844
buffers instead of 10,759, the clock tree spends less at full load and at idle
(`runs/clockpower.rst`), the routed repair trims clk_fh skew and leaves wider setup and hold
margins, and 50 groups of spare cells stand in the core for metal-only ECOs. Release 1.0 is tag
`v1.0` (run `signoff4`, `runs/release-1.0.rst`).

The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and the review findings with their fixes in `doc/design_review.rst`.
`doc/integration.rst` is the guide for placing the block in a chip, and `runs/views.rst` lists
what each hand-off view holds.

## Status

Run `signoff13`, `make signoff` of commit 36eeb27 from a clean clone (`runs/release-1.3.rst`,
2 h 49 min), rebuilt release 1.2, applied the ECO and signed it off: **SIGNOFF PASS** for
`crg_eco`, with `frozen`, `equiv`, `faults`, `record` and the goals of the ECO passing. Every
own script passed on the ECO's database and the patched RTL: scan shift, scan chain check,
four-state, C10, subframe, clock tree report (at SS and FF), SLVT share, outline, idle power,
the seed sweep of the patched RTL, the fixed seeds on the ECO's netlist and the timing of the
changed path. The sign-off of the rebuilt release 1.2 inside that run was killed by the
out-of-memory killer while the ECO's sign-off and the views ran beside it, so `make signoff`
ended FAIL on that step alone; run again alone on the same build, it ended **SIGNOFF PASS** for
`crg` with `record` passing against the figures of `signoff12`. `signoff/pending` holds no row.
The block as built by that run is signed off.

Release 1.4 is not released yet, and `v1.4` is not tagged. Its RTL change, bench and sign-off
configuration (`signoff/crg_eco2.toml`) are complete, and its ECO was cut on the rebuilt database
of release 1.3 in twelve trials (`runs/eco2.rst`; the last, `eco2-l`, signed off with `--record`).
Its first release run, `signoff14` (`make signoff` of commit 9961987 from a clean clone, 4 h 39
min, `runs/eco2.rst`), ended FAIL on two steps of 23: the sign-off of release 1.4 was killed by
the out-of-memory killer beside that of release 1.3, and the C10 check found no cases in the
tree of release 1.4. Every other step passed: the rebuild matched `signoff12`, **SIGNOFF PASS** for
`crg` and for `crg_eco` with `record`, and the ECO of release 1.4 wrote the same DEF, netlist and
keep-outs as trial `eco2-l`. Run again by hand on the same build, the sign-off of release 1.4
ended **SIGNOFF PASS** for `crg_eco2` with `record`, `frozen`, `faults` (5 of 5) and every goal
passing (setup +28.6 ps, hold +9.1 ps, cell area 14,733 um², 71 nets rerouted, no cell added,
moved, resized or removed), and the C10 check, with the case path fixed, passed all 12 runs on
release 1.4's RTL in a clean clone of commit 39e2ff9. `make signoff` now runs the sign-offs one
at a time; in that order it has not yet run from end to end, which the release needs.

The integration guide describes release 1.3, with the views that `make views` built from the
ECO's database.

The figures below come from run `signoff13-eco` (the ECO of release 1.3) unless the row names
another run. Release 1.2 (run `signoff12`) is in `runs/release-1.2.rst`. The ECO moved setup at
SS by 0.5 ps and hold at FF by 0.003 ps, and left the other figures as they were.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Planned size (`logic_cells`) | about 50,000 | 64,571 at 2 carriers | `signoff4`, synthesis |
| Setup, both modes, SS/TT/FF, routed | no negative slack | func +29.6 ps at SS (+30.1 in `signoff12`), +148.0 ps at TT, +193.8 ps at FF; shift +5.68 ns and more | sign-off |
| Hold, both modes, SS/TT/FF, routed | no negative slack | worst +9.1 ps (FF, both modes), +28.7 ps at SS, +18.3 ps at TT | sign-off |
| Starting utilization | 53% | 53.15% | `scripts/utilization_outline.tcl` |
| Outline | 1.6:1, long sides west and east | die 154.224 × 246.780 µm (1.6001) | floorplan |
| Signal routing | M1 to M7 | M2 to M7, no router marker, no judged DRC deck marker | sign-off |
| Signal slew | 320 ps | 298.6 ps at SS, 294.2 ps at TT, 299.8 ps at FF, no pin over | sign-off |
| SLVT share | at most 28% of cells | 11.4% (9,231 of 80,890) | `scripts/slvt_share.tcl` |
| Skew within each clock | 80 ps | at SS 65.9 (clk_core), 36.0 (clk_div2), 47.5 (clk_div4), 50.5 (clk_fh), 21.4 ps (hclk); at FF at most 47.5 ps | `scripts/clock_tree_report.tcl` |
| Insertion delay | 350 ps clk_core, 420 ps divided | 335.4, 329.8 and 342.8 ps at SS; 223.0, 221.3 and 227.5 ps at FF | `scripts/clock_tree_report.tcl` |
| Launch/capture pairs in the core family | 40 ps | 26.7 ps at SS, 34.2 ps at FF | `scripts/clock_tree_report.tcl` |
| Clock pin slew | 60 ps at TT | 52.3 ps | sign-off |
| Idle power against full load | at most 15% | 11.3% (1.644 against 14.603 mW) | `scripts/idle_power.sh` |
| Static IR drop | 3% per rail | 1.04% (7.31 mV, the worse rail) | sign-off |
| Coding time (`code_time_ns`) | at most 8,000 ns | 2,442.7 ns at 2 carriers, full load | bench, workload |
| Symbol strobe to first RE | at most 16 clk_core cycles | 3 | bench, workload |

## Tools

The project needs the installed `signoff` command (the sign-off of record; only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys,
Verilator 5, Icarus Verilog and Python 3.11. Nothing is fetched at build time.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: `signoff run --only lock,design,bench,coverage,mutants`, `signoff run --only lock,design,bench` with `signoff/crg_eco.toml` and `signoff/crg_eco2.toml` on the patched copies of releases 1.3 and 1.4, the flow through scan stitching, `signoff run --early` on the stitched database, and the floorplan and scan chain check |
| `make vectors` | runs the model's self-test and regenerates `tests/cases/` |
| `make place` | synthesis and the project's stages up to `build/flow/main/7_detail_place.odb` |
| `make picture` | draws `runs/placement.png` from the placed database |
| `make floorplan_picture` | draws `runs/floorplan.png` (SRAMs, standard cells by unit, upper clock tree levels, pins) from `FLOORPLAN_ODB` (default: the routed database) |
| `make c10` | design review case C10: in every bench run of the sign-off, no clk_div2 or clk_div4 transfer into a clk_core gated register arrives while the clk_core gate is closed (`tests/c10/run.sh --broken` shows it failing) |
| `make lint` | Verilator lint of the RTL with every warning on |
| `make scan_shift` | scan shift simulation through every chain of the netlist of `SCAN_ODB` (default: the stitched database) |
| `make eco` | the flow's repair on the routed block, up to `10_2_eco.odb` (not the ECO of release 1.3) |
| `make views` | the hand-off views in `build/flow/<run>/views`: GDS, LEF, netlist, SDC of each mode, and Liberty and SPEF of each corner, each corner in a session of its own |
| `make views_check` | reads each corner's Liberty model back in OpenSTA against the netlist |
| `make route` | the flow from synthesis to `final.odb` and `final.gds` (`RUN=name` picks the folder) |
| `make signoff` | rebuilds release 1.2 in `build/flow/signoff` (`SIGNOFF_RUN=name` picks another folder), applies the ECO of release 1.3 into `build/flow/<run>-eco` and that of release 1.4 into `build/flow/<run>-eco2`, signs off all three against `runs/signoff.csv` (`signoff/crg.toml`, `crg_eco.toml`, `crg_eco2.toml`) one at a time, and runs every own script below on release 1.4's database and patched RTL beside the sign-off of release 1.3; fails at the end if any step failed. Each sign-off peaks at about 17 GB, and two side by side were too much for 47 GB (run `signoff14`); with one sign-off beside the own scripts the memory in use peaked at 29.0 GB, so it needs about 32 GB. Run `signoff14`, in the earlier order, took 4 h 39 min at 12 threads |
| `make eco_src` | copies the RTL and `design.json` to `build/eco/src` and applies `eco/rtl.patch` and `eco/tests.patch` |
| `make eco_layout RUN=<run>` | the ECO on `build/flow/<run>/final.odb`: `eco/patch.tcl` rewires the spares, `eco/route.py` routes the changed nets with every other wire held, and `eco/final.tcl` and `flow/gds.sh` write `final.odb`, `final.def`, `final.v`, `final.spef` and `final.gds` in `build/flow/<run>-eco` (give the rebuilt `final.odb` to make with `-o`) |
| `make eco_synth RUN=<run>` | synthesis of the patched RTL with the frozen script, into `build/flow/<run>-eco-synth` |
| `make eco_sweep` | seeds 1 to 40 of every seeded bench test on the patched RTL (`eco/sweep.sh`; `eco/sweep.sh . DIR` plays the frozen RTL) |
| `make eco_gate_seeds RUN=<run>` | the fixed `reset_fh` seeds and seed 6 on the ECO's netlist (`eco/gate_seeds.sh`) |
| `make eco_timing RUN=<run>` | the paths through the changed OR5 before and after the ECO, at SS and FF |
| `make eco_picture RUN=<run>` | draws `runs/eco.png`: the spares used, the patch wires and the cells that they join |
| `make eco2_src`, `make eco2_tree` | the copy of release 1.4 in `build/eco2/src` (release 1.3's patches, then `eco/1.4/rtl.patch` and `eco/1.4/tests.patch`, and the cases written by the patched model), and a tree of links onto it in `build/eco2/tree` |
| `make eco2_synth RUN=<run>` | synthesis of release 1.4's patched RTL with the frozen script, into `build/flow/<run>-eco2-synth` |
| `make eco2_layout RUN=<run>` | the ECO of release 1.4 on `build/flow/<run>-eco/final.odb`: `eco/1.4/patch.tcl` rewires the spares, `eco/1.4/route.py` and `eco/1.4/drc.tcl` route the changed nets with every other wire held and check them in place, up to eight rounds at 8 threads, and `eco/final.tcl` and `flow/gds.sh` write the results in `build/flow/<run>-eco2` |
| `make eco2_sweep` | seeds 1 to 40 of every seeded test and new case on release 1.4's RTL with its bench (`eco/1.4/sweep.sh`; `ECO2_SWEEP_RTL=build/eco/src/rtl` plays release 1.3's RTL) |
| `make eco2_gate_seeds RUN=<run>` | both ECOs' failing runs on release 1.4's netlist |
| `make eco2_timing RUN=<run>` | the paths into the changed registers before and after the ECO of release 1.4, at SS and FF |
| `make eco2_picture RUN=<run>` | draws `runs/eco2.png` |
| `make eco2_spares RUN=<run>` | writes `runs/eco2-spares.rst`: the spares that the ECO of release 1.4 took, their centres and the distances to the cells that they join (`scripts/eco_spares.tcl`) |
| `make clock_tree_report` | skew, insertion and the launch/capture pairs of the routed trees at SS and FF |
| `make slvt_share`, `make outline`, `make idle_power` | SLVT share, starting utilization and outline, idle against full-load power |
| `make clock_power` | clock power by tree segment at full load and idle, from the output of `make idle_power` (`TOP=N` lists the costliest cells); not part of `make signoff` |
| `make pictures` | `runs/layout.png` and `runs/congestion.png` from the routed database |
| `tests/four_state/run.sh` | four-state Icarus simulation: no control output unknown after reset |
| `tests/subframe/run.sh` | TIMER reads across subframe changes with mixed synchronizer samples (Icarus) |
| `tests/unit/*/run.sh` | unit benches of each unit |

`build/` holds every result and is not committed.

CI (`.ci/run`, which calls `make ci`) passed in 1,068 s on the landing of commit bf6d6b6, within
the 20-minute aim, with the sign-off of the RTL running beside the flow. With the sign-off of
lock, design and bench on release 1.4's patched copy (31 s at four jobs), `.ci/run` passed in
1,071 s on a clean clone of commit 13e5e4c on this machine, in 1,077 s on a clean clone of
commit 43062bf with an empty HOME, and in 1,147 s on a clean clone of commit 39e2ff9 with an
empty HOME.

## Targets checked by the project

The command `signoff` does not measure some targets of the specification, so the project checks
them with scripts of its own. Each prints its figure and its limit and exits non-zero on a miss or
when it cannot run.

| Script | Target | Reads |
|---|---|---|
| `tests/scan/run.sh` (`make scan_shift`) | every scan chain returns a flushed pattern | the netlist of `SCAN_ODB` |
| `scripts/check_floorplan.tcl` (`make check`) | utilization, keep-outs, pin sides, macro orientation, chains, routing layers | `6_1_stitch.odb` in CI, `final.odb` in `make signoff` (`CHECK_ODB`) |
| `tests/four_state/run.sh` | no control output unknown after reset | the RTL, in Icarus |
| `tests/c10/run.sh` (`make c10`) | no divided-clock transfer reaches a clk_core gated register at a closed gate (design review C10) | the RTL, in the 12 bench runs of the sign-off |
| `tests/subframe/run.sh` | a TIMER read never returns a mixed subframe number | the configuration unit, in Icarus |
| `scripts/clock_tree_report.tcl` | skew 80 ps, insertion 350/420 ps, launch/capture pairs 40 ps | `final.odb`, at SS and at FF |
| `scripts/slvt_share.tcl` | SLVT at most 28% of cells | `final.odb` |
| `scripts/utilization_outline.tcl` | starting utilization 53%, 1.6:1 outline | `2_floorplan.odb`, `3_scan.odb` |
| `scripts/idle_power.sh` | idle standard-cell power at most 15% of full load | `final.odb` and the workload run |
| `eco/sweep.sh` (`make eco_sweep`) | every seeded bench test passes with seeds 1 to 40 | the patched RTL, in Verilator |
| `eco/gate_seeds.sh` (`make eco_gate_seeds`) | the `reset_fh` seeds that release 1.2 fails pass on the ECO | the ECO's `final.v`, in Verilator |
| `eco/timing.tcl` (`make eco_timing`) | the changed path has a setup and a hold path at SS and FF, before and after | both `final.odb`, extracted |
| `eco/1.4/sweep.sh` (`make eco2_sweep`) | every seeded test and new case of release 1.4's bench passes with seeds 1 to 40 | release 1.4's patched RTL, in Verilator |
| `eco/gate_seeds.sh` from `build/eco2/tree` (`make eco2_gate_seeds`) | both ECOs' failing runs pass on release 1.4's netlist | release 1.4's `final.v`, with its bench |
| `eco/1.4/drc.tcl` (in `make eco2_layout`) | the router's own check finds no marker on a changed net beyond those of release 1.3 | release 1.4's routed database |

In `make signoff` the scan, clock tree, SLVT, outline and power scripts read the database of
release 1.4, and the four-state, C10 and subframe checks run on release 1.4's patched RTL from a
tree of links in `build/eco2/tree` (`build/eco/tree` for release 1.3). In run `signoff14` the C10
check failed there because the tree lacked the case path of the run list; `make eco2_tree` now
links it. `eco/sweep.sh . DIR` fails on the frozen RTL (9 of 40 `reset_fh` seeds), and
`eco/gate_seeds.sh` fails seed 15 on the netlist of release 1.2.

The SLVT share counts every standard cell that has a function, and leaves out taps, fill and
decap. Every script counts the spare cells as it counts other cells, and prints their number. Idle power is measured on the netlist of the database: the cells are modelled from their
Liberty functions, the testbench runs `+test=workload` on the netlist with Verilator, and a SAIF
file of every cell pin is dumped for each window that the run marks. OpenSTA reads both at the
typical corner, and the SRAMs' own power is left out. The simulation has no delays, so glitches
are not counted.

## Known weaknesses

- Release 1.2 carries the functional fault that release 1.3 fixes: after `rst_fh_n` is asserted
  during traffic, the data REs can come one beat late until `rst_core_n` (9 of 40 `reset_fh`
  seeds, `runs/eco-faults.rst`). Release 1.3 fixes it by the ECO; the locked RTL in `rtl/` still
  has it, and the fix lives in `eco/rtl.patch`.
- Release 1.3 carries three faults that the patches of release 1.4 fix but that no signed-off
  release holds yet (`runs/eco2-faults.rst`): a section cut by `rst_fh_n` sets no SECT_ERROR (design
  review E6), a starved-cycle count of 31 left by a cut ends the next wait for a section in its
  first cycle (E8), and when `rst_fh_n` clears the only section of a symbol 2 before any of its
  REs has left, every later symbol leaves one strobe late until `rst_core_n` (E10). The locked
  bench cannot see them, since it compares no STATUS and no RE after a mid-traffic reset, and it
  stops at its watchdog with `+case=reset_sweep` under `reset_fh` or `reset_all` (E9). The bench
  of release 1.4 sees all of them.
- The bench takes twelve runs at most. In release 1.4's run list every fault patch is caught by
  the one run `+test=reset_fh +case=reset_cuts +seed=6`, and its point 26 (the last section read
  to its end in the first cycle of the window reset) is exact for seed 6 alone. The other failing
  seeds and cases run under `[[extra_bench]]` (coverage and mutants), in the sweep and in the gate
  seeds, not in the sign-off's bench and gate simulation.
- The bench of release 1.4 accepts a few STATUS bits either way and prints `not decided` for
  them: with `hresetn` in mid-traffic every bit that the model sets, with `rst_core_n` SECT_ERROR
  and the late-set bits, with `rst_fh_n` and `hresetn` together SECT_ERROR, and with `rst_fh_n`
  alone SECT_ERROR when the only bad section is long or ends in the next subframe. No run of the
  run list or of the sweep printed one. Four hand-made mutants of the changed logic survive it:
  `starved_cycles` cleared to 1 or 16, which the ports cannot show, and the give-up compare at 30
  or 27, which moves a give-up inside the window that the bench allows.
- A job cut by `rst_fh_n` while it waited for its section's start entry is zero-filled, and the
  section that the DU then sends for it is dropped as older (design review R12). The
  specification now says so, and keeping such a job waiting would need another change of the
  read side.
- Release 1.4 needs the strobes of symbols 3 to 13, which the interface description requires:
  without them a symbol 2 that waits for a cleared section is given up only at the next
  `tmr_subframe`, and a following subframe without jobs then withdraws its release (R103).
- When `rst_core_n` asserts while a status request is in flight, the event is lost, and the hclk
  side can still sample the status bits while the core side clears them (R23). Older than
  release 1.3.
- The ECO of release 1.4 routes its nets in a scratch session with every other wire held as
  special wiring, and the router checks no corner or end-of-line spacing against that wiring.
  `eco/1.4/drc.tcl` therefore runs the router's own check in place after each round and turns
  each marker on a changed net into a keep-out of the next round (`runs/eco2.rst`). In trial
  `eco2-l` one marker came back at the same pin in two rounds, and the rule that grows such a
  keep-out was written after them; the seventh round that passed was run by hand under that
  rule. `make eco2_layout` run by itself on the same database, and again in run `signoff14` from
  a clean clone, wrote the same DEF, netlist and keep-outs (`runs/eco2.rst`). The rounds depend
  on the router's thread count, which `eco/1.4/eco2.mk` pins at 8.
- The sign-off's equivalence check proves all but 8 of 69,636 compare points; those 8 (bit 21 of
  the sequencer's queue entries) rest on 20,000 random cycles, in the sign-offs of releases 1.2,
  1.3 and 1.4 alike (`runs/signoff14-signoff.txt`). No further proof of them was made.
- Nine nets of release 1.4 keep their old wires: the core reset copy of the `starved_cycles` D
  gates is cut back to the pins that it keeps, with a bridge where the cut splits it, and eight
  large taps get a branch to their new pin (one of them also cut back). Each bridge and branch is
  a net of its own in the scratch session, so the router never saw it joined to its old wire;
  the sign-off's DRC, LVS and routing checks judge the joined result.
- The ECO keeps the wire of the win_reset copy that it taps and routes only a branch from that
  wire's M4 segment to the new pin (`eco/route.py`), because that net reaches M5 and M6. The
  branch joins the kept wire on the segment that the scratch session gave as a pin. The
  sign-off's DRC, LVS and routing checks passed on the result, but the router never saw the two
  as one net.
- The SRAM timing, power and IR figures rest on the platform's abstract, typical-only SRAM views, so
  every figure through an SRAM is an estimate.
- `u_sync_subframe` carries the binary subframe number through a two-flop synchronizer, and the
  number is taken only when two successive synchronized samples agree. A TIMER read therefore
  returns the old or the new number, never a mixture, and shows a subframe change a few hclk
  cycles after the core makes it. `tests/subframe/run.sh` (Icarus) forces a mixed first-stage
  sample in 200 of 640 subframe changes and reads TIMER 4,160 times back to back: no read returns
  a mixed number, and the new number is taken at most six hclk edges after the change
  (`--broken` removes the agreement of two samples and fails).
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
  database. In run `signoff6` the routed repair added 330 cells, and its second route moved the
  clock wires as well.
- clk_core insertion meets its limit with 14.6 ps to spare in run `signoff12` (335.4 ps at SS,
  limit 350 ps). The balance aims 15 ps below the latest sink, so the latest sinks carry fewer
  balance cells, and the routed insertion trim found no register over its 344 ps target. The
  trim removes the balance cell nearest to each late register and routes the joined nets again
  (6 cells in `signoff6`, 25 in `signoff5t`, none in `signoff12`).
- Signal slew is held by the split of every signal net of more than 32 loads before routing
  (`flow/fanout_split.tcl`), not by the routed repair, whose slew check does not judge every net
  on its extracted wires: on the first route of `signoff5` it left an 80-load net at 295.6 ps
  against its 288 ps margin, and that net failed sign-off after the second route (runs
  `signoff5`, `signoff5t`). The worst signal slew of `signoff12` is 299.8 ps at FF against 320 ps.
  Nets of up to 32 loads are not split.
- clk_fh skew is 50.5 ps at SS in run `signoff12` (limit 80 ps, aim 60 ps) only because the routed
  repair trims it: on the first route the clk_fh sinks spread 103.9 ps, because the branch with
  the long second-level wire routes much faster than its estimate, and the trim removed 52
  balance cells in its four rounds. The trim stops after four rounds, and the balance itself
  still works on the placement estimate of that wire (design review C19).
- The worst launch/capture pair is 34.2 ps at FF (limit 40 ps), from the free clk_core register
  `u_clock_reset.phase[1]` to a clk_div2 SRAM clock pin, against 26.7 ps at SS. The free
  registers' tree is short and is delayed by a chain of balance cells that the family trees do
  not hold, so it tracks them less well from SS to FF (design review C22). clk_core skew at SS
  rose from 45.3 to 65.9 ps for the same reason (limit 80 ps).
- Hold has 9.1 ps left at FF and 28.7 ps at SS in run `signoff12`.
- Setup at the tree is +11.7 ps in run `signoff12`, and the routed repair brings it to +30.1 ps
  with its 30 ps margin. The worst class at the tree is still the clock-gating check of the
  fetch slot registers' unit gates (`runs/signoff6.rst`).
- The scan chains follow the clock tree, so the hold repair before routing adds 844 buffers
  (10,759 in `signoff6`), but the links between chain neighbours are about three times longer
  (151.5 mm against 46.0 mm), which took the routed wire from 766 to 869 mm (`runs/holdorder.rst`).
- `scan_en` and `test_mode` have buffer trees of their own with 2,674 buffers and 15 repeaters;
  they switch only between modes.
- The own clock tree report takes insertion as the late arrival with the 5% OCV derate of the
  SDC on cell delays, so its insertion and skew figures are that much above the nominal delays.
- The clock group of run `signoff12` draws 8.89 mW at full load, over the 8.4 mW aim of release
  1.2 (10.5 mW in `signoff6`), and idle standard-cell power is 1.644 mW, 11.3% of full load.
  Unit gate copies of 32 registers cut the clock group to 7.69 mW in run `signoff9`, but each
  ICGx4 copy then drove its clock pins at up to 105 ps of slew at TT (limit 60 ps). The larger
  gate cells of the library (ICGx5, ICGx8DC) with larger groups were not tried.
- The AHB slave's state and response registers take the raw `hresetn` level, so that a transfer
  in the first cycle after the release is taken. The crossing check takes this on its stated
  reason (scheme other) and does not verify it.
