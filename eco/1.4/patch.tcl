# crg ECO: window reset cut and kept releases

# The first change sets sect_error for a job that the window reset cuts, and clears starved_cycles
# in every cycle of the window reset. With s the state, X the AND of the inverted discard flag
# and remaining != 0 that synthesis already gives, wr the window reset and rs the core reset:
#   cut   = wr & !rs & (s2 ^ (s1 | s0)) & X, so sect_error.D = old.D | cut
#   clear = !rs & !wr, which replaces !rs on the five starved_cycles D gates
# Eight spares of one group make it:
#   nor2_0 = NOR2(s1, s0)            xor2   = XOR2(!s2, nor2_0)      (the state is 1 to 4)
#   nand2_0 = NAND2(xor2, X)         nand2_1 = NAND2(!rs, !wr)       inv_0 = INV(nand2_1) = clear
#   nor2_1 = NOR2(nand2_0, clear)    aoi22 = AOI22(old, old, nor2_1, !rs)    inv_1 = INV(aoi22)
# nor2_1 is high for a cut in the states 1 to 4 while rs or wr is high, and the AOI22 takes
# the rs case out again, so no separate copy of wr high is needed. The spares take the core
# reset from copies of their own, so that the copy on the starved_cycles D gates only loses
# pins and keeps its wire; routed into the group, it left corner spacing errors beside held wires.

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

# List the routing layers of a net's wire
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

# Tell whether a net's wire stays on M1 to M4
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

# Load the database of release 1.3 with its extracted wires at SS
set eco_dir $::env(ECO_DIR)
source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1
load_stage final SS
read_spef $::env(RUN_DIR)/final.spef
set block [ord::get_db_block]
set prefix u_mapper.u_window_read

# Keep every net's pins, so that the nets whose pins change are found at the end
proc pin_names {net} {
    return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [pin_names $net] }
}

# Find the registers of the change
set sect_flop [find_flop "$prefix.sect_error\$_SDFF_PP0_"]
set state_flops [lmap bit {0 1 2} { find_flop "$prefix.state\\\[$bit\\\]\$_SDFFE_PP0P_" }]
set discard_flop [find_flop "$prefix.job_discard\$_SDFFE_PP0P_"]
set starved_flops [lmap bit {0 1 2 3 4} { find_flop "$prefix.starved_cycles\\\[$bit\\\]\$_SDFFE_PP0P_" }]
set core_reset_flop [find_flop {u_clock_reset.u_reset_core.reset$_DFF_P_}]
set window_reset_flop [find_flop {u_clock_reset.u_fifo_reset_core.reset$_DFF_P_}]
set remaining_flops {}
foreach inst [$block getInsts] {
    if {[string first "$prefix.remaining" [$inst getName]] == 0} { lappend remaining_flops [$inst getName] }
}
if {[llength $remaining_flops] != 11} { fail "[llength $remaining_flops] remaining registers, 11 expected" }
set old_net [[$sect_flop findITerm D] getNet]
puts "eco: sect_error D on [$old_net getName], driven by [[[driver_of $old_net] getInst] getName]"

# Find the core reset low on the starved_cycles D gates
# Each D gate takes the same copy of the core reset low as an AND input, and that input
# becomes the clear.
set reset_copies {}
foreach copy [copies_of $core_reset_flop] {
    lassign $copy net polarity
    if {$polarity eq "low"} { lappend reset_copies [$net getName] }
}
set reset_net ""
set clear_pins {}
foreach flop $starved_flops {
    set gate [[driver_of [[$flop findITerm D] getNet]] getInst]
    set found ""
    foreach iterm [$gate getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getName] in $reset_copies} { set found $iterm }
    }
    if {$found eq ""} { fail "the D gate [$gate getName] of [$flop getName] takes no copy of the core reset low" }
    if {$reset_net eq ""} { set reset_net [$found getNet] }
    if {[$found getNet] ne $reset_net} { fail "the starved_cycles D gates take different copies of the core reset" }
    lappend clear_pins $found
    puts "eco: [$flop getName] D gate [$gate getName] ([[$gate getMaster] getName]) input [[$found getMTerm] getName] on [$reset_net getName]"
}

