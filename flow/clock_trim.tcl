# crg clock trim on the routed wires

# The branch balance of flow/clock_balance.tcl works on estimated wires. In run signoff3 the
# clk_core reset synchronizer u_fifo_reset_core.reset came out 45.3 ps after the clk_div2
# registers that it feeds on the routed wires (28.4 ps at the tree, limit 40 ps), and the first
# route, not the repair after it, made the difference (45.8 ps on 10_detail_route).
#
# Here the pairs of registers across the family clocks are measured on the extracted wires,
# and a balance cell on the late side of each pair over the target is swapped to the faster
# threshold of the same footprint, or, with none left there, one on the early side to the
# slower one. A swap changes no placement and no wire.
#
# Expects the extracted wires of the slow corner to be loaded. TRIM_TARGET_PS replaces the
# target, which leaves 6 ps of the limit to the route after the repair.

set trim_target [expr {[info exists ::env(TRIM_TARGET_PS)] ? $::env(TRIM_TARGET_PS) : 34.0}]
set trim_family {clk_core clk_div2 clk_div4}
set trim_faster [dict create BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L \
    HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L]
set trim_slower [dict create BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L \
    HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L]

# Late arrival of the rising edge at each register clock pin, by clock and register
proc trim_insertions {} {
    sta::worst_slack_cmd max
    set insertion [dict create]
    foreach pin [all_registers -clock_pins] {
        set inst [$pin instance]
        if {[string match ICG* [get_name [$inst cell]]]} continue
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
            set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
            set key [list $clock [get_full_name $inst]]
            if {![dict exists $insertion {*}$key] || $time > [dict get $insertion {*}$key]} {
                dict set insertion {*}$key $time
            }
        }
        $paths finish
    }
    return $insertion
}

# Register pairs across the family whose insertions differ by more than the target
# Each entry is {difference late_register early_register}, the registers as database instances.
proc trim_pairs {insertion target} {
    global trim_family
    set pairs {}
    foreach from $trim_family {
        foreach to $trim_family {
            if {$from eq $to} continue
            set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                -group_path_count 1000000 -endpoint_path_count 1]
            foreach end $ends {
                set capture [get_full_name [[get_property $end endpoint] instance]]
                if {![dict exists $insertion $to $capture]} continue
                set capture_time [dict get $insertion $to $capture]
                foreach start [get_fanin -to [get_property $end endpoint] -flat -startpoints_only] {
                    set launch [get_full_name [$start instance]]
                    if {![dict exists $insertion $from $launch]} continue
                    set difference [expr {[dict get $insertion $from $launch] - $capture_time}]
                    if {abs($difference) <= $target} continue
                    set launch_inst [sta::sta_to_db_inst [$start instance]]
                    set capture_inst [sta::sta_to_db_inst [[get_property $end endpoint] instance]]
                    if {$difference > 0} {
                        lappend pairs [list $difference $launch_inst $capture_inst]
                    } else {
                        lappend pairs [list [expr {-$difference}] $capture_inst $launch_inst]
                    }
                }
            }
        }
    }
    return [lsort -real -decreasing -index 0 $pairs]
}

# Balance cells on the clock path of a register or SRAM, from its clock pin up
proc trim_balance_cells {inst} {
    set cells {}
    set input NULL
    foreach pin {CLK clk rclk} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} break
    }
    for {set depth 0} {$depth < 40 && $input ne "NULL"} {incr depth} {
        set net [$input getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match clock_balance* [$inst getName]]} { lappend cells $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    }
    return $cells
}

