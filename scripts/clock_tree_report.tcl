# crg clock tree figures

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set limits [dict create skew 80 core 350 divided 420 pair 40]
foreach {name variable} {skew SKEW_LIMIT_PS core CORE_INSERTION_PS divided DIVIDED_INSERTION_PS pair PAIR_LIMIT_PS} {
    if {[info exists ::env($variable)]} { dict set limits $name $::env($variable) }
}
set family {clk_core clk_div2 clk_div4}
set failures 0

proc fail {message} {
    global failures
    puts "clock tree: FAIL $message"
    incr failures
}

# Load one corner in the functional mode
set database $::env(RUN_DIR)/$stage.odb
puts "clock tree: $database at $corner"
if {![file exists $database]} {
    puts "clock tree: FAIL $database is missing"
    exit 1
}
source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1
load_stage $stage $corner
set block [ord::get_db_block]

# Take wires from the routing, or estimate them with the tree on M5
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    puts "clock tree: extracting the routed wires"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

    # Read the wires back, because the timer sees extracted parasitics only from a SPEF
    set spef $::env(RUN_DIR)/clock_tree_$corner.spef
    write_spef $spef
    read_spef $spef
} else {
    puts "clock tree: estimating placed wires, clock wires on M5"
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Collect the insertion of every sink
# The insertion is the late arrival of the rising clock edge at the register's clock pin,
# counted from the clock port, so the cluster gates and the unit gates are included.
puts "clock tree: measuring the arrival at each register clock pin"
sta::worst_slack_cmd max
set insertion [dict create]
foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    if {[string match ICG* [get_name [$inst cell]]]} continue
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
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

# Report skew and insertion per clock
set extremes {}
puts [format "%-10s %7s %14s %14s %10s %8s" clock sinks "min ins (ps)" "max ins (ps)" "skew (ps)" result]
foreach clock [concat $family clk_fh hclk] {
    if {![dict exists $insertion $clock]} {
        fail "$clock reaches no register through a propagated tree"
        continue
    }
    set times [dict values [dict get $insertion $clock]]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set skew [expr {$high - $low}]
    set result pass
    if {$skew > [dict get $limits skew]} {
        set result fail
        fail [format "%s skew %.1f ps over %s ps" $clock $skew [dict get $limits skew]]
    }
    set limit [expr {$clock eq "clk_core" ? [dict get $limits core] : ($clock in $family ? [dict get $limits divided] : "")}]
    if {$limit ne "" && $high > $limit} {
        set result fail
        fail [format "%s insertion %.1f ps over %s ps" $clock $high $limit]
    }
    puts [format "%-10s %7d %14.1f %14.1f %10.1f %8s" $clock [llength $times] $low $high $skew $result]
    set sinks [lsort -real -stride 2 -index 1 [dict get $insertion $clock]]
    lappend extremes [format "clock tree: %s earliest %s, latest %s" $clock [lindex $sinks 0] [lindex $sinks end-1]]
}
foreach line $extremes { puts $line }

# Compare launch and capture insertion at every register pair across the family
# Each endpoint with a path between two family clocks is traced back to all its launching
# registers of the other clock.
puts [format "%-20s %9s %9s %12s %8s" "launch to capture" endpoints pairs "worst (ps)" result]
set pair_count 0
set worst_pair {0.0 {} {}}
foreach from $family {
    foreach to $family {
        if {$from eq $to} continue
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1]
        set endpoints 0
        set pairs 0
        set worst 0.0
        foreach end $ends {
            set capture [get_full_name [[get_property $end endpoint] instance]]
            if {![dict exists $insertion $to $capture]} continue
            incr endpoints
            set capture_time [dict get $insertion $to $capture]
            foreach start [get_fanin -to [get_property $end endpoint] -flat -startpoints_only] {
                set launch [get_full_name [$start instance]]
                if {![dict exists $insertion $from $launch]} continue
                incr pairs
                set difference [expr {[dict get $insertion $from $launch] - $capture_time}]
                if {abs($difference) > abs($worst)} { set worst $difference }
                if {abs($difference) > abs([lindex $worst_pair 0])} {
                    set worst_pair [list $difference "$from $launch" "$to $capture"]
                }
            }
        }
        incr pair_count $pairs
        set result [expr {$pairs == 0 ? "none" : (abs($worst) > [dict get $limits pair] ? "fail" : "pass")}]
        puts [format "%-20s %9d %9d %12.1f %8s" "$from to $to" $endpoints $pairs $worst $result]
    }
}
if {$pair_count == 0} {
    fail "no register pair between the family clocks was found"
} else {
    lassign $worst_pair difference launch capture
    puts [format "clock tree: worst pair %.1f ps, launch %s, capture %s" $difference $launch $capture]
    if {abs($difference) > [dict get $limits pair]} {
        fail [format "launch and capture insertion differ by %.1f ps, over %s ps" [expr {abs($difference)}] [dict get $limits pair]]
    }
}

if {$failures} {
    puts "clock tree: $failures misses at $corner"
    exit 1
}
puts "clock tree: every figure within its limit at $corner"