# Find X, the AND of the inverted discard flag and remaining != 0
# It is the AND2 on the discard register's QN whose other input has every remaining register
# in its fan-in.
proc fanin_registers {net depth} {
    set names {}
    set level [list $net]
    for {set step 0} {$step < $depth} {incr step} {
        set next {}
        foreach current $level {
            set driver [driver_of $current]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend names [string map {\\ ""} [$inst getName]]
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
            }
        }
        set level $next
    }
    return [lsort -unique $names]
}
set x_net ""
foreach iterm [[[$discard_flop findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match AND2x* [[$inst getMaster] getName]]} continue
    set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
    set registers [fanin_registers [[$inst findITerm $other] getNet] 8]
    set missing 0
    foreach name $remaining_flops {
        if {[string map {\\ ""} $name] ni $registers} { incr missing }
    }
    if {$missing == 0 && [llength $registers] == 11} { set x_net [[$inst findITerm Y] getNet] }
}
if {$x_net eq ""} { fail "no AND2 of the inverted discard flag and remaining != 0" }
puts "eco: X on [$x_net getName], driven by [[[driver_of $x_net] getInst] getName]"

# Collect the taps with their slack
# A tap only gains a pin, so it keeps its wire and a branch is routed to the new pin. Taps with
# less than 100 ps of setup slack at SS are left out, as in release 1.3.
proc taps_of {flop polarity} {
    set taps {}
    foreach copy [copies_of $flop] {
        lassign $copy net copy_polarity
        if {$copy_polarity ne $polarity} continue
        set slack [worst_slack_through $net]
        if {$slack < 100e-12} continue
        lappend taps [list $net $slack]
    }
    if {[llength $taps] == 0} { fail "no copy of [$flop getName] $polarity with 100 ps of setup slack" }
    return $taps
}
set state_taps [list [taps_of [lindex $state_flops 0] high] [taps_of [lindex $state_flops 1] high] \
    [taps_of [lindex $state_flops 2] low]]
set window_taps [taps_of $window_reset_flop low]
set reset_taps {}
foreach tap [taps_of $core_reset_flop low] {
    if {[lindex $tap 0] ne $reset_net} { lappend reset_taps $tap }
}

