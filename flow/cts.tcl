# crg clock tree

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/report.tcl
load_stage 7_detail_place
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
set flavour [string map {LVT L RVT R SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]

# Estimate clock wires on M5
# The platform's clock wire estimate is 51 ohm/um, the M5 that the trunks use has 19.
set_wire_rc -clock -layer M5

# Buffer the ports
# test_mode and scan_en are held by case analysis in this mode, so buffer_ports skips them.
# scan_en already drives the buffer tree of repair_design, and test_mode gets its own buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$flavour
set test_net [[$block findBTerm test_mode] getNet]
set test_loads [lmap iterm [$test_net getITerms] {
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_$flavour -net test_mode -load_pins [get_pins $test_loads] \
    -buffer_name test_mode_input -net_name test_mode_buffered_net

# Buffer scan_en
# This mode holds scan_en by case analysis, so the repair after placement left its 22,000 loads
# on the port. It switches in shift, so it is repaired here with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Take the SRAM clock pins off the nets
# The tree builder would give the 14 SRAMs a tree of their own, clocked well ahead of the
# registers. They are hung on the register tree of their clock once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend sram_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off"

# Place the clock cluster at the core centre
source $::env(PROJECT_DIR)/flow/clock_cluster.tcl
lassign [[lindex $cluster_gates 1] getLocation] cluster_x cluster_y
set cluster_location [list [ord::dbu_to_microns [expr {$cluster_x + 2000}]] [ord::dbu_to_microns $cluster_y]]

# Move the free clk_core registers behind a root buffer at the cluster
# The trunk from the south pin then reaches only the three gates and this buffer, so the free
# registers start from the same point as the gated trees and can be delayed to match them.
set trunk [[$block findBTerm clk_core] getNet]
set free_pins {}
foreach iterm [$trunk getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    if {[lsearch -exact $cluster_gates [$iterm getInst]] >= 0} continue
    lappend free_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net clk_core -load_pins $free_pins \
    -buffer_name clk_core_free_root -net_name clk_core_free_net -location $cluster_location
set free_root [get_cells -of_objects [get_nets -of_objects [lindex $free_pins 0]] -filter "ref_name =~ BUF*"]
puts "cts: [llength $free_pins] free clk_core sinks behind [get_full_name $free_root]"

# Build the trees below the cluster and the asynchronous clocks
# The trunk itself is left to repair_clock_nets, so the tree builder does not add the delay
# chains that it uses to balance the gates against the free registers on one net.
set tree_nets [list [get_full_name [get_nets -of_objects [lindex $free_pins 0]]]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend tree_nets [$net getName] }
}
foreach port {clk_fh hclk} { lappend tree_nets [[[$block findBTerm $port] getNet] getName] }
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
    -balance_levels -apply_ndr none
repair_clock_nets -max_wire_length 60
set tree_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { dict set tree_cells [$inst getName] 1 }
}
puts "cts: [dict size $tree_cells] tree cells"

# Hang each SRAM on the register leaf of its clock's tree with the nearest sink
# A leaf takes one SRAM at most, because each clock pin is a large load.
set sram_leaves [dict create]
foreach entry $sram_clocks {
    lassign $entry iterm net_name
    lassign [$iterm getAvgXY] found x y
    set best [$block findNet $net_name]
    set best_distance 1e30
    set pending [list $best]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getIoType] ne "INPUT"} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $tree_cells [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            } elseif {![string match ICG* $master] && ![string match BUF* $master]} {
                lassign [$load getAvgXY] found sink_x sink_y
                set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
                if {$distance < $best_distance && ![dict exists $sram_leaves [$net getName]]} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    $iterm connect $best
    dict set sram_leaves [$best getName] 1
    puts [format "cts: %s/%s on %s, %.1f um from its nearest sink" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Read the constraints again on the built tree
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
estimate_parasitics -placement

# Measure the mean insertion of each family clock and of the free registers
proc mean_insertions {free_sinks} {
    sta::worst_slack_cmd max
    set sums [dict create]
    foreach pin [all_registers -clock_pins] {
        set inst [$pin instance]
        if {[string match ICG* [get_name [$inst cell]]]} continue
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
            if {$clock ni {clk_core clk_div2 clk_div4}} continue
            if {[dict exists $free_sinks [get_full_name $inst]]} { set clock free }
            dict lappend sums $clock [expr {1e12 * [$path arrival]}]
        }
        $paths finish
    }
    return [dict map {group times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# Balance the trees at their roots
# The three trees and the free registers are brought to the insertion of the slowest tree, so
# every register pair between the family clocks sees about the same launch and capture
# insertion. Each step puts one buffer between a cluster gate, or the trunk, and its tree.
set free_sinks [dict create]
foreach pin $free_pins { dict set free_sinks [get_full_name [$pin instance]] 1 }
set roots [dict create free [get_full_name [lindex [get_pins -of_objects $free_root -filter "direction == input"] 0]]]
foreach gate $cluster_gates clock {clk_core clk_div2 clk_div4} { dict set roots $clock [$gate getName]/GCLK }
for {set round 0} {$round < 16} {incr round} {
    set means [mean_insertions $free_sinks]
    set target [tcl::mathfunc::max [dict get $means clk_core] [dict get $means clk_div2] [dict get $means clk_div4]]
    puts "cts: round $round, mean insertion [join [lmap {group time} $means {format "%s %.1f" $group $time}] {, }] ps"
    set added 0
    dict for {group time} $means {
        if {$time > $target - 12.0} continue
        set pin [get_pins [dict get $roots $group]]
        if {$group eq "free"} {
            insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins $pin -location $cluster_location \
                -buffer_name clock_balance_free -net_name clock_balance_free_net
        } else {
            set net [get_nets -of_objects $pin]
            set loads [get_pins -of_objects $net -filter "direction == input"]
            insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net $net -load_pins $loads -location $cluster_location \
                -buffer_name clock_balance_$group -net_name clock_balance_${group}_net
        }
        incr added
    }
    if {!$added} break
    estimate_parasitics -placement
}

# Legalize the tree
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -setup

# Repair setup and hold at the slow corner
# Hold is repaired again with the fast corner alone after global routing.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
check_placement -verbose

# Connect the supplies of new cells
global_connect
write_db $::env(RUN_DIR)/8_cts.odb
report_stage 8_cts
record_stage 8_cts
