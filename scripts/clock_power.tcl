# crg clock power by segment
#
# Reads what scripts/idle_power.sh leaves in its output folder (the typical-corner SPEF of a
# routed database, if any, and the SAIF files of the full-load and idle windows) and splits the power of
# the clock networks into segments, for each window. The clock networks are walked from the
# ports clk_core, clk_fh and hclk through every buffer, inverter and clock gate; each cell met
# on the way is counted in one segment, from its name and place in the tree:
#
#   trunk           port buffers and the clk_core trunk buffers up to the cluster
#   cluster gates   the three family gates at the cluster, and the free registers' root
#   H levels        the own trees' H levels (*_h<level>*)
#   group levels    the grouped levels above the leaves (*_l1 and up)
#   unit gates      the unit clock gates and their per-group copies
#   balance         the branch balance cells (clock_balance*)
#   leaf            the first grouped level (*_l0) and every other buffer that drives a register
#                   or SRAM clock pin
#   SRAM buffers    the buffers that hang each SRAM on the register tree (clock_sram*)
#   other           any cell that none of the above takes, by name
#
# A cell's switching power is that of the net it drives, so the switching of the register and
# SRAM clock pins is counted in the segment of their driver. The registers' own internal power
# is in the sequential group and is given on a line of its own. Spare cells are not on a clock
# network and are counted nowhere here; the script prints their number.
#
# Inputs: ODB, POWER_DIR (the folder of scripts/idle_power.sh) and SAIF_SCOPE, THREADS.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

proc fail {message} {
    puts "clock power: FAIL $message"
    exit 1
}

# Without POWER_DIR the cells are judged with the clocks' own activity alone, every clock gate
# open, in one window named "clocks": a quick comparison of trees before any workload has run.
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} { fail "ODB is not given or missing" }
set windows clocks
set dir ""
if {[info exists ::env(POWER_DIR)] && $::env(POWER_DIR) ne ""} {
    set dir $::env(POWER_DIR)
    set windows {full idle}
    if {![info exists ::env(SAIF_SCOPE)]} { fail "SAIF_SCOPE is not given" }
    foreach file [list $dir/full.saif $dir/idle.saif] {
        if {![file exists $file]} { fail "$file is missing" }
    }
}

source $platform_dir/liberty_suppressions.tcl
foreach vt $::env(ASAP7_USE_VT) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    }
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(ODB)
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $platform_dir/setRC.tcl
if {$dir ne "" && [file exists $dir/typical.spef]} {
    read_spef $dir/typical.spef
    puts "clock power: parasitics from $dir/typical.spef"
} else {
    # The flow estimates clock wires on M5, as flow/cts.tcl does.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "clock power: parasitics estimated from the placement, clock wires on M5"
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "clock power: $::env(ODB) at the typical corner, [llength [get_cells -quiet spare_*]] spare cells (on no clock network)"

# Walk the clock networks
# Each entry of ::tree is instance name -> {clock segment}.
set tree [dict create]
set registers 0
foreach port {clk_core clk_fh hclk} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$inst getName]
            if {[$master isBlock]} continue
            set pin [[$iterm getMTerm] getName]
            set cell [$master getName]
            if {[string match ICG* $cell] && $pin eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|HB)} $cell] && $pin eq "A"} {
                set output [[$inst findITerm Y] getNet]
            } else {
                incr registers
                continue
            }
            if {[dict exists $tree $name]} continue
            dict set tree $name [list $port $cell]
            if {$output ne "NULL"} { lappend pending $output }
        }
    }
}

# Segment of each cell
proc segment {name cell drives_sink} {
    if {[string match clock_balance* $name]} { return balance }
    if {[string match clock_sram* $name]} { return "SRAM buffers" }
    if {[regexp {_h[0-9]+(_|$)} $name]} { return "H levels" }
    if {[string match ICG* $cell]} {
        if {[string match *cluster* $name]} { return "cluster gates" }
        return "unit gates"
    }
    if {[string match clk_core_free_root* $name]} { return "cluster gates" }
    if {[regexp {^(input|wire|clkbuf_0)} $name]} { return trunk }
    if {[regexp {_l0_[0-9]+} $name] || $drives_sink} { return leaf }
    if {[regexp {_l[1-9]_[0-9]+} $name]} { return "group levels" }
    return other
}