# Choose the group and the taps with the shortest connections
# A group serves when its eight spares are still dont_touch with their inputs on the tie net.
# It is scored by the Manhattan length of every connection that the patch draws.
set roles {nor2_0 nor2_1 xor2 nand2_0 nand2_1 inv_0 inv_1 aoi22}
proc nearest {net point} {
    set best ""
    foreach iterm [$net getITerms] {
        set length [distance [pin_point $iterm] $point]
        if {$best eq "" || $length < $best} { set best $length }
    }
    return $best
}
proc best_tap {taps point {taken {}}} {
    set best ""
    foreach tap $taps {
        lassign $tap net slack
        if {$net in $taken} continue
        set length [nearest $net $point]
        if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $net $slack] }
    }
    return $best
}
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+_[0-9]+)_aoi22$} [$inst getName] -> group]} { lappend groups $group }
}
# The paths of the second change into the release count have about 100 ps of setup slack, those
# of this change several hundred, so this change leaves the group nearest the release count's
# D gates to the second (trial eco2-k).
set release_d_points [lmap bit {0 1} { pin_point [[find_flop "u_mapper.u_strobe.release_count\\\[$bit\\\]\$_SDFFE_PP0P_"] findITerm D] }]
set reserved ""
foreach group $groups {
    set length 0
    foreach point $release_d_points { incr length [distance [pin_point [[$block findInst ${group}_aoi22] findITerm Y]] $point] }
    if {$reserved eq "" || $length < [lindex $reserved 0]} { set reserved [list $length $group] }
}
set reserved [lindex $reserved 1]
puts "eco: group $reserved is left to the release change"
set best ""
set old_point [pin_point [driver_of $old_net]]
set flop_point [pin_point [$sect_flop findITerm D]]
set x_point [pin_point [driver_of $x_net]]
set clear_points [lmap iterm $clear_pins {pin_point $iterm}]
foreach group $groups {
    set spares {}
    set free 1
    foreach role $roles {
        set spare [$block findInst ${group}_$role]
        if {$spare eq "NULL" || ![$spare isDoNotTouch]} { set free 0; break }
        foreach iterm [$spare getITerms] {
            if {[$iterm getIoType] eq "INPUT" && ([$iterm getNet] eq "NULL" || ![string match spare_*_low [[$iterm getNet] getName]])} {
                set free 0
            }
        }
        dict set spares $role [pin_point [$spare findITerm Y]]
    }
    if {!$free || $group eq $reserved} continue
    if {[info exists ::env(ECO_GROUP)] && $group ne $::env(ECO_GROUP)} continue
    set length 0
    set chosen {}
    foreach taps $state_taps role {nor2_0 nor2_0 xor2} {
        set tap [best_tap $taps [dict get $spares $role]]
        incr length [lindex $tap 0]
        lappend chosen [lindex $tap 1]
    }
    set tap [best_tap $window_taps [dict get $spares nand2_1]]
    incr length [lindex $tap 0]
    lappend chosen [lindex $tap 1]
    set tap [best_tap $reset_taps [dict get $spares nand2_1]]
    incr length [lindex $tap 0]
    lappend chosen [lindex $tap 1]
    set tap [best_tap $reset_taps [dict get $spares aoi22] [lrange $chosen end end]]
    incr length [lindex $tap 0]
    lappend chosen [lindex $tap 1]
    incr length [distance $x_point [dict get $spares nand2_0]]
    incr length [distance $old_point [dict get $spares aoi22]]
    incr length [distance [dict get $spares inv_1] $flop_point]
    foreach point $clear_points { incr length [distance [dict get $spares inv_0] $point] }
    if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $group $chosen] }
}
if {$best eq ""} { fail "no group has eight free spares for the change" }
lassign $best length group chosen
lassign $chosen s0_net s1_net s2_net window_net nand_reset_net aoi_reset_net
puts [format "eco: group %s, %.1f um of connections by Manhattan distance" $group [microns $length]]
foreach name {s0_net s1_net s2_net window_net nand_reset_net aoi_reset_net} \
    label {"state[0] high" "state[1] high" "state[2] low" "win_reset low" "core reset low (NAND2)" "core reset low (AOI22)"} {
    set net [set $name]
    puts [format "eco: %s from %s, %.1f ps of setup slack at SS through it" $label [$net getName] \
        [expr {[worst_slack_through $net] * 1e12}]]
}
foreach role $roles {
    set spare [$block findInst ${group}_$role]
    puts [format "eco: spare %s (%s) at %.3f %.3f um" [$spare getName] [[$spare getMaster] getName] \
        [microns [lindex [$spare getLocation] 0]] [microns [lindex [$spare getLocation] 1]]]
}

# Take the spares off their tie
# The tie net is dont_touch too. It is freed for the change and protected again after it, so
# that the group's other spares stay out of reach of any later repair.
set tie_net [[[$block findInst ${group}_aoi22] findITerm A1] getNet]
$tie_net setDoNotTouch 0
foreach role $roles {
    set spare [$block findInst ${group}_$role]
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] eq $tie_net} { $iterm disconnect }
    }
}
$tie_net setDoNotTouch 1

