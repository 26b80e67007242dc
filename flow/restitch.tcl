# crg scan chain order after the clock tree

source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1
load_stage 8_cts
set block [ord::get_db_block]

# Order the chains along the clock tree
# The chains of flow/stitch.tcl follow the placement, so neighbours on a chain often hang on
# branches that part high in the tree. Their clock arrivals differ by more than the short QN to
# SI path covers once the 5% derate is applied to the branches below the split, and the hold
# repair then buffers every such scan input. Here each clock's flops are taken in the order of a
# walk through its tree, so that most neighbours share a clock gate or a leaf buffer, and cut
# again into chains of equal length on the same scan ports.

# Find the chip-level driver of a net through buffers and inverters
proc net_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {none ""} }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} { return [list flop $inst] }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return [list cell $inst] }
        set net [[$inst findITerm A] getNet]
    }
    return {none ""}
}

# Read the chains as stitched
# Each chain is traced back from its scan_out port, so the order and the clock of every chain
# come from the netlist and not from a report.
set chain_file [open $::env(RUN_DIR)/reports/scan_chains.txt]
gets $chain_file
set chain_clock [dict create]
while {[gets $chain_file line] >= 0} {
    lassign [split $line \t] index clock
    dict set chain_clock $index $clock
}
close $chain_file

set chains [dict create]
foreach index [lsort -integer [dict keys $chain_clock]] {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set order {}
    lassign [net_source $net] kind object
    while {$kind eq "flop"} {
        set order [linsert $order 0 $object]
        lassign [net_source [[$object findITerm SI] getNet]] kind object
    }
    if {$kind ne "port" || $object ne "scan_in\[$index\]"} { error "restitch: chain $index starts at $kind $object" }
    dict set chains $index $order
}

# Walk each clock tree from its port
# At every buffer or gate the branches are taken nearest first from where the walk stands, by
# the centre of the flops below each branch, and the flops of one net nearest first as well.
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_children {net} {
    set flops {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[$inst findITerm SI] ne "NULL" && $pin eq "CLK"} {
            lappend flops $inst
        } elseif {[[$inst getMaster] isBlock]} {
            continue
        } else {
            set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
            set iterm [$inst findITerm $output]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend cells [$iterm getNet] }
        }
    }
    return [list $flops $cells]
}

