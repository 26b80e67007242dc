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
# test_mode and scan_en are held by case analysis in this mode, so buffer_ports skips them. They
# get trees of their own once the unit gates are copied.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$flavour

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
if {[info exists ::env(GATE_GROUP_SIZE)]} {
    source $::env(PROJECT_DIR)/flow/clock_gates.tcl

    # Build the test-enable trees and repair the enable nets that the copies load
    source $::env(PROJECT_DIR)/flow/test_tree.tcl
    estimate_parasitics -placement
    repair_design
} else {
    # Buffer scan_en and test_mode
    # Both are held by case analysis in this mode, so repair_design sees them only with it lifted.
    unset_case_analysis [get_ports {scan_en test_mode}]
    estimate_parasitics -placement
    repair_design
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
lassign [[lindex $cluster_gates 1] getLocation] cluster_x cluster_y
set cluster_location [list [ord::dbu_to_microns [expr {$cluster_x + 2000}]] [ord::dbu_to_microns $cluster_y]]

# Move the free clk_core registers behind a root buffer at the cluster
# The trunk from the pin then reaches only the three gates and this buffer, so the free
# registers start from the same point as the gated trees and can be delayed to match them.
# The root is a BUFx16f because the tree builder skips a net whose driver is one of its own
# buffers (CTS-0105), which left the free registers on wire buffers alone.
set trunk [[$block findBTerm clk_core] getNet]
set free_pins {}
foreach iterm [$trunk getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    if {[lsearch -exact $cluster_gates [$iterm getInst]] >= 0} continue
    lappend free_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net clk_core -load_pins $free_pins \
    -buffer_name clk_core_free_root -net_name clk_core_free_net -location $cluster_location
set free_root [get_cells -of_objects [get_nets -of_objects [lindex $free_pins 0]] -filter "ref_name =~ BUF*"]
puts "cts: [llength $free_pins] free clk_core sinks behind [get_full_name $free_root]"

# Build the trees below the cluster and the asynchronous clocks
# The trunk itself is left to repair_clock_nets, so the tree builder does not add the delay
# chains that it uses to balance the gates against the free registers on one net.
set tree_nets [list [get_full_name [get_nets -of_objects [lindex $free_pins 0]]]]
set gate_trees [expr {[info exists ::env(GATE_TREES)] ? $::env(GATE_TREES) : 1}]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {!$gate_trees && [lsearch -exact $cluster_gates $inst] < 0} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend tree_nets [$net getName] }
}
foreach port {clk_fh hclk} { lappend tree_nets [[[$block findBTerm $port] getNet] getName] }
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