# Wire the spares
proc spare_pin {role pin} {
    return [[[ord::get_db_block] findInst ${::group}_$role] findITerm $pin]
}
set new_nets {}
set created {}
foreach {role name} {nor2_0 eco_cut_state_low xor2 eco_cut_state nand2_0 eco_cut_low nand2_1 eco_clear_low
                     inv_0 eco_clear nor2_1 eco_cut aoi22 eco_sect_low inv_1 eco_sect} {
    set net [odb::dbNet_create $block $name]
    [spare_pin $role Y] connect $net
    dict set new_nets $role $net
    lappend created $net
}
[spare_pin nor2_0 A] connect $s1_net
[spare_pin nor2_0 B] connect $s0_net
[spare_pin xor2 A] connect $s2_net
[spare_pin xor2 B] connect [dict get $new_nets nor2_0]
[spare_pin nand2_0 A] connect [dict get $new_nets xor2]
[spare_pin nand2_0 B] connect $x_net
[spare_pin nand2_1 A] connect $nand_reset_net
[spare_pin nand2_1 B] connect $window_net
[spare_pin inv_0 A] connect [dict get $new_nets nand2_1]
[spare_pin nor2_1 A] connect [dict get $new_nets nand2_0]
[spare_pin nor2_1 B] connect [dict get $new_nets inv_0]
[spare_pin aoi22 A1] connect $old_net
[spare_pin aoi22 A2] connect $old_net
[spare_pin aoi22 B1] connect [dict get $new_nets nor2_1]
[spare_pin aoi22 B2] connect $aoi_reset_net
[spare_pin inv_1 A] connect [dict get $new_nets aoi22]

# Move the register's D and the clear inputs
set sect_d [$sect_flop findITerm D]
$sect_d disconnect
$sect_d connect [dict get $new_nets inv_1]
foreach iterm $clear_pins {
    $iterm disconnect
    $iterm connect [dict get $new_nets inv_0]
}

# Keep the taps and the nets to route again for the listing
set gained [dict create]
foreach {net pin} [list $s0_net [spare_pin nor2_0 B] $s1_net [spare_pin nor2_0 A] $s2_net [spare_pin xor2 A] \
        $x_net [spare_pin nand2_0 B] $window_net [spare_pin nand2_1 B] $nand_reset_net [spare_pin nand2_1 A] \
        $aoi_reset_net [spare_pin aoi22 B2]] {
    dict lappend gained [$net getName] $pin
}
set rerouted [concat [list $old_net $reset_net $tie_net] $created]

# Second change: keep each release until the output takes it
# The strobe logic drops no release at the strobes of symbols 3 to 13 and adds one at
# tmr_subframe, and starved_late also rises for a released symbol once the strobe of symbol 3
# or a later one has come. With Q the release count, d the done count, sc the symbol count,
# si and sf the strobe input registers and cz the empty output FIFO:
#   release_count.D = (si & !rs) ? Q + inc : old.D, inc = sf | (!skip_symbols & sc <= 1)
#   starved_late.D  = old.D | (!rs & cz & (sc >= 3) & (Q != d))
# Each gate takes the nearest free spare of its kind. An inverter may be a NAND2 or a NOR2
# with both inputs on one net, and Q != d is the NOR2 of two XORs.
# Each release count's old D gate is an OA21, (A1 | A2) & B, whose A input with the least setup
# slack carries the output FIFO's read pointer. A multiplexer after it cost 88 to 127 ps
# (trial eco2-i), so the change goes into its other two inputs instead and leaves that path
# alone: with s = si & !rs, the A input with more slack takes A | s and B takes s ? Q + inc : B,
# so that the gate gives Q + inc while s is high and old.D otherwise. B's multiplexer is three
# NAND2s; an AOI22 or an OAI22 with two inputs left on the tie is a NAND2 too, but a slow one
# (48.6 ps into the wire back in trial eco2-k), so the two NAND2s on bit 1's B path, which has
# the least slack, are NAND2 cells.
set release_flops [lmap bit {0 1} { find_flop "u_mapper.u_strobe.release_count\\\[$bit\\\]\$_SDFFE_PP0P_" }]
set done_flops [lmap bit {0 1} { find_flop "u_mapper.u_out_fifo.done_count\\\[$bit\\\]\$_SDFF_PP0_" }]
set count_flops [lmap bit {0 1 2 3} { find_flop "u_mapper.u_strobe.symbol_count\\\[$bit\\\]\$_SDFFE_PP1P_" }]
set skip_flop [find_flop {u_mapper.u_strobe.skip_symbols$_SDFFE_PP0P_}]
set subframe_flop [find_flop {u_mapper.u_strobe.subframe_in$_SDFF_PP0_}]
set symbol_flop [find_flop {u_mapper.u_strobe.symbol_in$_SDFF_PP0_}]
set starved_flop [find_flop {u_mapper.u_out_fifo.starved_late$_SDFF_PP0_}]
set fifo_count_flops {}
foreach inst [$block getInsts] {
    if {[string first "u_mapper.u_out_fifo.count" [$inst getName]] == 0} { lappend fifo_count_flops [string map {\\ ""} [$inst getName]] }
}
if {[llength $fifo_count_flops] != 5} { fail "[llength $fifo_count_flops] output FIFO count registers, 5 expected" }