# Whether a cell drives a register or SRAM clock pin
proc drives_sink {inst tree} {
    set output [$inst findITerm Y]
    if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
    foreach iterm [[$output getNet] getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        if {![dict exists $tree [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}

set scene [sta::cmd_scene]
set counts [dict create]
set caps [dict create]
set table [dict create]
set others [dict create]
set ranked {}
foreach window $windows {
    if {$window ne "clocks"} { read_saif -scope $::env(SAIF_SCOPE) $dir/$window.saif }
    set total_clock 0.0
    dict for {name entry} $tree {
        lassign $entry port cell
        set inst [$block findInst $name]
        set seg [segment $name $cell [drives_sink $inst $tree]]
        if {$seg eq "other" && $window eq [lindex $windows 0]} { dict incr others [regsub {[0-9_]+$} $name {}] }
        if {$window eq [lindex $windows 0]} {
            set output [$inst findITerm Y]
            if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set net [sta::find_net [[$output getNet] getName]]
                set key [list $port $seg]
                foreach field {pins wire} value [list [$net pin_capacitance $scene max] [$net wire_capacitance $scene max]] {
                    set sum [expr {[dict exists $caps $key $field] ? [dict get $caps $key $field] : 0.0}]
                    dict set caps $key $field [expr {$sum + $value}]
                }
            }
        }
        set power [sta::instance_power [sta::find_instance $name] $scene]
        lassign $power internal switching leakage total
        set key [list $port $seg]
        if {$window eq [lindex $windows 0]} { dict incr counts $key }
        foreach field {internal switching leakage total} value [list $internal $switching $leakage $total] {
            dict set table $window $key $field [expr {[dict exists $table $window $key $field] ? [dict get $table $window $key $field] + $value : $value}]
        }
        set total_clock [expr {$total_clock + $total}]
        if {$window eq [lindex $windows end]} { lappend ranked [list $name $port $seg $cell $total] }
    }
    set groups [sta::design_power $scene]
    if {[llength $groups] != 24} { fail "design_power gave [llength $groups] values, not 24" }
    dict set table $window group_clock [expr {1e3 * [lindex $groups 15]}]
    dict set table $window group_sequential [expr {1e3 * [lindex $groups 7]}]
    dict set table $window walked [expr {1e3 * $total_clock}]
}

puts [format "clock power: %d clock cells on the walk, %d register and SRAM clock pins" [dict size $tree] $registers]
set first [lindex $windows 0]
puts "The switching power of a cell is that of the net it drives; pin and wire give that net's capacitance in fF."
puts [format "%-8s %-14s %6s %9s %9s %9s %9s %9s %9s %9s" clock segment cells "$first mW" internal switching leakage pin wire \
    [expr {[llength $windows] > 1 ? "idle mW" : ""}]]
foreach port {clk_core clk_fh hclk} {
    foreach seg {trunk "cluster gates" "H levels" "group levels" "unit gates" balance leaf "SRAM buffers" other} {
        set key [list $port $seg]
        if {![dict exists $counts $key]} continue
        set row [dict get $table $first $key]
        set idle [expr {[llength $windows] > 1 ? [format %9.3f [expr {1e3 * [dict get $table idle $key total]}]] : ""}]
        set pin [expr {[dict exists $caps $key pins] ? 1e15 * [dict get $caps $key pins] : 0.0}]
        set wire [expr {[dict exists $caps $key wire] ? 1e15 * [dict get $caps $key wire] : 0.0}]
        puts [format "%-8s %-14s %6d %9.3f %9.3f %9.3f %9.3f %9.0f %9.0f %s" $port $seg [dict get $counts $key] \
            [expr {1e3 * [dict get $row total]}] [expr {1e3 * [dict get $row internal]}] \
            [expr {1e3 * [dict get $row switching]}] [expr {1e3 * [dict get $row leakage]}] $pin $wire $idle]
    }
}
foreach window $windows {
    puts [format "clock power: %s window, walked cells %.3f mW, clock group %.3f mW, sequential group %.3f mW" $window \
        [dict get $table $window walked] [dict get $table $window group_clock] [dict get $table $window group_sequential]]
}
if {[dict size $others]} { puts "clock power: cells in 'other': $others" }

# List the cells that take most in the last window (TOP cells)
if {[info exists ::env(TOP)]} {
    foreach entry [lrange [lsort -real -decreasing -index 4 $ranked] 0 [expr {$::env(TOP) - 1}]] {
        lassign $entry name port seg cell total
        puts [format "clock power: %-8s %-14s %-24s %7.4f mW  %s" $port $seg $cell [expr {1e3 * $total}] $name]
    }
}