# Swap the deepest balance cell on a path that the table can still move
proc trim_swap {cells table swapped} {
    set db [ord::get_db]
    foreach inst $cells {
        if {[dict exists $swapped [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {![dict exists $table $master]} continue
        $inst swapMaster [$db findMaster [dict get $table $master]]
        return $inst
    }
    return ""
}

set trim_swapped [dict create]
for {set round 0} {$round < 6} {incr round} {
    set insertion [trim_insertions]
    set pairs [trim_pairs $insertion $trim_target]
    if {![llength $pairs]} {
        puts "clock trim: round $round, every pair within $trim_target ps"
        break
    }
    lassign [lindex $pairs 0] difference late early
    puts [format "clock trim: round %d, %d pairs over %.1f ps, worst %.1f ps (%s after %s)" $round \
        [llength $pairs] $trim_target $difference [$late getName] [$early getName]]

    # One swap for each register that is late in some pair, the worst first
    set done [dict create]
    set moved 0
    foreach pair $pairs {
        lassign $pair difference late early
        if {[dict exists $done [$late getName]]} continue
        dict set done [$late getName] 1
        set inst [trim_swap [trim_balance_cells $late] $trim_faster $trim_swapped]
        if {$inst eq "" && ![dict exists $done [$early getName]]} {
            dict set done [$early getName] 1
            set inst [trim_swap [trim_balance_cells $early] $trim_slower $trim_swapped]
        }
        if {$inst eq ""} continue
        dict set trim_swapped [$inst getName] 1
        incr moved
    }
    puts "clock trim: round $round, $moved balance cells swapped"
    if {!$moved} break
}
puts "clock trim: [dict size $trim_swapped] balance cells swapped in all"

# Bring the latest sinks under the insertion limits
# The balance is set on estimated wires, and the first route made some balanced branches late:
# in run signoff5 the routed clk_core sinks reached 355.2 ps (limit 350 ps), every one of them
# behind a balance cell, while no sink without one passed 344 ps. Here each register over its
# target loses the balance cell nearest to it, removed by the resizer so that the estimate
# follows, and the timer measures again. The joined nets lose their wires and are routed again. TRIM_CORE_PS and
# TRIM_DIVIDED_PS replace the targets, which leave 6 and 8 ps of the limits to the second route.
set trim_insertion_targets [dict create \
    clk_core [expr {[info exists ::env(TRIM_CORE_PS)] ? $::env(TRIM_CORE_PS) : 344.0}] \
    clk_div2 [expr {[info exists ::env(TRIM_DIVIDED_PS)] ? $::env(TRIM_DIVIDED_PS) : 412.0}] \
    clk_div4 [expr {[info exists ::env(TRIM_DIVIDED_PS)] ? $::env(TRIM_DIVIDED_PS) : 412.0}]]
set trim_joined_nets {}

proc trim_insertion_limits {} {
    global trim_insertion_targets trim_joined_nets
    for {set round 0} {$round < 4} {incr round} {
        sta::worst_slack_cmd max
        set cells [dict create]
        set over 0
        set worst 0.0
        foreach pin [all_registers -clock_pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[string match ICG* [[$inst getMaster] getName]]} continue
            set paths [[lindex [$pin vertices] 0] path_iterator rise max]
            set late 0
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
                if {![dict exists $trim_insertion_targets $clock]} continue
                set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
                set excess [expr {$time - [dict get $trim_insertion_targets $clock]}]
                if {$excess > 0} { set late 1; set worst [expr {max($worst, $excess)}] }
            }
            $paths finish
            if {!$late} continue
            incr over
            set balance [trim_balance_cells $inst]
            if {[llength $balance]} { dict set cells [[lindex $balance 0] getName] [lindex $balance 0] }
        }
        puts [format "clock trim: insertion round %d, %d registers over their target, at most %.1f ps, %d balance cells to remove" \
            $round $over $worst [dict size $cells]]
        if {![dict size $cells]} break
        # Drop the routed wires of both nets
        set names {}
        dict for {name inst} $cells {
            foreach pin {A Y} {
                set net [[$inst findITerm $pin] getNet]
                if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            }
            lappend trim_joined_nets [[[$inst findITerm A] getNet] getName]
            lappend names $name
        }
        remove_buffers {*}$names
    }
}
# Bring the latest sinks of one clock within a skew target of its earliest
# The branch balance pads every branch to the latest one as estimated at the tree. In run
# signoff6 the clk_fh branch with the long second-level wire routed faster than its estimate, so
# its sinks came 58 ps earlier than at the tree while the padded branches stayed near 300 ps:
# 74.0 ps of skew at SS on the routed wires (27.2 ps at the tree, limit 80). Here every register
# of the clock that arrives more than the target after the earliest one loses the balance cell
# nearest to it, as in trim_insertion_limits, and the timer measures again. A register with no
# balance cell on its path is left as it is, and the rounds stop when none is left to remove.
proc trim_skew {clock target} {
    global trim_joined_nets
    for {set round 0} {$round < 4} {incr round} {
        # Latest arrival of the clock at each of its registers, by database instance
        sta::worst_slack_cmd max
        set times [dict create]
        foreach pin [all_registers -clock_pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[string match ICG* [[$inst getMaster] getName]]} continue
            set paths [[lindex [$pin vertices] 0] path_iterator rise max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> found]} continue
                if {$found ne $clock} continue
                set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
                if {![dict exists $times $inst] || $time > [dict get $times $inst]} { dict set times $inst $time }
            }
            $paths finish
        }
        if {![dict size $times]} {
            puts "clock trim: $clock has no register"
            return
        }
        set earliest [tcl::mathfunc::min {*}[dict values $times]]
        set latest [tcl::mathfunc::max {*}[dict values $times]]
        set cells [dict create]
        set over 0
        set bare 0
        dict for {inst time} $times {
            if {$time <= $earliest + $target} continue
            incr over
            set balance [trim_balance_cells $inst]
            if {![llength $balance]} {
                incr bare
                continue
            }
            dict set cells [[lindex $balance 0] getName] [lindex $balance 0]
        }
        puts [format "clock trim: %s skew round %d, sinks %.1f to %.1f ps, %d over %.1f ps after the earliest (%d without a balance cell), %d balance cells to remove" \
            $clock $round $earliest $latest $over $target $bare [dict size $cells]]
        if {![dict size $cells]} break
        set names {}
        dict for {name inst} $cells {
            foreach pin {A Y} {
                set net [[$inst findITerm $pin] getNet]
                if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            }
            lappend trim_joined_nets [[[$inst findITerm A] getNet] getName]
            lappend names $name
        }
        remove_buffers {*}$names
    }
}