# Pick the copy of a register's output with the polarity asked for
# The copy nearest the release count that has 100 ps of setup slack is taken.
set release_point [pin_point [[lindex $release_flops 0] findITerm QN]]
proc copy_of {flop polarity {other ""}} {
    set best ""
    foreach tap [taps_of $flop $polarity] {
        lassign $tap net slack
        if {$net eq $other} continue
        set length [nearest $net $::release_point]
        if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $net] }
    }
    return [lindex $best 1]
}

# Find sc <= 1, the AND3 of the inverted symbol count bits 1 to 3
set low_count ""
foreach iterm [[[[lindex $count_flops 3] findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match AND3x* [[$inst getMaster] getName]]} continue
    set registers [fanin_registers [[$inst findITerm Y] getNet] 2]
    if {[llength $registers] == 3 && [string map {\\ ""} [[lindex $count_flops 0] getName]] ni $registers} {
        set low_count [[$inst findITerm Y] getNet]
    }
}
if {$low_count eq ""} { fail "no AND3 gives symbol count <= 1" }

# Find cz, the input of the starved_late D gate whose fan-in is the output FIFO count
set starved_old [[$starved_flop findITerm D] getNet]
set empty_net ""
foreach iterm [[[driver_of $starved_old] getInst] getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    if {[lsort [fanin_registers [$iterm getNet] 4]] eq [lsort $fifo_count_flops]} { set empty_net [$iterm getNet] }
}
if {$empty_net eq ""} { fail "no input of the starved_late D gate is the empty output FIFO" }
puts "eco: symbol count <= 1 on [$low_count getName], empty output FIFO on [$empty_net getName]"

