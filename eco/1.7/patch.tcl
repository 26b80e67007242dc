# crg ECO: early-match hold set at reset

# closing_expected and closed_since_first of the window read side reset to 1 instead of 0. The
# D gate of each already gives 0 while the core reset rs is high, so each new D is old D | rs,
# made by two spare NAND2 cells of one group:
#   closing_expected.D   = NAND2(X, !rs), where the old D is INV(X)
#   closed_since_first.D = NAND2(INV(Y), !rs), where the old D is Y
# The inverter that drove closing_expected's D moves to Y, so that no cell is left without a load.
# Both registers take the names that synthesis gives registers with a reset value of 1.

proc fail {message} {
    puts "eco: FAIL $message"
    exit 1
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc worst_slack_through {net} {
    set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay max -sort_by_slack]
    if {[llength $paths] == 0} { return 1.0 }
    return [[lindex $paths 0] slack]
}

proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set layers {}
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend layers [[$via getTopLayer] getName]
            } else {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
    }
    return [lsort -unique $layers]
}

proc stays_low {net} {
    foreach layer [wire_layers $net] {
        if {$layer ni {M1 M2 M3 M4}} { return 0 }
    }
    return 1
}

proc find_flop {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { fail "register $name is not in the database" }
    return $inst
}

# List the copies of a register's QN, each with its polarity
# A copy is the output of a buffer or an inverter on the QN or on another copy.
proc copies_of {flop} {
    set copies [list [list [[$flop findITerm QN] getNet] low]]
    set queue $copies
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net polarity
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUFx* $master]} {
                set copy [list [[$inst findITerm Y] getNet] $polarity]
            } elseif {[string match INVx* $master]} {
                set copy [list [[$inst findITerm Y] getNet] [expr {$polarity eq "low" ? "high" : "low"}]]
            } else {
                continue
            }
            lappend copies $copy
            lappend queue $copy
        }
    }
    return $copies
}

proc pin_names {net} {
    return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}

# Load the database of release 1.6 with its extracted wires at SS
set eco_dir $::env(ECO_DIR)
source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1
load_stage final SS
read_spef $::env(RUN_DIR)/final.spef
set block [ord::get_db_block]
set prefix u_mapper.u_window_read

# Keep every net's pins, so that the nets whose pins change are found at the end
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [pin_names $net] }
}

# Find the registers and their D gates
set expected_flop [find_flop "$prefix.closing_expected\$_SDFFE_PP0P_"]
set closed_flop [find_flop "$prefix.closed_since_first\$_SDFFE_PP0P_"]
set core_reset_flop [find_flop {u_clock_reset.u_reset_core.reset$_DFF_P_}]
set expected_d [[$expected_flop findITerm D] getNet]
set closed_d [[$closed_flop findITerm D] getNet]
set inverter [[driver_of $expected_d] getInst]
if {![string match INVx* [[$inverter getMaster] getName]]} {
    fail "closing_expected's D is driven by [[$inverter getMaster] getName], not an inverter"
}
if {[llength [$expected_d getITerms]] != 2 || [llength [$closed_d getITerms]] != 2} {
    fail "a D net of the two registers has more than one load"
}
set x_net [[$inverter findITerm A] getNet]
set y_net $closed_d
puts "eco: closing_expected D on [$expected_d getName] = INV([$x_net getName]) by [$inverter getName]"
puts "eco: closed_since_first D on [$y_net getName] by [[[driver_of $y_net] getInst] getName]"

# Check that both old D gates take the core reset high
set reset_high {}
set reset_low {}
foreach copy [copies_of $core_reset_flop] {
    lassign $copy net polarity
    if {$polarity eq "high"} { lappend reset_high $net } else { lappend reset_low $net }
}
foreach net [list $x_net $y_net] {
    set gate [[driver_of $net] getInst]
    set found 0
    foreach iterm [$gate getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] in $reset_high} { set found 1 }
    }
    if {!$found} { fail "the D gate [$gate getName] takes no copy of the core reset high" }
}

# List the copies of the core reset low that have 100 ps of setup slack
set reset_taps {}
foreach net $reset_low {
    if {[worst_slack_through $net] >= 100e-12} { lappend reset_taps $net }
}
if {[llength $reset_taps] == 0} { fail "no copy of the core reset low has 100 ps of setup slack" }

proc nearest_tap {taps point} {
    set best ""
    foreach net $taps {
        foreach iterm [$net getITerms] {
            set length [distance [pin_point $iterm] $point]
            if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $net] }
        }
    }
    return $best
}