# Options of run ctsfix4 (runs/ctsfix4.rst)
# Each is off when its variable is not set; flow/route.mk sets those of run htree4s.
# GATE_GROUP_SIZE and GATE_GROUP_SPAN copy each unit gate per local group (flow/clock_gates.tcl).
# GATE_TREES=0 leaves the unit gates' nets out of the tree builder. OWN_TREE=1 builds the trees
# of the free registers and of the three cluster gates with flow/clock_tree_build.tcl, and 2
# those of clk_fh and hclk as well; HTREE_LEVELS makes the family trees H-trees over the core,
# HTREE_SECOND adds a second grouped level below their taps, and TREE_ROOT_LOADS lets a root
# drive that many top buffers. TRUNK_CELL resizes the clk_core trunk buffers, TREE_REPAIR runs
# repair_clock_nets again on the own trees, CTS_TREE_ARGS replaces the tree builder's arguments,
# CLUSTER_GATE the cluster gates' cell (flow/clock_cluster.tcl), GATE_MASTER the copies' cell
# (flow/clock_gates.tcl), and BALANCE=tree replaces the delay steps below by
# flow/clock_balance.tcl, after the leaves are split; BALANCE_PASSES=floor makes its passes stop
# short of the target. TREE_DB writes 8_cts_tree.odb before the balance.
set own_tree [expr {[info exists ::env(OWN_TREE)] ? $::env(OWN_TREE) : 0}]
if {$own_tree} {
    set own_nets [lrange $tree_nets 0 0]
    set own_prefixes {clock_tree_free clock_tree_core clock_tree_div2 clock_tree_div4}
    foreach gate $cluster_gates { lappend own_nets [[[$gate findITerm GCLK] getNet] getName] }
    if {$own_tree > 1} {
        foreach port {clk_fh hclk} prefix {clock_tree_fh clock_tree_h} {
            lappend own_nets [[[$block findBTerm $port] getNet] getName]
            lappend own_prefixes $prefix
        }
    }
    set tree_nets [lmap net $tree_nets {expr {$net in $own_nets ? [continue] : $net}}]
    puts "cts: own trees on $own_nets, the tree builder on [llength $tree_nets] nets"
}
if {![llength $tree_nets]} {
    puts "cts: no net left for the tree builder"
} elseif {[info exists ::env(CTS_TREE_ARGS)]} {
    clock_tree_synthesis -clk_nets $tree_nets {*}$::env(CTS_TREE_ARGS)
} else {
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
    -balance_levels -apply_ndr none
}
repair_clock_nets -max_wire_length 60
if {$own_tree} {
    source $::env(PROJECT_DIR)/flow/clock_tree_build.tcl
    set core [$block getCoreArea]
    set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    foreach net_name $own_nets prefix $own_prefixes {
        # FREE_TREE=grouped gives the free registers a grouped tree instead of an H-tree
        # The free clk_core registers are the only family sinks that are clocked at idle, and
        # their H-tree of 31 BUFx16f cells over the core drove 99 registers.
        set htree_prefixes {clock_tree_free clock_tree_core clock_tree_div2 clock_tree_div4}
        if {[info exists ::env(FREE_TREE)] && $::env(FREE_TREE) eq "grouped"} {
            set htree_prefixes {clock_tree_core clock_tree_div2 clock_tree_div4}
        }
        if {[info exists ::env(HTREE_LEVELS)] && $prefix in $htree_prefixes} {
            build_htree $net_name $prefix $core_box $::env(HTREE_LEVELS)
        } elseif {$prefix eq "clock_tree_free" && [info exists ::env(FREE_TREE_LEVELS)]} {
            # FREE_TREE_LEVELS gives the free registers' grouped tree smaller cells
            # They run at idle, and BUFx12f leaves drove four registers each.
            set family_levels $clock_tree_levels
            set clock_tree_levels $::env(FREE_TREE_LEVELS)
            build_clock_tree $net_name $prefix
            set clock_tree_levels $family_levels
        } else {
            build_clock_tree $net_name $prefix
        }
    }
    if {[info exists ::env(TREE_REPAIR)]} { repair_clock_nets -max_wire_length $::env(TREE_REPAIR) }
    if {[info exists ::env(TRUNK_CELL)]} {
        set net [[$block findBTerm clk_core] getNet]
        while {1} {
            set next ""
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match wire* [$inst getName]]} { set next $inst }
            }
            if {$next eq ""} break
            $next swapMaster [$db findMaster $::env(TRUNK_CELL)]
            puts "cts: trunk buffer [$next getName] as $::env(TRUNK_CELL)"
            set net [[$next findITerm Y] getNet]
        }
    }
}
set tree_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { dict set tree_cells [$inst getName] 1 }
}
puts "cts: [dict size $tree_cells] tree cells"

# Hang each SRAM on a buffer of its own beside the nearest leaf of its clock's tree
# An SRAM clock pin loads like twenty registers and can sit 100 um from the nearest leaf, which
# broke the clock slew limit on the leaf that took it. Its buffer is fed from the net above that
# leaf, so the SRAM has as many stages as the registers, and is placed at the pin.
foreach entry $sram_clocks {
    lassign $entry iterm net_name
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance 1e30
    set pending [list [$block findNet $net_name]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getIoType] ne "INPUT"} continue
            set inst [$load getInst]
            if {![dict exists $tree_cells [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend pending $output
            set leaf 0
            foreach sink [$output getITerms] {
                set sink_inst [$sink getInst]
                if {[[$sink getMTerm] getIoType] eq "INPUT" && ![dict exists $tree_cells [$sink_inst getName]] &&
                    ![string match ICG* [[$sink_inst getMaster] getName]]} { set leaf 1 }
            }
            if {!$leaf} continue
            lassign [$inst getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "cts: no leaf found for [[$iterm getInst] getName]" }
    set parent [[$best findITerm A] getNet]
    $iterm connect $parent
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell [[$best getMaster] getName] -net [get_nets [$parent getName]] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_sram -net_name clock_sram_net
    puts [format "cts: %s/%s beside %s, %.1f um away" [[$iterm getInst] getName] \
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

# Find the pins that can delay each register
# A register can be delayed at the clock input of its leaf driver, and as one of a group at the
# unit gate nearest above it or, with none, at the top of the register tree that the tree
# builder made beside the tree of the unit gates (whose names hold "regs" or "delaybuf").
# The free registers are left to the balance at the roots.
set group_inputs [dict create]
set leaf_inputs [dict create]
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm CLK]
    if {[string match ICG* [[$inst getMaster] getName]] || $iterm eq "NULL"} continue
    set leaf ""
    set group ""
    set top ""
    set free 0
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $tree_cells [[$driver getInst] getName]]} {
        set leaf [[$driver getInst] getName]/A
    }
    while {[set net [$iterm getNet]] ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set name [$cell getName]
        if {[lsearch -exact $cluster_gates $cell] >= 0} break
        if {[string match clk_core_free_root* $name]} {
            set free 1
            break
        }
        if {[string match ICG* [[$cell getMaster] getName]]} {
            if {$group eq ""} { set group $name/CLK }
            set iterm [$cell findITerm CLK]
        } else {
            if {[string match *regs* $name] || [string match delaybuf* $name]} { set top $name/A }
            set iterm [$cell findITerm A]
        }
        if {$iterm eq "NULL"} break
    }
    if {$free} continue
    if {$group eq ""} { set group $top }
    set register [get_full_name [$pin instance]]
    if {$group ne ""} { dict set group_inputs $register $group }
    if {$leaf ne ""} { dict set leaf_inputs $register $leaf }
}