# Find each release count's OA21 D gate, the A input to force and the B input
proc pin_slack {iterm} {
    set pin [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
    set paths [find_timing_paths -through $pin -path_delay max]
    if {[llength $paths] == 0} { return 1.0 }
    return [[lindex $paths 0] slack]
}
set release_gates {}
set force_pins {}
set select_pins {}
foreach flop $release_flops {
    set gate [[driver_of [[$flop findITerm D] getNet]] getInst]
    if {![string match OA21x* [[$gate getMaster] getName]]} {
        fail "the D gate [$gate getName] of [$flop getName] is a [[$gate getMaster] getName], not an OA21"
    }
    set a1 [$gate findITerm A1]
    set a2 [$gate findITerm A2]
    set force [expr {[pin_slack $a1] >= [pin_slack $a2] ? $a1 : $a2}]
    lappend release_gates $gate
    lappend force_pins $force
    lappend select_pins [$gate findITerm B]
    puts [format "eco: [$flop getName] D gate [$gate getName], A1 %.1f ps, A2 %.1f ps, B %.1f ps of setup slack; [[$force getMTerm] getName] is forced" \
        [expr {[pin_slack $a1] * 1e12}] [expr {[pin_slack $a2] * 1e12}] [expr {[pin_slack [$gate findITerm B]] * 1e12}]]
}

# List the gates: name, kinds, output net, and pin and net pairs
# A net is a new net named here or an existing one, given as a database object.
set q0 [copy_of [lindex $release_flops 0] high]
set q0_low [copy_of [lindex $release_flops 0] low]
set q1_low [copy_of [lindex $release_flops 1] low]
set d0_low [copy_of [lindex $done_flops 0] low]
set d0_high [copy_of [lindex $done_flops 0] high]
set d1_low [copy_of [lindex $done_flops 1] low]
set skip_low [copy_of $skip_flop low]
set subframe_low [copy_of $subframe_flop low]
set symbol_low [copy_of $symbol_flop low]
# The strobe term takes the core reset from the high copy with the fewest buffers after the
# register: through the deep copy nearest the release count, the reset reached the release
# count's D 66 ps late (trial eco2-j).
set reset_high ""
foreach copy [copies_of $core_reset_flop] {
    lassign $copy net polarity
    if {$polarity eq "high"} {
        set reset_high $net
        break
    }
}
if {$reset_high eq ""} { fail "the core reset has no high copy" }
puts "eco: core reset high for the strobe term from [$reset_high getName], driven by [[[driver_of $reset_high] getInst] getName]"
set reset_high_2 [copy_of $core_reset_flop high $reset_high]
set count_low [lmap flop $count_flops { copy_of $flop low }]
set force_old [lmap iterm $force_pins { $iterm getNet }]
set select_old [lmap iterm $select_pins { $iterm getNet }]
set gates [list \
    [list select_1_old  nand2 {A B} [list strobe_low [lindex $select_old 1]]] \
    [list force_0_low   nor2  {A B} [list [lindex $force_old 0] strobe]] \
    [list release_1     nand2 {A B} [list select_1_new select_1_old]] \
    [list force_0       inv   {A} [list force_0_low]] \
    [list hold_low      nand2 {A B} [list $skip_low $low_count]] \
    [list increment     nand2 {A B} [list $subframe_low hold_low]] \
    [list carry_low     nand2 {A B} [list increment $q0]] \
    [list next_0        xor2  {A B} [list $q0 increment]] \
    [list next_1        xor2  {A B} [list $q1_low carry_low]] \
    [list strobe        nor2  {A B} [list $symbol_low $reset_high]] \
    [list strobe_low    inv   {A} [list strobe]] \
    [list select_0_old  nand  {A B} [list strobe_low [lindex $select_old 0]]] \
    [list select_0_new  nand  {A B} [list strobe next_0]] \
    [list select_1_new  nand  {A B} [list strobe next_1]] \
    [list release_0     nand  {A B} [list select_0_new select_0_old]] \
    [list force_1_low   nor2  {A B} [list [lindex $force_old 1] strobe]] \
    [list force_1       inv   {A} [list force_1_low]] \
    [list differ_0      xor   {A B} [list $q0_low $d0_low]] \
    [list differ_1      xor2  {A B} [list $q1_low $d1_low]] \
    [list released_low  nor2  {A B} [list differ_0 differ_1]] \
    [list count_high    nand2 {A B} [list [lindex $count_low 3] [lindex $count_low 2]]] \
    [list count_both    nor2  {A B} [list [lindex $count_low 1] [lindex $count_low 0]]] \
    [list late_low      nor2  {A B} [list count_high count_both]] \
    [list late_released nor2  {A B} [list late_low released_low]] \
    [list empty_low     inv   {A} [list $empty_net]] \
    [list empty_run     nor2  {A B} [list empty_low $reset_high_2]] \
    [list starved_low   aoi22 {A1 A2 B1 B2} [list $starved_old $starved_old late_released empty_run]] \
    [list starved       inv   {A} [list starved_low]]]

set gate_names [lmap gate $gates {lindex $gate 0}]

# Choose the spare groups nearest the registers that cover the gates
# A mux is an AOI22 or an OAI22 with the select inputs swapped, an inv is an INV or a NAND2 or
# NOR2 with both inputs on one net, and differ_0 is an XOR2 or an OAI22 of both polarities.
set flops [concat $release_flops $done_flops $count_flops [list $starved_flop $skip_flop $subframe_flop]]
set center_x 0
set center_y 0
foreach flop $flops {
    lassign [pin_point [$flop findITerm QN]] x y
    incr center_x $x
    incr center_y $y
}
set center [list [expr {$center_x / [llength $flops]}] [expr {$center_y / [llength $flops]}]]
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+_[0-9]+)_(nand2|nor2|inv|xor2|aoi22|oai22)_?[0-9]*$} [$inst getName] -> group kind]} continue
    if {![$inst isDoNotTouch]} continue
    dict lappend free $group [list [$inst getName] $kind [pin_point [$inst findITerm Y]]]
}
set ranked {}
dict for {group cells} $free {
    set x 0
    set y 0
    foreach cell $cells {
        incr x [lindex $cell 2 0]
        incr y [lindex $cell 2 1]
    }
    lappend ranked [list [distance [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]] $center] $group]
}
set allowed_kinds {inv {inv nand2 nor2} mux {aoi22 oai22} xor {xor2 oai22} nand {nand2 aoi22 oai22} nand2 nand2 nor2 nor2 xor2 xor2 aoi22 aoi22}
proc covers {cells gates} {
    set used {}
    foreach pass {1 2 3} {
        foreach gate $gates {
            set kind [lindex $gate 1]
            set rank [dict get {nand2 1 nor2 1 xor2 1 aoi22 1 mux 2 xor 2 nand 2 inv 3} $kind]
            if {$rank != $pass} continue
            set found 0
            foreach allow [dict get $::allowed_kinds $kind] {
                foreach cell $cells {
                    if {[lindex $cell 1] eq $allow && [lindex $cell 0] ni $used} {
                        lappend used [lindex $cell 0]
                        set found 1
                        break
                    }
                }
                if {$found} break
            }
            if {!$found} { return 0 }
        }
    }
    return 1
}
set chosen_cells {}
set chosen_groups {}
foreach entry [lsort -integer -index 0 $ranked] {
    lassign $entry length group
    lappend chosen_groups $group
    set chosen_cells [concat $chosen_cells [dict get $free $group]]
    if {[covers $chosen_cells $gates]} break
}
if {![covers $chosen_cells $gates]} { fail "the free spares cannot make the release change" }
puts "eco: release change in groups [join $chosen_groups {, }]"