# Take the free group whose two NAND2 cells give the shortest connections
set x_point [pin_point [driver_of $x_net]]
set inverter_point [pin_point [$inverter findITerm Y]]
set expected_point [pin_point [$expected_flop findITerm D]]
set closed_point [pin_point [$closed_flop findITerm D]]
set best ""
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+_[0-9]+)_nand2_0$} [$inst getName] -> group]} continue
    set free 1
    foreach role {nand2_0 nand2_1} {
        set spare [$block findInst ${group}_$role]
        if {$spare eq "NULL" || ![$spare isDoNotTouch]} { set free 0; break }
        foreach iterm [$spare getITerms] {
            if {[$iterm getIoType] eq "INPUT" && ([$iterm getNet] eq "NULL" || ![string match spare_*_low [[$iterm getNet] getName]])} {
                set free 0
            }
        }
    }
    if {!$free} continue
    set first [pin_point [[$block findInst ${group}_nand2_0] findITerm Y]]
    set second [pin_point [[$block findInst ${group}_nand2_1] findITerm Y]]
    set tap [nearest_tap $reset_taps [list [expr {([lindex $first 0] + [lindex $second 0]) / 2}] [expr {([lindex $first 1] + [lindex $second 1]) / 2}]]]
    set length [expr {[distance $x_point $first] + [distance $first $expected_point] \
        + [distance $inverter_point $second] + [distance $second $closed_point] + 2 * [lindex $tap 0]}]
    if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $group [lindex $tap 1]] }
}
if {$best eq ""} { fail "no spare group has two free NAND2 cells" }
lassign $best length group reset_net
puts [format "eco: group %s, %.1f um of connections by Manhattan distance" $group [microns $length]]
puts [format "eco: core reset low from %s, %.1f ps of setup slack at SS through it" [$reset_net getName] \
    [expr {[worst_slack_through $reset_net] * 1e12}]]
foreach net [list $x_net $y_net $expected_d] {
    puts [format "eco: %s has %.1f ps of setup slack at SS through it" [$net getName] [expr {[worst_slack_through $net] * 1e12}]]
}

# Take the two NAND2 cells off their tie
# The tie net is dont_touch too. It is freed for the change and protected again after it.
set tie_net [[[$block findInst ${group}_nand2_0] findITerm A] getNet]
$tie_net setDoNotTouch 0
foreach role {nand2_0 nand2_1} {
    set spare [$block findInst ${group}_$role]
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] eq $tie_net} { $iterm disconnect }
    }
    puts [format "eco: spare %s (%s) at %.3f %.3f um" [$spare getName] [[$spare getMaster] getName] \
        [microns [lindex [$spare getLocation] 0]] [microns [lindex [$spare getLocation] 1]]]
}
$tie_net setDoNotTouch 1
set first [$block findInst ${group}_nand2_0]
set second [$block findInst ${group}_nand2_1]

# Wire closing_expected's D
set expected_new [odb::dbNet_create $block eco_closing_expected_d]
[$first findITerm Y] connect $expected_new
[$first findITerm A] connect $x_net
[$first findITerm B] connect $reset_net
set pin [$expected_flop findITerm D]
$pin disconnect
$pin connect $expected_new

# Move the inverter to closed_since_first's old D and wire the new D
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $y_net
set closed_new [odb::dbNet_create $block eco_closed_since_first_d]
[$second findITerm Y] connect $closed_new
[$second findITerm A] connect $expected_d
[$second findITerm B] connect $reset_net
set pin [$closed_flop findITerm D]
$pin disconnect
$pin connect $closed_new

# Sort the nets whose pins changed
# A new net, or a small net whose wire stays on M1 to M4, loses its wire and is routed again
# whole. A net that joined more than 12 pins, or whose wire reaches above M4, keeps its wire: cut
# back to the pins that it keeps if it lost any (trim), with a branch to each pin that it gained.
# A spare group's tie is routed again whole however large, since its wire runs among the pins of
# the spares that the change takes.
set channel [open $eco_dir/changed_nets.txt w]
set changed_count 0
set kept_count 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set after [pin_names $net]
    if {[dict exists $pins_before $name]} {
        set before [dict get $pins_before $name]
        if {$before eq $after} continue
        set lost [lmap pin $before { if {$pin in $after} continue; set pin }]
        set gained [lmap pin $after { if {$pin in $before} continue; set pin }]
    } else {
        set before {}
        set lost {}
        set gained $after
    }
    incr changed_count
    set wire [$net getWire]
    set driver [driver_of $net]
    set tie [expr {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
    if {[llength $before] > 0 && $wire ne "NULL" && !$tie && ([llength $before] > 12 || ![stays_low $net])} {
        incr kept_count
        if {[llength $lost] > 0} { puts $channel "$name trim" }
        foreach pin $gained { puts $channel "$name branch $pin" }
        puts "eco: net $name had [llength $before] pins, loses [llength $lost] and gains [llength $gained]; it keeps its wire"
        continue
    }
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $channel $name
    puts "eco: net $name has [llength $after] pins and no wire"
}
close $channel
puts "eco: $changed_count nets changed pins, $kept_count of them keep their wires"

# Rename the registers as synthesis names them with a reset value of 1
# This comes after the listing, which compares the pins by instance name.
foreach flop [list $expected_flop $closed_flop] {
    set name [$flop getName]
    set new_name [string map {_SDFFE_PP0P_ _SDFFE_PP1P_} $name]
    if {[$block findInst $new_name] ne "NULL"} { fail "an instance $new_name exists" }
    $flop rename $new_name
    puts "eco: register $name is now $new_name"
}

# Write the patched database without the changed wires
write_db $eco_dir/1_patched.odb
write_def $eco_dir/1_patched.def