# Gather the flops below each net and their centre
proc summarize {net} {
    global below centre
    lassign [tree_children $net] flops nets
    set count [llength $flops]
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
        lassign [inst_centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    foreach child $nets {
        summarize $child
        set child_count [dict get $below $child]
        if {!$child_count} continue
        lassign [dict get $centre $child] x y
        incr count $child_count
        set sum_x [expr {$sum_x + $x * $child_count}]
        set sum_y [expr {$sum_y + $y * $child_count}]
    }
    dict set below $net $count
    if {$count} { dict set centre $net [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
}

proc walk {net} {
    global below centre cursor sequence
    lassign [tree_children $net] flops nets
    set items {}
    foreach inst $flops { lappend items [list flop $inst [inst_centre $inst]] }
    foreach child $nets {
        if {[dict get $below $child]} { lappend items [list net $child [dict get $centre $child]] }
    }
    while {[llength $items]} {
        set best 0
        set best_distance -1
        lassign $cursor cursor_x cursor_y
        for {set item 0} {$item < [llength $items]} {incr item} {
            lassign [lindex $items $item 2] x y
            set distance [expr {abs($x - $cursor_x) + abs($y - $cursor_y)}]
            if {$best_distance < 0 || $distance < $best_distance} { set best $item; set best_distance $distance }
        }
        lassign [lindex $items $best] kind object location
        set items [lreplace $items $best $best]
        if {$kind eq "flop"} {
            lappend sequence $object
            set cursor $location
        } else {
            walk $object
        }
    }
}

set below [dict create]
set centre [dict create]
set sequence {}
foreach port {clk_core clk_fh hclk} {
    set net [[$block findBTerm $port] getNet]
    summarize $net
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set cursor [list [$box xMin] [$box yMin]]
    walk $net
}
set rank [dict create]
foreach inst $sequence {
    if {![dict exists $rank $inst]} { dict set rank $inst [dict size $rank] }
}
puts "restitch: [dict size $rank] scan flops found on the clock trees"

# Check whether a flop may end a chain
# The last flop drives scan_out, so it must not be the first stage of a synchronizer or any
# other flop that takes data from another clock or from a reset port.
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

# Cut each clock's flops into its chains
# Flops that the timer sees no clock at stay at the head of the clock's first chain, as in the
# stitched order. Chains take the clock's ports from west to east by their first flop.
proc port_x {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set new_chains [dict create]
set old_length 0
set new_length 0
foreach domain [lsort -unique [dict values $chain_clock]] {
    set indices [lsort -integer [dict keys [dict filter $chain_clock value $domain]]]
    set dead {}
    set live {}
    foreach index $indices {
        foreach inst [dict get $chains $index] {
            if {![dict exists $rank $inst]} { error "restitch: [$inst getName] is on no clock tree" }
            if {![llength [get_property [get_pins [$inst getName]/CLK] clocks]]} {
                lappend dead $inst
            } else {
                lappend live [list [dict get $rank $inst] $inst]
            }
        }
    }
    set ordered [concat $dead [lmap entry [lsort -integer -index 0 $live] {lindex $entry 1}]]
    set count [llength $ordered]
    set share [llength $indices]
    set pieces {}
    for {set piece 0} {$piece < $share} {incr piece} {
        set order [lrange $ordered [expr {$piece * $count / $share}] [expr {($piece + 1) * $count / $share - 1}]]

        # Move the nearest flop that may end the chain to its end
        set last [expr {[llength $order] - 1}]
        while {$last >= 0 && ![may_end_chain [lindex $order $last] $domain]} { incr last -1 }
        if {$last < 0} { error "restitch: no flop of a $domain chain may end it" }
        if {$last != [llength $order] - 1} {
            set moved [lindex $order $last]
            puts "restitch: $domain chain ends on [$moved getName] in place of [[lindex $order end] getName]"
            set order [concat [lreplace $order $last $last] [list $moved]]
        }
        lappend pieces [list [lindex [inst_centre [lindex $order 0]] 0] $order]
    }
    set ports [lsort -integer -command {apply {{a b} {expr {[port_x "scan_in\[$a\]"] - [port_x "scan_in\[$b\]"]}}}} $indices]
    foreach index $ports piece [lsort -integer -index 0 $pieces] {
        dict set new_chains $index [lindex $piece 1]
    }
}

# Measure the wire between neighbours
proc chain_length {order} {
    set total 0
    set previous ""
    foreach inst $order {
        if {$previous ne ""} {
            lassign [inst_centre $previous] x0 y0
            lassign [inst_centre $inst] x1 y1
            incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set previous $inst
    }
    return $total
}

# Take the old links apart
# Buffers and inverters left without a load by the old links are removed, back to the net that
# still has one.
proc drop_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} { incr loads }
        }
        if {$loads} return
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { odb::dbNet_destroy $net; return }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            if {[string match scan_link_* [$net getName]]} { $driver disconnect; odb::dbNet_destroy $net }
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

set heads [dict create]
set tails [dict create]
set removed_before [llength [$block getInsts]]
foreach index [dict keys $chains] {
    set order [dict get $chains $index]
    incr old_length [chain_length $order]

    # Keep the net that scan_in reaches and the cell that drives scan_out
    set head_net [[[lindex $order 0] findITerm SI] getNet]
    dict set heads $index $head_net
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set out_driver [$out_net getFirstOutput]
    set out_input [[$out_driver getInst] findITerm A]
    if {$out_input eq "NULL"} { error "restitch: scan_out\[$index\] is not driven by a buffer" }
    dict set tails $index $out_input
}
set dropped {}
foreach index [dict keys $chains] {
    foreach inst [dict get $chains $index] {
        set si [$inst findITerm SI]
        set net [$si getNet]
        $si disconnect
        if {$net ne [dict get $heads $index]} { lappend dropped [$net getName] }
    }
    set tail [dict get $tails $index]
    lappend dropped [[$tail getNet] getName]
    $tail disconnect
}
foreach name [lsort -unique $dropped] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { drop_unloaded $net }
}
puts "restitch: [expr {$removed_before - [llength [$block getInsts]]}] buffers and inverters of the old links removed"

# Connect the new chains
set report [open $::env(RUN_DIR)/reports/scan_chains.txt w]
puts $report "chain\tclock\tlength\tfirst\tlast"
foreach index [lsort -integer [dict keys $new_chains]] {
    set order [dict get $new_chains $index]
    incr new_length [chain_length $order]
    set previous_net [dict get $heads $index]
    foreach inst $order {
        [$inst findITerm SI] connect $previous_net
        set output [$inst findITerm QN]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_link_[$inst getId]"]
            $output connect $previous_net
        }
    }
    [dict get $tails $index] connect $previous_net
    puts $report "$index\t[dict get $chain_clock $index]\t[llength $order]\t[[lindex $order 0] getName]\t[[lindex $order end] getName]"
}
close $report

# Count the neighbours that share a clock net
set shared 0
set links 0
dict for {index order} $new_chains {
    foreach first [lrange $order 0 end-1] second [lrange $order 1 end] {
        incr links
        if {[[$first findITerm CLK] getNet] eq [[$second findITerm CLK] getNet]} { incr shared }
    }
}
puts [format "restitch: %d links, %d between flops on one clock net, %.0f um between flops (%.0f um before)" \
    $links $shared [ord::dbu_to_microns $new_length] [ord::dbu_to_microns $old_length]]

write_db $::env(RUN_DIR)/8_1_restitch.odb