# Take for each gate the free cell nearest its inputs, strict kinds first
set gate_names [lmap gate $gates {lindex $gate 0}]
set assigned [dict create]
set connections [dict create]
set sinks [dict create starved [pin_point [$starved_flop findITerm D]]]
foreach bit {0 1} {
    set point [pin_point [lindex $select_pins $bit]]
    foreach name [list release_$bit force_$bit select_${bit}_old] { dict set sinks $name $point }
}
foreach pass {1 2 3} {
    foreach gate $gates {
        lassign $gate name kind pins sources
        if {[dict get {nand2 1 nor2 1 xor2 1 aoi22 1 mux 2 xor 2 nand 2 inv 3} $kind] != $pass} continue
        set points {}
        foreach source $sources {
            if {$source in $gate_names} {
                if {[dict exists $assigned $source]} { lappend points [lindex [dict get $assigned $source] 1] }
            } else {
                set driver [driver_of $source]
                if {$driver ne ""} { lappend points [pin_point $driver] }
            }
        }
        if {[dict exists $sinks $name]} { lappend points [dict get $sinks $name] }
        if {[llength $points] == 0} { lappend points $center }
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        set target [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        # A nand takes the nearest of its kinds; the other kinds go in the order of preference.
        set best ""
        foreach allow [dict get $allowed_kinds $kind] {
            foreach cell $chosen_cells {
                lassign $cell spare spare_kind point
                if {$spare_kind ne $allow || [dict exists $assigned used $spare]} continue
                set length [distance $point $target]
                if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $spare $point] }
            }
            if {$best ne "" && $kind ne "nand"} break
        }
        if {$best eq ""} { fail "no free spare for $name ($kind)" }
        dict set assigned used [lindex $best 1] 1
        dict set assigned $name [lrange $best 1 2]
    }
}

