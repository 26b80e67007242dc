include = "signoff/crg.limits.toml"
name = "crg_rel17"
design = "build/rel17/src/design.json"

[vars]
run = "rel16"

# Release 1.7: an ECO on the routed database of release 1.6 run $run. The sign-off judges the
# synthesis of the RTL with the patches of releases 1.3 to 1.7 and the database, GDS and netlist
# that eco/1.7/patch.tcl, eco/1.4/route.py and eco/final.tcl write.
[files]
synth = "build/flow/$run-rel17-synth/1_2_yosys.v"
odb = "build/flow/$run-rel17/final.odb"
gds = "build/flow/$run-rel17/final.gds"

[frozen]
start = "build/flow/$run/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]
except = ["u_mapper.u_window_read.closing_expected$_SDFFE_PP*", "u_mapper.u_window_read.closed_since_first$_SDFFE_PP*"]
reason = "a metal-only ECO on the base layers of release 1.6, with its patch on M1 to M4: two spare NAND2 cells of one group and one inverter are rewired, and only the nets whose pins change are routed again. The two registers whose reset value becomes 1 keep their cells, places and clock net, and take the names that synthesis gives such registers, so the clock tree lists them as removed and added under their old and new names"

[[mode]]
name = "func"
sdc = ["build/rel17/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/rel17/src/constraints/shift.sdc"]

# The functional ports carry no data in shift. They keep the scan ports' 3 ns budget there, so
# that every input and output of that mode is timed.
[[timing.port]]
name = ["desc_*", "sect_*", "out_*", "tmr_*", "ahb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# The scan ports carry nothing in the functional mode. They keep the bounded budget that the
# functional constraints give them there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Register bits that no register holds and the ID leaves at 0
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[12]", "ahb_hrdata[13]", "ahb_hrdata[15]", "ahb_hrdata[23]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "read data bits that are 0 in every register of the map, ID included"

# The slave takes word accesses only, decodes NONSEQ and SEQ by HTRANS[1], and stores only the
# register fields that the map defines
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "byte address bits of word accesses, the HTRANS bit that only tells NONSEQ from SEQ, and write data bits of no register field"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and the chains are stitched after placement, so the netlist adds scan_en loads and drives scan_out"

# The AHB slave takes no transfer while hresetn is low, and a transfer in the first cycle after the
# release is taken without waiting for the synchronizer, so the raw level reaches four slave
# registers. Only taken decides from it whether a transfer is taken. The other three take the raw
# level as their reset branch, and since taken was 0 at the edge before the release, their other
# branch gives the same idle state, ready and OKAY. The constraints hold the raw edge to a window of
# 1 ns at all four (set_max_delay 1000 and set_min_delay 0), a quarter of the hclk period, so they
# can disagree at one hclk edge at most.
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_config.taken", "u_config.ready_out", "u_config.response_error", "u_config.state"]
modes = ["func"]
reason = "raw hresetn reaches these four registers within a 1 ns window (set_max_delay 1000, set_min_delay 0); taken alone decides from it whether a transfer is taken, and at the release both branches give the state and response registers the same next state (see the comment above)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fh_n", "hresetn"]
modes = ["func"]
reason = "the three reset ports are asynchronous and each enters its domains through a reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fh_n", "hresetn"]
modes = ["shift"]
reason = "the tester holds every reset inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_desc_fifo.write_gray", "u_desc_fifo.read_gray", "u_window.u_write.data_gray", "u_window.u_write.boundary_gray", "u_window.u_fetch.read_gray", "u_window.u_fetch.boundary_read_gray"]
reason = "Gray-coded pointers of the descriptor FIFO, the window and its boundary FIFO, each into a two-flop synchronizer"

# The top bit of a Gray count equals that of its binary count, and synthesis keeps one register
# for both, under the binary name.
[[crossing]]
scheme = "synchroniser"
from = ["u_desc_fifo.write_bin[3]", "u_window.u_fetch.boundary_bin[3]", "u_window.u_fetch.issue_pointer[9]", "u_window.u_write.boundary_bin[3]"]
reason = "top bits of the Gray pointers above, merged with the binary counts' top bits"

[[crossing]]
scheme = "qualified"
from = ["u_desc_fifo.entry", "u_window.u_write.boundary_fifo"]
reason = "FIFO words, written before the Gray write pointer that covers them passes to the read side, and read only when the synchronized pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.config_request", "u_config_core.config_ack", "u_config_core.status_request", "u_config.status_ack"]
reason = "request and acknowledge levels of the configuration and status handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_scheduler.sf_current"]
reason = "the current subframe number for TIMER reads, which changes once a subframe"