# Measure the insertion of the registers behind each pin
proc insertions_behind {inputs} {
    sta::worst_slack_cmd max
    set times [dict create]
    foreach pin [all_registers -clock_pins] {
        set register [get_full_name [$pin instance]]
        if {![dict exists $inputs $register]} continue
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
            dict lappend times [list $clock [dict get $inputs $register]] [expr {1e12 * [$path arrival]}]
        }
        $paths finish
    }
    return $times
}

# Delay the pins whose registers run early against the mean of their clock
proc delay_early {inputs margin name} {
    for {set round 0} {$round < 6} {incr round} {
        set times [insertions_behind $inputs]
        set clocks [dict create]
        dict for {key values} $times { dict lappend clocks [lindex $key 0] {*}$values }
        set targets [dict map {clock values} $clocks {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
        set added 0
        dict for {key values} $times {
            lassign $key clock input
            if {[tcl::mathop::+ {*}$values] / [llength $values] > [dict get $targets $clock] - $margin} continue
            set pin [get_pins $input]
            lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
            insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins $pin \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $name -net_name ${name}_net
            incr added
        }
        puts "cts: $name round $round, $added of [dict size $times] delayed"
        if {!$added} break
        estimate_parasitics -placement
    }
}

# Bring the early groups, then the early leaves, up to the mean of their clock
# The unit gates' trees differ in depth, and the tree builder balanced the register trees
# against them only coarsely, so some groups ran 50 to 120 ps early and leaves inside a group
# still differ by up to 60 ps. Each step puts one buffer ahead of an early group or leaf.
set tree_balance [expr {[info exists ::env(BALANCE)] && $::env(BALANCE) eq "tree"}]
if {!$tree_balance} {
delay_early $group_inputs 15.0 clock_group_balance
delay_early $leaf_inputs 20.0 clock_leaf_trim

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
}

# Legalize the tree
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Split the leaves that break the clock slew limit
# The registers behind one REG map gate spread over up to 110 um, and the tree builder stops
# splitting such a net at about 15 sinks, so its far sinks saw up to 78 ps, mostly from the
# wire. A leaf over 50 ps at SS is cut in two halves along its longer side, and the second half
# gets a copy of the driver on the same input net, so the number of stages stays the same.
# A leaf of a few sinks, or one fed by a gate, gets the next larger driver instead, because a
# second load far away on a gate's output gave it a 217 ps slew.
proc leaf_slew {name} {
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
    return [tcl::mathfunc::max 0 {*}[lmap load $loads {get_property $load slew_max}]]
}
set db [ord::get_db]
set stronger [dict create BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL \
    BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL]
# A BUFx24 took 60 to 71 ps where a BUFx16f took 37, so the own trees stop at BUFx16f.
if {$own_tree} { dict unset stronger BUFx16f_ASAP7_75t_SL }
foreach inst [$block getInsts] {
    if {[string match clock_sram* [$inst getName]]} { dict set tree_cells [$inst getName] 1 }
}
for {set round 0} {$round < 3} {incr round} {
    set split 0
    set resized 0
    foreach name [dict keys $tree_cells] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm Y] eq "NULL" || [$inst findITerm A] eq "NULL"} continue
        set net [[$inst findITerm Y] getNet]
        set input [[$inst findITerm A] getNet]
        if {$net eq "NULL" || $input eq "NULL" || [leaf_slew $name] <= 50.0} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
        set master [[$inst getMaster] getName]
        set feeder [$input getFirstOutput]
        if {[llength $sinks] < 6 || $feeder eq "NULL" || ![dict exists $tree_cells [[$feeder getInst] getName]]} {
            if {[dict exists $stronger $master]} {
                $inst swapMaster [$db findMaster [dict get $stronger $master]]
                incr resized
            }
            continue
        }

        # Cut the sinks at the median of the longer side
        set box [$net getTermBBox]
        set sinks [lsort -integer -index [expr {[$box dx] >= [$box dy] ? 1 : 2}] $sinks]
        set middle [expr {[llength $sinks] / 2}]
        set copy [odb::dbInst_create $block [$inst getMaster] ${name}_split$round]
        set copy_net [odb::dbNet_create $block [$net getName]_split$round]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $copy_net
        foreach entry [lrange $sinks $middle end] {
            [lindex $entry 0] disconnect
            [lindex $entry 0] connect $copy_net
        }

        # Place each driver at the centre of its half
        foreach cell [list $inst $copy] half [list [lrange $sinks 0 [expr {$middle - 1}]] [lrange $sinks $middle end]] {
            set x [expr {round([tcl::mathop::+ {*}[lmap entry $half {lindex $entry 1}]] / double([llength $half]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap entry $half {lindex $entry 2}]] / double([llength $half]))}]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
        dict set tree_cells [$copy getName] 1
        incr split
    }
    puts "cts: slew round $round, $split leaves split, $resized drivers upsized"
    if {!$split && !$resized} break
    estimate_parasitics -placement
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Size the unit gates for their loads
# GATE_SIZING=1 gives each unit gate and copy below the cluster the smallest ICG whose output
# stays under about 45 ps of slew at SS for the capacitance it drives: from the slow-corner
# Liberty tables at a 40 ps input slew, ICGx1 up to 4 fF, ICGx2 up to 8 fF, ICGx3 up to 11.5 fF,
# ICGx4 above. A smaller gate takes less internal energy a transition (0.70, 0.82, 0.93 and
# 1.05 of the same units), and a lightly loaded copy, which ran early and took a balance cell
# ahead of it, is slowed by its own size instead. The balance below then pads what is left.
if {[info exists ::env(GATE_SIZING)] && $::env(GATE_SIZING)} {
    set gate_sizes {{4.0 ICGx1} {8.0 ICGx2} {11.5 ICGx3} {1e9 ICGx4}}
    set gate_flavour [regsub {^ICGx[0-9]+_} $::env(GATE_MASTER) {}]
    set resized [dict create]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[lsearch -exact $cluster_gates $inst] >= 0} continue
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set net [sta::find_net [$output getName]]
        set load [expr {1e15 * ([$net pin_capacitance [sta::cmd_scene] max] + [$net wire_capacitance [sta::cmd_scene] max])}]
        foreach entry $gate_sizes {
            lassign $entry limit size
            if {$load <= $limit} break
        }
        set master ${size}_$gate_flavour
        if {$master ne [[$inst getMaster] getName]} {
            $inst swapMaster [$db findMaster $master]
            dict incr resized $size
        }
    }
    puts "cts: unit gates sized for their loads: $resized"
    estimate_parasitics -placement
}