# Wire the gates
# A spare's unused inputs stay on its tie net.
foreach gate $gates {
    lassign $gate name kind pins sources
    set spare [$block findInst [lindex [dict get $assigned $name] 0]]
    set master [[$spare getMaster] getName]
    set tie ""
    foreach iterm [$spare getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [string match spare_*_low [[$iterm getNet] getName]]} {
            set tie [$iterm getNet]
        }
    }
    if {$tie eq ""} { fail "[$spare getName] is not free" }
    $tie setDoNotTouch 0
    $spare setDoNotTouch 0
    if {$tie ni $rerouted} { lappend rerouted $tie }
    set net [odb::dbNet_create $block eco_$name]
    lappend rerouted $net
    [$spare findITerm Y] connect $net
    if {$kind eq "inv" && ![string match INV* $master]} {
        set pins {A B}
        set sources [list [lindex $sources 0] [lindex $sources 0]]
    }
    if {$kind eq "nand" && [string match AOI22* $master]} {
        # AOI22(a, b, 0, 0) = !(a & b)
        set pins {A1 A2}
    }
    if {$kind eq "nand" && [string match OAI22* $master]} {
        # OAI22(a, 0, b, 0) = !(a & b)
        set pins {A1 B1}
    }
    if {$kind eq "xor" && [string match OAI22* $master]} {
        # OAI22(a, !b, !a, b) = a ^ b
        set pins {A1 A2 B1 B2}
        set sources [list $q0 $d0_low $q0_low $d0_high]
    }
    if {$kind eq "mux" && [string match OAI22* $master]} {
        # OAI22(!s, a, s, b) = !(s ? a : b), as AOI22(s, a, !s, b)
        set sources [list [lindex $sources 2] [lindex $sources 1] [lindex $sources 0] [lindex $sources 3]]
    }
    foreach pin $pins source $sources {
        set iterm [$spare findITerm $pin]
        $iterm disconnect
        dict lappend connections $name [list $iterm $source]
    }
    puts [format "eco: %-14s %-26s %-22s at %.3f %.3f um" $name [$spare getName] $master \
        [microns [lindex [$spare getLocation] 0]] [microns [lindex [$spare getLocation] 1]]]
    $tie setDoNotTouch 1
}
dict for {name pairs} $connections {
    foreach pair $pairs {
        lassign $pair iterm source
        if {$source in $gate_names} { set source [$block findNet eco_$source] }
        $iterm connect $source
        if {[$source getName] ni [lmap net $rerouted {$net getName}]} {
            dict lappend gained [$source getName] $iterm
        }
    }
}

# Move starved_late's D, and the forced A and the B of each release count's D gate, to the new gates
foreach iterm [concat [list [$starved_flop findITerm D]] $force_pins $select_pins] name {starved force_0 force_1 release_0 release_1} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [$block findNet eco_$name]
    if {$old ni $rerouted} { lappend rerouted $old }
}

# Sort the nets whose pins changed
# A new net, or a small net whose wire stays on M1 to M4, loses its wire and is routed again
# whole. A net that joined more than 12 pins, or whose wire reaches above M4, keeps its wire: cut
# back to the pins that it keeps if it lost any (trim), with a branch to each pin that it gained.
# Routed again whole, such a net's tree moved past held wires far from the change and left corner
# spacing errors there (trials eco2-d to eco2-h). A spare group's tie is routed again whole
# however large, since its wire runs among the pins of the spares that the change takes: cut
# back, it left the new nets no way into them (trial eco2-f).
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

# Write the patched database without the changed wires
write_db $eco_dir/1_patched.odb
write_def $eco_dir/1_patched.def