[[crossing]]
scheme = "qualified"
from = ["u_config.config_snapshot", "u_config_core.status_bits"]
reason = "configuration and status words held stable while their handshake request is pending"

# Runs that the run list of twelve leaves out: release 1.3's failing seeds and the cases of the
# review of its fix, rst_core_n alone at idle with the TIMER check, seed 1 of reset_fh (a cut
# without SECT_ERROR on release 1.3), rst_fh_n alone with reset_sweep from a random start state, and
# reset_lag with and without the strobes of symbols 3 to 13. They count for coverage and mutants,
# and the seed sweep plays them too.
[[extra_bench]]
top = "crg_tb"
files = ["build/rel17/src/tb/crg_tb.sv"]
inc = ["build/rel17/src/tb"]
timescale = "1ns/1ps"
plusargs = [
    "+test=reset_fh +seed=6 +cases=build/rel17/src/tests/cases",
    "+test=reset_fh +seed=15 +cases=build/rel17/src/tests/cases",
    "+test=reset_fh +seed=17 +cases=build/rel17/src/tests/cases",
    "+test=reset_fh +seed=19 +cases=build/rel17/src/tests/cases",
    "+test=reset_fh +seed=24 +cases=build/rel17/src/tests/cases",
    "+test=reset_fh +seed=28 +cases=build/rel17/src/tests/cases",
    "+test=reset_fh +seed=29 +cases=build/rel17/src/tests/cases",
    "+test=reset_fh +seed=34 +cases=build/rel17/src/tests/cases",
    "+test=reset_fh +seed=37 +cases=build/rel17/src/tests/cases",
    "+test=reset_fh +seed=40 +cases=build/rel17/src/tests/cases",
    "+test=reset_fh +seed=1008 +cases=build/rel17/src/tests/cases",
    "+test=reset_fh +seed=2557 +cases=build/rel17/src/tests/cases",
    "+test=reset_fh +seed=2187 +cases=build/rel17/src/tests/cases",
    "+test=reset_fh +seed=2867 +cases=build/rel17/src/tests/cases",
    "+test=reset_fh +seed=1388 +cases=build/rel17/src/tests/cases",
    "+test=reset_fh +seed=1030 +cases=build/rel17/src/tests/cases",
    "+test=reset_fh +seed=3005 +cases=build/rel17/src/tests/cases",
    "+test=reset_all +seed=1 +case=config_resets +cases=build/rel17/src/tests/cases",
    "+test=reset_core +seed=5 +cases=build/rel17/src/tests/cases",
    "+test=reset_fh +seed=1 +cases=build/rel17/src/tests/cases",
    "+test=reset_fh +case=reset_sweep +seed=2 +verilator+rand+reset+2 +verilator+seed+2 +cases=build/rel17/src/tests/cases",
    "+test=reset_fh +case=reset_lag +seed=1 +cases=build/rel17/src/tests/cases",
    "+test=reset_fh +case=reset_lag +late_strobes=0 +seed=1 +cases=build/rel17/src/tests/cases",
]

# Each fix of releases 1.3 to 1.7 left out must fail the bench
# The cases of the copy are built files over 1 MB, which a fault's copy of the project leaves
# out unless needs lists them.
[[fault]]
patch = "eco/1.7/faults/unfixed_push.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/no_cut_error.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/starved_kept.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/releases_dropped.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/no_late_give_up.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/foreign_tag_kept.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/late_section_kept.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/ring_fold.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/late_prerun.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/parser_payload_header.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/parser_overflow_count.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/parser_reset_cut.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/parser_settings_replay.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/parser_judge_wait.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/transfer_in_reset.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/late_discard_blocked.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/late_first_taken.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/reset_wait_zeroed.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/replay_payload_typed.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/replay_drop_forgotten.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/handover_unprimed.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/rebuild_after_late_output.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

[[fault]]
patch = "eco/1.7/faults/hold_cleared_at_reset.patch"
fails = "bench"
needs = ["build/rel17/src/tests/cases/*/*.hex"]

# The hand-over of fault 5 shows only at five or six carriers, which the bench of the sign-off
# cannot set, so the six-carrier runs must catch it.
[[fault]]
name = "store_wait_missed"
build = "patch -p1 < eco/1.7/faults/store_wait_missed.patch"
command = "cd build/rel17/tree && tests/six_carriers/run.sh"
says = "six_carriers: FAIL"

# Aims of release 1.6 beyond the limits: the margins of release 1.2 on the routed block
[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[power]
mode = "func"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
