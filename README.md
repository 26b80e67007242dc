# crg: LTE control-region regenerator

`crg` rebuilds OFDM symbols 0 to 2 of every LTE subframe for the carriers of a 4T4R radio unit.
The DU sends descriptors (DCI payloads, PHICH bits, CFI) in place of control-region IQ. The block
codes them (CRC with RNTI mask, tail-biting convolutional code, rate matching, scrambling, QPSK,
PCFICH and PHICH), interleaves the quadruplets, precodes them with SFBC-FSTD for four CRS ports, and
merges the control REs with the data sections that the fronthaul unpacker delivers. It is one flat
ASAP7 block with 14 SRAM macros, clocked at 1.125 GHz with on-block ÷2 and ÷4 clocks, and it is
built here at `NUM_CARRIERS` = 2 (see `runs/synthesis-count.rst`).

![Floorplan of run signoff22-rel17: SRAMs, standard cells by unit, upper clock tree levels and pins](runs/floorplan.png)

The routed layout of the same run is in `runs/layout.png`, its ECO in `runs/eco3.png`, the
global-route congestion of run `signoff21` in `runs/congestion.png`, and the spare cells of run
`signoff12` are mapped in `runs/spares.png`.

Release **1.7** (tag `v1.7`, run `signoff22`, `runs/release-1.7.rst`) is the signed-off release.
It is release 1.6 with one metal-only ECO (`eco/1.7`) that mends a late section taken after
`rst_core_n` (design review H1): two registers of the window read side now reset to 1, so that
the read side holds an early match from reset on. Two spare NAND2 cells and one inverter are
rewired on M1 to M4, and the base layers and M5 to M7 stay those of release 1.6.

Release 1.6 (tag `v1.6`, run `signoff21`, `runs/release-1.6.rst`) mends six functional faults that top-level simulations of release 1.5 showed at two and six
carriers, and a seventh found while mending them (design review G1 to G7): late sections at a
subframe that is not output and with the first carrier-symbol's tag, a wait cut by `rst_fh_n`,
a DCI payload taken for a header in a replay and a DESC_ERROR lost by a second replay, and two
hand-overs at the first strobe (a strobe just after the last RE, and a REG map rebuilt behind a
late output). It is laid out again with the project's flow. Its sources are the frozen RTL,
bench, model, constraints and flow with the patches of releases 1.3 to 1.5 and those of
`release/1.6`.

Release 1.5 (tag `v1.5`, run `signoff17`, `runs/release-1.5.rst`) mends ten functional faults of
release 1.4 and the AHB slave's decision on the raw `hresetn` level (design review F1 to F11), and
was laid out again with the project's flow. Release 1.4, a second metal-only ECO on release 1.3
for the reset cases of the design review (E6 to E10, `runs/eco2.rst`), was cut but never
released; its patches are part of release 1.5.

Release 1.3 (tag `v1.3`, run `signoff13`, `runs/release-1.3.rst`) is release 1.2 with one
metal-only ECO that holds the data FIFO push of the window read side off while the window is reset
(`eco/rtl.patch`, `runs/eco-faults.rst`).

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

Release 1.7 is signed off. Run `signoff22`, `make signoff THREADS=12 SIGNOFF_ARGS=--record` of
commit f282ca3 from a clean clone (2 h 18 min, `runs/release-1.7.rst`), laid release 1.6 out
again into `build/flow/signoff22`, laid the ECO into `build/flow/signoff22-rel17`, and ended
**SIGNOFF PASS** for `crg_rel17` (30 checks passed, `frozen` 13 of 13, `faults` 24 of 24;
`antenna`, `rebuilt`, `levels` and `record` had nothing to judge) with every own script passing.
`record` wrote the run's figures to `runs/signoff.csv`, and no run has compared them yet. The
database of release 1.6 in `signoff22` equals that of `signoff21`: its DEF and netlist are the
same byte for byte, and its GDS differs only in the date of its header. The integration guide
describes release 1.7, with the views that `make rel17_views` built from the ECO's database.