# Balance the branches on the legalized tree
# Balanced before legalization and the leaf splits, the family reached 378.8 ps at the balance
# and 401.1 ps at the end of the stage in run e1, from balance cells and leaves that moved after it.
if {$tree_balance} {
    source $::env(PROJECT_DIR)/flow/clock_balance.tcl
    if {[info exists ::env(TREE_DB)]} { write_db $::env(RUN_DIR)/8_cts_tree.odb }
    # BALANCE_PASSES=floor balances in passes that do not overshoot (flow/clock_balance.tcl):
    # floor passes, each measured again, until none adds a cell, then one fill pass.
    set floor_passes [expr {[info exists ::env(BALANCE_PASSES)] && $::env(BALANCE_PASSES) eq "floor"}]
    set targets {}
    foreach ports {clk_core clk_fh hclk} clocks {{clk_core clk_div2 clk_div4} clk_fh hclk} {
        lappend targets [balance_clock_trees $ports $clocks {} [expr {$floor_passes ? "floor" : "round"}]]
    }
    if {$floor_passes} {
        foreach ports {clk_core clk_fh hclk} clocks {{clk_core clk_div2 clk_div4} clk_fh hclk} target $targets {
            for {set pass 0} {$pass < 6} {incr pass} {
                balance_clock_trees $ports $clocks $target floor
                if {!$::balance_inserted} break
            }
            balance_clock_trees $ports $clocks $target fill
        }
    } else {
        foreach ports {clk_core clk_fh hclk} clocks {{clk_core clk_div2 clk_div4} clk_fh hclk} target $targets {
            balance_clock_trees $ports $clocks $target
        }
    }
    set free_sinks [dict create]
    foreach pin $free_pins { dict set free_sinks [get_full_name [$pin instance]] 1 }
    estimate_parasitics -placement
    set means [mean_insertions $free_sinks]
    puts "cts: balanced, mean insertion [join [lmap {group time} $means {format "%s %.1f" $group $time}] {, }] ps"
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}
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
