# crg scan chain stitching

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage 6_global_place
set block [ord::get_db_block]

# Place the spare cells
source $::env(PROJECT_DIR)/flow/spares.tcl

set chain_count 32
set domains {clk_core clk_div2 clk_div4 clk_fh hclk}

# Find the functional clock of a clock pin
# Clock gates whose enable is tied low pass no clock in the timer, so the search walks up
# through the gate or buffer that drives the pin until the timer names a clock.
proc pin_clocks {iterm} {
    for {set level 0} {$level < 8} {incr level} {
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set clocks [lsort -unique [lmap clock [get_property [get_pins $name] clocks] {get_name $clock}]]
        if {[llength $clocks]} { return $clocks }
        set net [$iterm getNet]
        if {$net eq "NULL"} { return {} }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set iterm ""
        foreach pin {CLK A} {
            set candidate [[$driver getInst] findITerm $pin]
            if {$candidate ne "NULL"} { set iterm $candidate; break }
        }
        if {$iterm eq ""} { return {} }
    }
    return {}
}

# Collect the scan flops by clock
# A flop without a scan twin is accepted only as a stage of a reset synchronizer, which has an
# asynchronous reset that no scan flop of the kit offers. Spare flops stay off the chains.
set flops [dict create]
set unclocked [dict create]
set fixed {}
foreach domain $domains { dict set flops $domain {} }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$inst getName]
    if {[string match spare_* $name]} continue
    set master_name [$master getName]
    if {[string match ICG* $master_name]} continue
    if {[$inst findITerm SI] eq "NULL"} {
        if {![string match DFFASRHQN* $master_name]} { error "stitch: $name ($master_name) has no scan twin" }
        set reset_net [[$inst findITerm RESETN] getNet]
        lappend fixed [list $name $master_name [pin_clocks [$inst findITerm CLK]] [$reset_net getName]]
        continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} { error "stitch: $name already has SI connected" }
    set clocks [pin_clocks [$inst findITerm CLK]]
    if {![llength [get_property [get_pins $name/CLK] clocks]]} { dict set unclocked $inst 1 }
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni $domains} {
        error "stitch: $name has clocks {$clocks}, not one functional clock"
    }
    set box [$inst getBBox]
    dict lappend flops [lindex $clocks 0] [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "stitch: [llength $fixed] flops stay off the chains as reset synchronizer stages with an asynchronous reset"
foreach entry $fixed {
    lassign $entry name master clocks reset
    puts "stitch:   $name $master on $clocks, reset from $reset"
}

# Share the chains among the clocks
# The constraints time scan ports 29 and 30 against clk_fh and port 31 against hclk, so those
# clocks get exactly these chains. Of the rest, each core clock gets one chain, and every further
# chain goes to the core clock with the longest chains, which keeps the shift time short.
set fixed_ports {clk_fh {29 30} hclk {31}}
set scan_total 0
set shares [dict create]
set core_chains $chain_count
foreach domain $domains {
    set count [llength [dict get $flops $domain]]
    if {$count == 0} { error "stitch: no scan flops on $domain" }
    incr scan_total $count
    if {[dict exists $fixed_ports $domain]} {
        dict set shares $domain [llength [dict get $fixed_ports $domain]]
        incr core_chains -[llength [dict get $fixed_ports $domain]]
    } else {
        dict set shares $domain 1
        incr core_chains -1
    }
}
for {} {$core_chains > 0} {incr core_chains -1} {
    set longest ""
    set longest_length 0
    foreach domain $domains {
        if {[dict exists $fixed_ports $domain]} continue
        set count [llength [dict get $flops $domain]]
        set length [expr {($count + [dict get $shares $domain] - 1) / [dict get $shares $domain]}]
        if {$length > $longest_length} { set longest $domain; set longest_length $length }
    }
    dict incr shares $longest
}

# Check whether a flop may end a chain
# The last flop drives scan_out, so it must not be the first stage of a synchronizer or any
# other flop that takes data from another clock or from a reset port. The divided clocks are
# synchronous to clk_core and count as its family.
set groups {clk_core core clk_div2 core clk_div4 core clk_fh clk_fh hclk hclk}
set reset_ports {rst_core_n rst_fh_n hresetn}
proc may_end_chain {inst domain} {
    global groups reset_ports
    set name [$inst getName]
    foreach clock [get_property [get_pins $name/D] clock_domains] {
        if {[dict get $groups [get_name $clock]] ne [dict get $groups $domain]} { return 0 }
    }
    foreach start [get_fanin -to [get_pins $name/D] -startpoints_only -flat] {
        if {[$start is_top_level_port] && [get_full_name $start] in $reset_ports} { return 0 }
    }
    return 1
}

# Order each clock's flops by location
# The flops are cut into strips of equal count from west to east. A chain runs down the west
# half of its strip and back up the east half, because the scan ports are on the north edge.
set chains {}
foreach domain $domains {
    set sorted [lsort -integer -index 1 [dict get $flops $domain]]
    set share [dict get $shares $domain]
    set count [llength $sorted]
    for {set index 0} {$index < $share} {incr index} {
        set strip [lrange $sorted [expr {$index * $count / $share}] [expr {($index + 1) * $count / $share - 1}]]
        set half [expr {[llength $strip] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set up [lsort -integer -index 2 [lrange $strip $half end]]
        set order [lmap flop [concat $down $up] {lindex $flop 0}]

        # Put flops that the timer sees no clock at first
        # Their gates have an enable tied low, so their QN launches no timed path. Grouped at the
        # head of the chain, they leave a single SI that no mode times.
        set dead [lmap inst $order {expr {[dict exists $unclocked $inst] ? $inst : [continue]}}]
        if {[llength $dead]} {
            set order [concat $dead [lmap inst $order {expr {[dict exists $unclocked $inst] ? [continue] : $inst}}]]
            puts "stitch: $domain chain starts with [llength $dead] flops that the timer sees no clock at: [lmap inst $dead {$inst getName}]"
        }

        # Move the nearest flop that may end the chain to its end
        set last [expr {[llength $order] - 1}]
        while {$last >= 0 && ![may_end_chain [lindex $order $last] $domain]} { incr last -1 }
        if {$last < 0} { error "stitch: no flop of a $domain chain may end it" }
        if {$last != [llength $order] - 1} {
            set moved [lindex $order $last]
            puts "stitch: $domain chain ends on [$moved getName] in place of [[lindex $order end] getName]"
            set order [concat [lreplace $order $last $last] [list $moved]]
        }
        set first_box [[lindex $order 0] getBBox]
        lappend chains [list [$first_box xMin] $domain $order]
    }
}

# Find the free scan ports from west to east
set free_ports {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    if {$index in [concat {*}[dict values $fixed_ports]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend free_ports [list $index [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set free_ports [lmap port [lsort -integer -index 1 $free_ports] {lindex $port 0}]

# Give each chain its port
# Chains take their ports from west to east in the order of their first flops.
set ports [dict create]
set spare_ports $fixed_ports
foreach chain [lsort -integer -index 0 $chains] {
    set domain [lindex $chain 1]
    if {[dict exists $spare_ports $domain]} {
        set pool [dict get $spare_ports $domain]
        dict set spare_ports $domain [lrange $pool 1 end]
    } else {
        set pool $free_ports
        set free_ports [lrange $pool 1 end]
    }
    if {![llength $pool]} { error "stitch: no scan port left for a $domain chain" }
    dict set ports [lindex $pool 0] $chain
}
if {[dict size $ports] != $chain_count} { error "stitch: [dict size $ports] chains for $chain_count scan ports" }

# Connect the chains
# Each chain leaves on the scan_out port of the same index as its scan_in port. Every SDFH has
# only QN, so each flop inverts the shifted data.
set report [open $::env(RUN_DIR)/reports/scan_chains.txt w]
puts $report "chain\tclock\tlength\tfirst\tlast"
set wire_length 0
foreach index [lsort -integer [dict keys $ports]] {
    set chain [dict get $ports $index]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    lassign $chain x domain order
    set input_net [$bterm getNet]
    if {[llength [$input_net getITerms]]} { error "stitch: scan_in\[$index\] already drives a load" }
    set previous_net $input_net
    set previous_inst ""
    foreach inst $order {
        [$inst findITerm SI] connect $previous_net
        set output [$inst findITerm QN]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $output connect $previous_net
        }
        if {$previous_inst ne ""} {
            set from [$previous_inst getLocation]
            set to [$inst getLocation]
            incr wire_length [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
        }
        set previous_inst $inst
    }

    # Drive scan_out from the last flop in place of the tie
    set output_bterm [$block findBTerm "scan_out\[$index\]"]
    set driver [[$output_bterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "stitch: scan_out\[$index\] has no driver" }
    set buffer [$driver getInst]
    set buffer_input [$buffer findITerm A]
    if {$buffer_input eq "NULL" || [$buffer_input getNet] eq "NULL"} { error "stitch: scan_out\[$index\] is not driven by a buffer" }
    set tie [[$buffer_input getNet] getFirstOutput]
    if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
        error "stitch: scan_out\[$index\] is not tied low"
    }
    $buffer_input disconnect
    $buffer_input connect $previous_net

    set length [llength $order]
    dict lappend lengths $domain $length
    puts $report "$index\t$domain\t$length\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
}
close $report

# Remove ties left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Report the chains
foreach domain $domains {
    set domain_lengths [dict get $lengths $domain]
    puts [format "stitch: %-9s %6d flops, %2d chains of %d to %d" $domain \
        [llength [dict get $flops $domain]] [llength $domain_lengths] \
        [tcl::mathfunc::min {*}$domain_lengths] [tcl::mathfunc::max {*}$domain_lengths]]
}
puts [format "stitch: %d scan flops on %d chains, %d flops not on a chain, %.0f um between flops" \
    $scan_total $chain_count [llength $fixed] [ord::dbu_to_microns $wire_length]]

write_db $::env(RUN_DIR)/6_1_stitch.odb