Run `signoff19`, the first `make signoff` of release 1.6 (commit 95cb53b), ended SIGNOFF FAIL on
the setup aim alone (+10.8 ps against 25 ps), and its clock tree report failed one launch/capture
pair at FF (41.8 ps against 40 ps). Release 1.6 therefore changes the flow of release 1.5 in two
places (`release/1.6/flow.patch`): the slow session of the routed repair repairs setup with a
50 ps margin, and the routed trim holds the pairs within 24 ps at SS.

The figures below come from run `signoff22` for release 1.7 (the ECO's database in
`signoff22-rel17`) and from run `signoff21` for release 1.6 (releases 1.5, 1.3 and 1.2 are in
`runs/release-1.5.rst`, `runs/release-1.3.rst` and `runs/release-1.2.rst`).

| Target | Limit | Release 1.7, `signoff22` | Release 1.6, `signoff21` | Source |
|---|---|---|---|---|
| Planned size (`logic_cells`) | about 50,000 | 65,532 at 2 carriers (synthesis of the RTL of release 1.7, for the sign-off's equivalence; the layout keeps the cells of release 1.6) | 65,449 | synthesis |
| Setup, both modes, SS/TT/FF, routed | no negative slack | func +48.4 ps at SS, +139.4 ps at TT, +186.3 ps at FF; shift +5.90 ns and more | func +48.4 ps at SS, +139.5 ps at TT, +186.3 ps at FF; shift +5.90 ns and more | sign-off |
| Hold, both modes, SS/TT/FF, routed | no negative slack | worst +8.8 ps (FF), +17.7 ps at SS, +16.5 ps at TT | the same | sign-off |
| Starting utilization | 53% | 53.25% (the stages of release 1.6) | 53.25% | `scripts/utilization_outline.tcl` |
| Outline | 1.6:1, long sides west and east | die 154.224 × 246.780 µm (1.6001) | the same | floorplan |
| Signal routing | M1 to M7 | M2 to M7, no router marker, no judged DRC deck marker | the same | sign-off |
| Signal slew | 320 ps | 300.7 ps at SS, 263.6 ps at TT, 257.9 ps at FF, no pin over | the same | sign-off |
| SLVT share | at most 28% of cells | 11.7% (9,808 of 83,942) | the same | `scripts/slvt_share.tcl` |
| Skew within each clock | 80 ps | at SS 45.0 (clk_core), 32.0 (clk_div2), 57.1 (clk_div4), 31.5 (clk_fh), 24.3 ps (hclk); at FF at most 48.4 ps | the same | `scripts/clock_tree_report.tcl` |
| Insertion delay | 350 ps clk_core, 420 ps divided | 337.6, 328.2 and 355.0 ps at SS; 224.8, 219.3 and 240.5 ps at FF | the same | `scripts/clock_tree_report.tcl` |
| Launch/capture pairs in the core family | 40 ps | 23.9 ps at SS, 37.9 ps at FF | the same | `scripts/clock_tree_report.tcl` |
| Idle power against full load | at most 15% | 9.6% (1.544 against 15.995 mW) | 9.7% (1.544 against 15.887 mW) | `scripts/idle_power.sh` |
| Clock pin slew | 60 ps at TT | 48.0 ps | the same | sign-off |
| Static IR drop | 3% per rail | 1.12% (7.83 mV, both rails) | the same | sign-off |
| Coding time (`code_time_ns`) | at most 8,000 ns | 2,615.8 ns at 2 carriers, full load | 2,615.8 ns | bench, workload |
| Symbol strobe to first RE | at most 16 clk_core cycles | 3 (a first RE held after `rst_core_n` without the strobes of symbols 3 to 13 is left out, see Known weaknesses) | 3 | bench, workload |

## Tools

The project needs the installed `signoff` command (the sign-off of record; only SIGNOFF PASS
is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys,
Verilator 5, Icarus Verilog and Python 3.11. Nothing is fetched at build time.

## Use

Release 1.7 is a metal-only ECO on the routed database of release 1.6. Release 1.6 is built
from a patched copy of the frozen sources: `make rel16_src` writes the copy and `make rel16_tree`
links a project tree onto it, and the flow runs from that tree (`make -C build/rel16/tree
<target> RUN=<run>`), whose run folders are those of `build/flow`. `make rel17_src` and `make
rel17_tree` do the same for the RTL and bench of release 1.7, and the ECO and the project's checks
of release 1.7 run from that tree. The `rel15_*` targets build release 1.5 in the same way from
`build/rel15`. A target run from the project root works on the frozen RTL and constraints of
release 1.2.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: the copy and tree of release 1.7, lint of its RTL, C10, the TIMER subframe reads, the six-carrier runs and the parser replay unit test in the tree, `signoff run --only lock,design,bench,coverage,mutants` with `signoff/crg_rel17.toml`, the flow through scan stitching from the tree into `build/flow/main`, `signoff run --early` on the stitched database, and the floorplan and scan chain check. The ECO needs a routed database of release 1.6, so only `make signoff` lays it |
| `make rel16_src`, `make rel16_tree` | the copy of release 1.6 in `build/rel16/src` (the frozen RTL, bench, model, constraints and flow with the patches of releases 1.3 to 1.6 in turn, and the cases written by the patched model), and the tree of links onto it in `build/rel16/tree` |
| `make rel16_place`, `make rel16_route` | the flow of release 1.6 from the tree, to `7_detail_place.odb` or to `final.odb` and `final.gds` in `build/flow/<REL16_RUN>` (default `rel16`) |
| `make rel16_views` | the hand-off views of `build/flow/<REL16_RUN>` written and read back in the tree (`make views views_check` there, with the run's `final.odb` and `final.gds` marked up to date) |
| `make rel17_src`, `make rel17_tree` | the copy of release 1.7 in `build/rel17/src` (that of release 1.6 with `eco/1.7/rtl.patch` and `eco/1.7/tests.patch`), and the tree of links onto it in `build/rel17/tree` |
| `make rel17_synth`, `make rel17_eco` | the synthesis of the RTL of release 1.7 into `build/flow/<REL17_RUN>-rel17-synth`, and the ECO on the routed run `build/flow/<REL17_RUN>` of release 1.6 into `build/flow/<REL17_RUN>-rel17`: `eco/1.7/patch.tcl`, then `eco/1.4/route.py` and `eco/1.4/drc.tcl` in up to eight rounds, then `eco/final.tcl` and the GDS |
| `make rel17_views` | the hand-off views of `build/flow/<REL17_RUN>-rel17`, as `rel16_views` does |
| `make rel17_picture`, `make rel17_spares` | `runs/eco3.png`, the spares and patch wires of the ECO, and `runs/eco3-spares.rst`, the spares that it takes |
| `make rel17_sweep` | seeds 1 to 40 of every seeded bench run on release 1.7 (`eco/1.4/sweep.sh` on the copy) |
| `make rel17_carriers` | the six-carrier runs in the tree of release 1.7 (`tests/six_carriers/run.sh`) |
| `make signoff` | builds release 1.6 from a clean checkout into `build/flow/signoff` (`SIGNOFF_RUN=name` picks another folder), synthesizes the RTL of release 1.7 and lays the ECO into `build/flow/signoff-rel17`, signs that off with `signoff/crg_rel17.toml` against `runs/signoff.csv` (`SIGNOFF_ARGS=--record` writes the run's figures there instead, for a layout not recorded yet), and runs every own script below in the tree of release 1.7 beside the sign-off; fails at the end if any step failed. The sign-off peaks at about 17 GB |
| `make vectors` | runs the model's self-test and regenerates `tests/cases/` (frozen model) |
| `make place`, `make route` | the flow, to `7_detail_place.odb` or to `final.odb` and `final.gds` (`RUN=name` picks the folder) |
| `make picture` | draws `runs/placement.png` from the placed database |
| `make floorplan_picture` | draws `runs/floorplan.png` (SRAMs, standard cells by unit, upper clock tree levels, pins) from `FLOORPLAN_ODB` (default: the routed database) |
| `make c10` | design review case C10: in every bench run of the sign-off, no clk_div2 or clk_div4 transfer into a clk_core gated register arrives while the clk_core gate is closed (`tests/c10/run.sh --broken` shows it failing); its list of crossing registers is that of releases 1.5 to 1.7, so run it in the tree |
| `make lint` | Verilator lint of the RTL with every warning on |
| `make scan_shift` | scan shift simulation through every chain of the netlist of `SCAN_ODB` (default: the stitched database) |
| `make eco` | the flow's repair on the routed block, up to `10_2_eco.odb` |
| `make views` | the hand-off views in `build/flow/<run>/views`: GDS, LEF, netlist, SDC of each mode, and Liberty and SPEF of each corner, each corner in a session of its own |
| `make views_check` | reads each corner's Liberty model back in OpenSTA against the netlist |
| `make clock_tree_report` | skew, insertion and the launch/capture pairs of the routed trees at SS and FF |
| `make slvt_share`, `make outline`, `make idle_power` | SLVT share, starting utilization and outline, idle against full-load power |
| `make clock_power` | clock power by tree segment at full load and idle, from the output of `make idle_power` (`TOP=N` lists the costliest cells); not part of `make signoff` |
| `make pictures` | `runs/layout.png` and `runs/congestion.png` from the routed database |
| `tests/four_state/run.sh` | four-state Icarus simulation: no control output unknown after reset |
| `tests/subframe/run.sh` | TIMER reads across subframe changes with mixed synchronizer samples (Icarus) |
| `tests/unit/parser_replay/run.sh` | the parser's replays at two and six carriers: a DCI header dropped before or during a replay, a header at word 128, two replays and `rst_fh_n` in a replay (from the tree of release 1.6 or 1.7) |
| `tests/six_carriers/run.sh` | the bench at six carriers: workload, hand-over, descriptor errors and configuration resets (from the tree) |
| `tests/unit/*/run.sh` | unit benches of each unit |

The ECOs of releases 1.3 and 1.4 (`eco/`, `eco/1.4/`) are not part of this build. Their scripts
run at commit 4c35d90, where `make signoff` rebuilds release 1.2, applies both ECOs and signs
off all three, and `make eco_layout`, `make eco2_layout` and the other `eco` targets exist.
Releases 1.5 and 1.6 take only their patches. The ECO of release 1.7 (`eco/1.7/`) is part of this
build, and it takes the router and its check from release 1.4 (`eco/1.4/route.py`,
`eco/1.4/drc.tcl`) and the last stage from release 1.3 (`eco/final.tcl`).

`build/` holds every result and is not committed.

CI (`.ci/run`, which calls `make ci`) checks release 1.7. `make ci THREADS=3` with an empty HOME
passed in 1,001 s on a clean clone of commit 67d59b2, beside the release run `signoff22`, within
the 20-minute aim. For release 1.6 it passed in 986 s (commit 95cb53b) and 1,071 s (commit
f0e33b3), and for release 1.5, `.ci/run` with an empty HOME passed in 833 s on a clean clone of
commit 9c5096d.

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
| `eco/1.4/sweep.sh` on the copy (`make rel17_sweep`) | every seeded bench run of release 1.7 passes with seeds 1 to 40 | release 1.7's RTL and bench, in Verilator |
| `tests/six_carriers/run.sh` (`make rel17_carriers`) | the workload, the hand-over, the descriptor errors and the configuration resets pass at six carriers | release 1.7's RTL and bench with `NUM_CARRIERS` 6, in Verilator |

In `make signoff` every script above runs in the tree of release 1.7, on the ECO's routed database
and on the patched RTL, bench and cases, and so does the parser replay unit test. The floorplan
checks read the stitched and floorplan databases of the release 1.6 run under the ECO, which the
ECO folder links. `tests/six_carriers/run.sh` fails on the RTL of release 1.5 (its hand-over case)
and of release 1.4, and the sign-off's fault `store_wait_missed` makes it fail on release 1.7.

The SLVT share counts every standard cell that has a function, and leaves out taps, fill and
decap. Every script counts the spare cells as it counts other cells, and prints their number. Idle power is measured on the netlist of the database: the cells are modelled from their
Liberty functions, the testbench runs `+test=workload` on the netlist with Verilator, and a SAIF
file of every cell pin is dumped for each window that the run marks. OpenSTA reads both at the
typical corner, and the SRAMs' own power is left out. The simulation has no delays, so glitches
are not counted.

## Known weaknesses

- Release 1.7 is the layout of release 1.6 with a metal-only ECO, and release 1.6 was laid out
  again, so none of its cells or wires are those of release 1.5. The RTL of release 1.7 is the
  frozen RTL in `rtl/` with the patches of releases 1.3 to 1.6 and `eco/1.7/rtl.patch`, its
  constraints are the frozen ones with `release/1.5/constraints.patch`, and its flow is the frozen
  `flow/` with `release/1.5/flow.patch` and `release/1.6/flow.patch`, followed by the ECO scripts.
  The frozen RTL in `rtl/` still has every fault that those patches mend, and a flow run from the project root still picks the port
  budgets' registers before any parasitics are set, repairs setup on the routed block with a
  30 ps margin and trims the launch/capture pairs to 34 ps.
- At six carriers a subframe that is not output queues 18 discard jobs, and each job whose section
  never comes waits up to one strobe of its own, so jobs still queued at the next subframe drop its
  sections (design review W1). It is not mended in release 1.7. The six-carrier runs leave the
  workload's coding-time trials out for this reason.
- While the parser replays a set after a boundary that changed enable, Ng or duration, it takes
  no word for up to 0.68 µs, and `desc_tready` falls once the descriptor FIFO is full. Words after
  the 128th of a set are judged against the settings at their arrival and are not replayed. A set
  cut by `rst_fh_n` is reported only when a word of it is in the parser or at the FIFO output; a
  word that was pushed within about three clk_core cycles of the reset while the parser was idle
  is not.
- The read side holds a section that matches the next subframe's first carrier-symbol before the
  strobe of symbol 13 while it expects that strobe. It does so from `rst_core_n` on and learns from
  the strobes of each subframe whether the timer sends it. A timer that leaves out the strobes of
  symbols 3 to 13, which the interface description requires, has the first subframe output after
  `rst_core_n` held until its first strobe, and the second subframe without them when it stops
  sending them. That first RE leaves 22 to 25 cycles after its strobe, over the 16-cycle bound
  (design review G3, H1), and without those strobes a late section is still taken by the next
  subframe. Most cases of the bench send no strobes of symbols 3 to 13, so the bench allows such a
  held first RE 25 cycles, leaves it out of `symbol_latency_cycles` and prints how many it saw
  (1 to 7 in each of 10 of the 12 runs of `signoff22`, at most 25 cycles). It does not check the
  lower end of 22 cycles. The marks of the strobe of symbol 13 can count a section whose first beat is taken less than about two clk_core cycles
  before the edge that samples the strobe as one of the next subframe.
- The late section after `rst_core_n` (H1) is carried by the `reset_sweep` case at two carriers
  only, with three fixed lengths (400, 159 and 1 beats) whose starts move by 0 to 31 cycles with
  the seed. The six-carrier runs have no `rst_core_n` in traffic. A reset after the strobe of
  symbol 13 and before the next `tmr_subframe` was reasoned about but not simulated, because the
  bench cannot place one there. The reset value of `closing_expected` alone cannot be seen at the
  ports, because the first `tmr_subframe` after the reset loads it before a subframe that is
  output queues a job, so a mutant of it would survive.
- The REG map of a carrier is rebuilt in place behind the last reads of the previous subframe
  (design review G6). Its correctness rests on reasoning and on simulation: the builder's wait is
  caught by the `stalls` run when taken out, but the guard that holds a new job until row 0 is
  written never mattered in any run, and no formal proof was made.
- A muted subframe runs its jobs as usual, so a bad section in it sets SECT_ERROR, which a subframe
  that is not output at all would not.
- The AHB slave's address and transfer-kind registers have no reset and load on every transfer,
  including one presented while `hresetn` is low. They have no effect unless `taken` is set.
  `taken` is an unsynchronized endpoint of the raw `hresetn`, with about 1.8 ns to resolve, and the
  1 ns window on the raw path is held by `set_max_delay` and `set_min_delay` in the constraints.
- The bench takes twelve runs at most, so the scenarios of releases 1.5 to 1.7 share the cases
  of existing runs, and an early failure in a run can hide a later one. Each scenario of release
  1.5 was also played alone on the RTL of release 1.4, where each failed. On the RTL of release 1.5
  the runs of release 1.6 fail at the subframes of each new scenario, and the scenarios of the
  window read side and the hand-over were also played alone there, where each failed except the
  `stalls` step with a gap of 4 cycles and no map rebuilt, which release 1.5 outputs in the clock
  phase of that run. The steps at 1 and 2 cycles catch that fault. The other failing seeds and cases of releases
  1.3 and 1.4 run under `[[extra_bench]]` (coverage and mutants) and in the sweep, not in the
  sign-off's bench and gate simulation.
- The bench accepts a few STATUS bits either way and prints `not decided` for them: with
  `hresetn` in mid-traffic every bit that the model sets, with `rst_core_n` SECT_ERROR and the
  late-set bits, with `rst_fh_n` and `hresetn` together SECT_ERROR, and with `rst_fh_n` alone
  SECT_ERROR when the only bad section is long or ends in the next subframe. A SECT_ERROR of a
  late section is accepted in either of the two subframes that the documents allow. Four
  hand-made mutants of release 1.4's logic survive it: `starved_cycles` cleared to 1 or 16, which
  the ports cannot show, and the give-up compare at 30 or 27, which moves a give-up inside the
  window that the bench allows.
- The block needs the strobes of symbols 3 to 13, which the interface description requires: they
  end the wait for a cleared symbol 2 section (R103) and separate the late sections of a subframe
  from those of the next.
- When `rst_core_n` asserts while a status request is in flight, the event is lost, and the hclk
  side can still sample the status bits while the core side clears them (R23).
- The SRAM timing, power and IR figures rest on the platform's abstract, typical-only SRAM views, so
  every figure through an SRAM is an estimate.
- `u_sync_subframe` carries the binary subframe number through a two-flop synchronizer, and the
  number is taken only when two successive synchronized samples agree. A TIMER read therefore
  returns the old or the new number, never a mixture, and shows a subframe change a few hclk
  cycles after the core makes it. `tests/subframe/run.sh` (Icarus) forces a mixed first-stage
  sample in 200 of 640 subframe changes and reads TIMER 4,160 times back to back: no read returns
  a mixed number, and the new number is taken at most six hclk edges after the change
  (`--broken` removes the agreement of two samples and fails).
- Two mutants survive the bench of release 1.7 (sign-off of run `signoff22`: 93.3% of all drawn
  mutants and 100% of the control mutants caught, as in `signoff21` for release 1.6), the first
  and last of the three below, which survived the bench of release 1.2 too. Runs on release 1.2
  showed that none of the three can be told from the design at the ports; on the RTL of releases
  1.5 and 1.6 that was not run again. Two control
  mutants that survived release 1.5's first bench (`pend_waited` stuck at 1, and a bank term of
  the sequencer's map-in-use stuck at 0) are caught by scenarios of the stalls run.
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
- clk_core insertion meets its limit with 12.4 ps to spare in run `signoff21` (337.6 ps at SS,
  limit 350 ps; 28.0 ps in `signoff17`, 14.6 ps in `signoff12`). The balance aims 15 ps below the latest sink, so the
  latest sinks carry fewer balance cells, and the routed insertion trim found no register over its
  344 ps target. The trim removes the balance cell nearest to each late register and routes the
  joined nets again (6 cells in `signoff6`, 25 in `signoff5t`, none in `signoff12`, `signoff17`
  or `signoff21`).
- Signal slew is held by the split of every signal net of more than 32 loads before routing
  (`flow/fanout_split.tcl`), not by the routed repair, whose slew check does not judge every net
  on its extracted wires: on the first route of `signoff5` it left an 80-load net at 295.6 ps
  against its 288 ps margin, and that net failed sign-off after the second route (runs
  `signoff5`, `signoff5t`). The worst signal slew of `signoff21` is 300.7 ps at SS against 320 ps.
  Nets of up to 32 loads are not split.
- clk_fh skew is 31.5 ps at SS in run `signoff21` (limit 80 ps, aim 60 ps), and its sinks spread
  32.6 ps on the first route, so the routed trim removed nothing. In run `signoff12` they spread
  103.9 ps on the first route, because the branch with the long second-level wire routed much
  faster than its estimate, and only the trim (52 balance cells in four rounds) brought them to
  50.5 ps. The trim stops after four rounds, and the balance itself still works on the placement
  estimate of that wire (design review C19).
- The worst launch/capture pair is 37.9 ps at FF (limit 40 ps) in run `signoff21`, from the
  clk_core register `u_clock_reset.u_reset_core.reset` to the clk_div4 register
  `u_mapper.u_sequencer.f2_map[35]`, and 23.9 ps at SS. The routed trim judges the pairs at SS
  alone, and holds them within 24 ps there, because that pair spreads about 10 ps further at FF
  (41.8 ps in `signoff19`, trimmed to 34 ps). In `signoff12` it was 34.2 ps at FF, from the free clk_core register
  `u_clock_reset.phase[1]`, whose short tree tracks the family trees less well from SS to FF
  (design review C22).
- Hold has 8.8 ps left at FF and 17.7 ps at SS in run `signoff21`, on the west stream inputs into
  their first registers.
- Setup has 48.4 ps left at SS in run `signoff21`, against the 25 ps aim of
  `signoff/crg_rel16.toml`. Setup at the tree is +14.3 ps, the first route leaves −19.9 ps, and
  the routed repair brings it to +49.9 ps with its 50 ps margin before the second route. With a
  30 ps margin, the second route of `signoff19` took 25.7 ps from one path and ended at +10.8 ps.
  The worst path runs from the window read side's `job_tag` to the window fetch.
- Clock pin slew is 48.0 ps at TT in run `signoff21`, against the 60 ps limit (58.7 ps in
  `signoff17`), at a clk_core register of the window read side's data FIFO.
- The scan chains follow the clock tree, so the hold repair before routing adds 832 buffers in
  run `signoff17` (814 at FF, 18 at SS; 10,759 in `signoff6`), but the links between chain neighbours are about three times longer
  (151.5 mm against 46.0 mm), which took the routed wire from 766 to 869 mm (`runs/holdorder.rst`).
- `scan_en` and `test_mode` have buffer trees of their own with 2,674 buffers and 15 repeaters;
  they switch only between modes.
- The own clock tree report takes insertion as the late arrival with the 5% OCV derate of the
  SDC on cell delays, so its insertion and skew figures are that much above the nominal delays.
- The clock group of run `signoff21` draws 10.03 mW at full load (8.94 mW in `signoff17`, 8.89 mW
  in `signoff12`), over the 8.4 mW aim of release 1.2 (10.5 mW in `signoff6`), and idle
  standard-cell power is 1.544 mW, 9.7% of full load. The 257 balance cells that the routed trim
  of `signoff21` swapped to faster cells are the likely cause of the rise; it was not measured
  apart.
  Unit gate copies of 32 registers cut the clock group to 7.69 mW in run `signoff9`, but each
  ICGx4 copy then drove its clock pins at up to 105 ps of slew at TT (limit 60 ps). The larger
  gate cells of the library (ICGx5, ICGx8DC) with larger groups were not tried.
