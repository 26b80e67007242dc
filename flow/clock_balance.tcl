# crg clock tree balance: delay each branch by what its latest sink lacks against a target
#
# Every sink of a clock, and of the three family clocks together, is to reach the clock pin at
# the arrival of the latest one. Walking each tree from its port, a branch is delayed at its
# input by the target less the latest arrival below it, less what was already added above.
# A branch whose latest sink is early is then delayed once, high in the tree, instead of once
# for every group below it. Registers are not delayed one by one; an SRAM clock pin is.

# The balance cell is a BUFx2 LVT: at a load of one clock input it delays about as much as the
# BUFx12 SLVT used before (about 20 ps at SS) for an eighth of its internal energy a transition.
# The 3,185 BUFx12 SLVT balance cells of run htree4s took 11.5 of the 19.6 mW of clock tree power
# at full load at TT. BALANCE_CELL and BALANCE_STEP replace the cell and its delay in ps.
set balance_cell [expr {[info exists ::env(BALANCE_CELL)] ? $::env(BALANCE_CELL) : "BUFx2_ASAP7_75t_L"}]
set balance_step [expr {[info exists ::env(BALANCE_STEP)] ? $::env(BALANCE_STEP) : 20.0}]
set balance_least [expr {0.6 * $balance_step}]

# Passes that do not overshoot the target
# A balance cell delays 20 to 30 ps at SS, the more where it drives a tree buffer or follows
# another balance cell. Rounded to a 20 ps step, the first pass of run signoff4 took the family
# from 288.1 to 387.1 ps up to 411.9 ps, 24.8 ps over its target, and its routed latest sink
# was 405.5 ps. In the "floor" passes a branch gets as many cells as its lack holds whole at
# BALANCE_MAX (30 ps), and the timer measures again before the next pass. The last pass, "fill",
# gives one more cell where the lack is at least BALANCE_FILL (22 ps). The latest sink then
# keeps its own arrival.
set balance_max [expr {[info exists ::env(BALANCE_MAX)] ? $::env(BALANCE_MAX) : 30.0}]
set balance_fill [expr {[info exists ::env(BALANCE_FILL)] ? $::env(BALANCE_FILL) : 22.0}]
set balance_mode round

# BALANCE_FLOOR_CELL gives the floor passes a cell of their own, and the fill pass and any
# SRAM clock pin keep the balance cell. A hold buffer HB1xp67 LVT ahead of a unit gate copy
# (2.2 fF) delays about 34 ps at SS for less than half the internal energy of a BUFx2 LVT and
# 0.31 fF of input against 0.52 (Liberty tables of the slow corner).
set balance_floor_cell [expr {[info exists ::env(BALANCE_FLOOR_CELL)] ? $::env(BALANCE_FLOOR_CELL) : $balance_cell}]

# Arrival of the rising edge at every register and SRAM clock pin, for the given clocks
proc clock_pin_arrivals {clocks} {
    sta::worst_slack_cmd max
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        set key [$inst getName]/[lindex [split [get_full_name $pin] /] end]
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
            if {$clock ni $clocks} continue
            set time [expr {1e12 * [$path arrival]}]
            if {![dict exists $arrivals $key] || $time > [dict get $arrivals $key]} { dict set arrivals $key $time }
        }
        $paths finish
    }
    return $arrivals
}

proc clock_output {inst} {
    foreach name {Y GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# Latest arrival below each tree cell, kept in ::branch_latest by instance name
proc branch_latest {net arrivals} {
    set latest -1e30
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set key [$inst getName]/[[$iterm getMTerm] getName]
        if {[dict exists $arrivals $key]} {
            set latest [expr {max($latest, [dict get $arrivals $key])}]
            continue
        }
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match ICG* $master]} continue
        set output [clock_output $inst]
        if {$output eq "NULL"} continue
        set below [branch_latest $output $arrivals]
        dict set ::branch_latest [$inst getName] $below
        set latest [expr {max($latest, $below)}]
    }
    return $latest
}

# Put count balance cells ahead of one input pin
proc delay_pin {iterm count} {
    global balance_cell balance_floor_cell balance_mode
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set cell [expr {$balance_mode eq "floor" && ![[$inst getMaster] isBlock] ? $balance_floor_cell : $balance_cell}]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $cell -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_balance -net_name clock_balance_net
    }
}

# Cells for a lack of delay in the mode of the pass
proc balance_count {lack} {
    global balance_step balance_least balance_max balance_fill balance_mode
    switch $balance_mode {
        floor { return [expr {$lack > 0 ? int($lack / $balance_max) : 0}] }
        fill { return [expr {$lack >= $balance_fill ? 1 : 0}] }
        default { return [expr {$lack >= $balance_least ? int(($lack + $balance_step / 3.0) / $balance_step) : 0}] }
    }
}

proc push_delays {net target added arrivals} {
    global balance_step balance_least balance_max balance_mode
    set step [expr {$balance_mode eq "round" ? $balance_step : $balance_max}]
    set inserted 0
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    foreach iterm $loads {
        set inst [$iterm getInst]
        set key [$inst getName]/[[$iterm getMTerm] getName]
        if {[dict exists $arrivals $key]} {
            # Only an SRAM is delayed at its own pin
            if {![[$inst getMaster] isBlock]} continue
            set lack [expr {$target - [dict get $arrivals $key] - $added}]
            set count [balance_count $lack]
            if {!$count} continue
            delay_pin $iterm $count
            incr inserted $count
            continue
        }
        if {![dict exists $::branch_latest [$inst getName]]} continue
        set latest [dict get $::branch_latest [$inst getName]]
        if {$latest < -1e29} continue
        set lack [expr {$target - $latest - $added}]
        set count [balance_count $lack]
        if {$count} {
            delay_pin $iterm $count
            incr inserted $count
        }
        incr inserted [push_delays [clock_output $inst] $target [expr {$added + $count * $step}] $arrivals]
    }
    return $inserted
}

# Balance the trees of some ports to the latest sink of the given clocks
# A second pass gives the first pass's target, so that it only fills what the first one left.
proc balance_clock_trees {ports clocks {target {}} {mode round}} {
    set ::balance_mode $mode
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set arrivals [clock_pin_arrivals $clocks]
    set ::branch_latest [dict create]
    set latest -1e30
    foreach port $ports {
        set latest [expr {max($latest, [branch_latest [[$block findBTerm $port] getNet] $arrivals])}]
    }
    # BALANCE_OFFSET (ps) sets the target that far below the latest sink, so that the few
    # latest branches are left as they are and the many a little earlier need no cell.
    if {$target eq ""} {
        set target [expr {$latest - ([info exists ::env(BALANCE_OFFSET)] ? $::env(BALANCE_OFFSET) : 0.0)}]
    }
    set times [dict values $arrivals]
    puts [format "clock balance: %s, %d sinks from %.1f to %.1f ps, target %.1f ps" $clocks \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target]
    set inserted 0
    foreach port $ports {
        incr inserted [push_delays [[$block findBTerm $port] getNet] $target 0.0 $arrivals]
    }
    puts "clock balance: $clocks, $mode pass, $inserted cells added"
    set ::balance_inserted $inserted
    return $target
}
