# crg test-enable trees

# Levels of the trees: largest group, largest half-perimeter in um, and buffer
# Both ports are held by case analysis in every mode, so the repairs see their nets only with
# the case analysis lifted, and repair_design then chained 35 buffers across the core. In run
# signoff3e one of its BUFx24 drove 84 SE pins over 36 x 49 um, and the routed net gave them
# 605 ps of slew at SS (limit 320 ps) behind 20 ps at the driver, from the wire alone. Groups of
# at most 16 pins within 30 um keep every routed leaf short.
set test_tree_levels {
    {16   30 BUFx4f_ASAP7_75t_R}
    {10   80 BUFx12f_ASAP7_75t_R}
    {10  200 BUFx16f_ASAP7_75t_R}
    {8  1000 BUFx16f_ASAP7_75t_R}
}

# Build each tree from its loads up
# build_clock_tree takes out the buffers of earlier repairs, then groups the loads level by
# level until one buffer is left below the port. The clock tree builder reads its own levels
# again when flow/cts.tcl sources it later.
source $::env(PROJECT_DIR)/flow/clock_tree_build.tcl
set clock_tree_levels $test_tree_levels
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    build_clock_tree [$net getName] test_tree_$port

    # Put a strong buffer at the pin, so that the port's driver sees a short wire
    set net [[$block findBTerm $port] getNet]
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set loads [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins [get_pins $loads] \
        -location [list [ord::dbu_to_microns [$pin_box xCenter]] [ord::dbu_to_microns [$pin_box yCenter]]] \
        -buffer_name test_tree_${port}_input -net_name test_tree_${port}_input_net
}

# Shorten the long nets of the trees
# A net whose loads stand more than 60 um from its driver gets a repeater 50 um toward each
# quadrant of its far loads, and so on down, so that no routed net of a tree is long. The upper
# levels spanned the core with up to 160 ps of slew on global-route estimates in run setree.
proc shorten_test_net {net_name prefix} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu 60]
    set step [ord::microns_to_dbu 50]
    set work [list $net_name]
    set count 0
    while {[llength $work]} {
        set net [$block findNet [lindex $work end]]
        set work [lrange $work 0 end-1]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
            set origin [list [$box xCenter] [$box yCenter]]
        } else {
            lassign [$driver getAvgXY] found x y
            set origin [list $x $y]
        }
        lassign $origin x0 y0
        set quadrants [dict create]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $x0) + abs($y - $y0) <= $limit} continue
            dict lappend quadrants [list [expr {$x >= $x0}] [expr {$y >= $y0}]] [list $iterm $x $y]
        }
        dict for {quadrant far} $quadrants {
            lassign [group_centre $far] x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            set fraction [expr {$distance > $step ? double($step) / $distance : 1.0}]
            set location [list [ord::dbu_to_microns [expr {round($x0 + ($x - $x0) * $fraction)}]] \
                [ord::dbu_to_microns [expr {round($y0 + ($y - $y0) * $fraction)}]]]
            set pins [lmap entry $far {
                get_pins [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]
            }]
            set name ${prefix}_r$count
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins $pins \
                -location $location -buffer_name $name -net_name ${name}_net
            incr count
            lappend work [[[lindex $far 0 0] getNet] getName]
        }
        if {$count > 400} { error "test tree: $net_name did not shorten" }
    }
    return $count
}

foreach port {scan_en test_mode} {
    set nets {}
    foreach inst [$block getInsts] {
        if {[string match test_tree_${port}_* [$inst getName]]} { lappend nets [[[$inst findITerm Y] getNet] getName] }
    }
    set repeaters 0
    foreach name $nets { incr repeaters [shorten_test_net $name test_tree_${port}_long] }
    puts "test tree: $port nets shortened by $repeaters repeaters"
}

# Count the buffers of each tree
foreach port {scan_en test_mode} {
    set count 0
    foreach inst [$block getInsts] {
        if {[string match test_tree_${port}_* [$inst getName]]} { incr count }
    }
    puts "test tree: $port has $count buffers"
}
