# crg repair on the routed block

source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1
set corner $::env(CORNER)
load_stage [expr {$corner eq "SS" ? "10_detail_route" : "10_1_eco_design"}] $corner
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Time the routed wires at this corner
# A placement estimate is loaded under the extracted values, so that the repair estimates every
# net that it changes. With extracted values alone a changed net kept its old load, and a hold
# buffer on a flop's scan branch sped up the flop's other paths unseen (9.9 ps of hold on an SRAM
# data pin after routing). A global-route estimate stopped the repair on a net whose route missed
# a pin (RSZ-0074). Nets that the slow session rebuffered have no wires yet and keep the estimate.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(RUN_DIR)/10_eco_$corner.spef
write_spef $spef

# Trim the clock tree on the extracted wires
# The trim swaps cells before the placement estimate is loaded, because the repair stopped on
# an inconsistent parasitics state (EST-0104) after swaps made on top of it. A swap changes no
# wire, so the extracted values stay valid.
if {$corner eq "SS"} {
    read_spef $spef
    source $::env(PROJECT_DIR)/flow/clock_trim.tcl
}
estimate_parasitics -placement
read_spef $spef
if {$corner eq "SS"} {
    trim_insertion_limits
    # TRIM_FH_PS replaces the clk_fh skew target, which leaves 8 ps of the 60 ps aim to the
    # second route.
    trim_skew clk_fh [expr {[info exists ::env(TRIM_FH_PS)] ? $::env(TRIM_FH_PS) : 52.0}]
}
global_route -start_incremental

# Reconnect one pin of each net that the insertion trim joined
# The incremental route then routes them, since they lost their wires before it started. Removed
# after it had started, the cells stopped it on the joined nets' old routes (GRT-0703).
if {$corner eq "SS"} {
    foreach name $trim_joined_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set iterm [lindex [$net getITerms] end]
        $iterm disconnect
        $iterm connect $net
    }
}

# Note where every cell stands
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

if {$corner eq "SS"} {
    # Repair slew, load and setup at the slow corner
    # The flow repaired them on global-route estimates, and the extracted loads are larger. The
    # margin leaves room for the new routes. The case analysis on scan_en and test_mode is lifted
    # for the slew repair, because their nets switch in shift: in run signoff3 the copied unit
    # gates' SE pins on the test_mode tree saw 582 ps on the routed wires (limit 320 ps), which
    # this session did not see while the case analysis held them. The repair does not judge
    # every net on its extracted wires: on the first route of run signoff5 it left an 80-load
    # net at 295.6 ps (above the 288 ps of the margin), so flow/fanout_split.tcl keeps such nets
    # short before routing.
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_en test_mode}]

    # The margin leaves room for the hold buffers of the fast session, which does not time the
    # slow corner, and for the second route. Those took 12.8 ps from this session's 11.1 ps in
    # run signoff3e (-1.7 ps at SS on one endpoint). With 20 ps the candidate run signoff9 ended
    # at +21.8 ps, under the +25 ps aim of release 1.2.
    repair_timing -setup -setup_margin 30

    # Repair hold at the slow corner too
    # Input paths from the scan ports meet a later capture clock at SS than at FF: run signoff5
    # missed hold by 0.9 ps at SS on scan_in[30], while the fast session saw it met. The second
    # route took 0.9 ps from the 5 ps margin of run signoff6, so the margin is 10 ps for a 5 ps aim.
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 10
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Repair hold at the fast corner in both modes
    # Lifting the case analysis on scan_en times the scan paths of the shift mode as well. The
    # margin covers the change of the wires when the block is routed again (signoff3: 8 ps here
    # left 1.7 ps at sign-off, signoff6 2.9 ps, on fronthaul input ports). The aim is 5 ps at
    # sign-off, so the margin is 12 ps. The repair before routing leaves 10 ps, so the endpoints
    # between 10 and 12 ps are repaired here too, with those that routing moved.
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 12
    set_case_analysis 0 [get_ports scan_en]
}

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $before [$inst getName]]} continue
    if {[lindex [dict get $before [$inst getName]] 1] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Count the changed cells and nets
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    if {[dict exists $before $name]} { incr changed } else { incr added }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
if {$corner eq "SS"} {
    foreach name $trim_joined_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} { dict set touched $name $net }
    }
}
puts "eco: $corner session added $added cells and changed $changed, [dict size $touched] nets touched"

# Route the changed nets globally
global_connect
global_route -end_incremental -congestion_report_file $::env(RUN_DIR)/reports/10_eco_${corner}_congestion.rpt

if {$corner eq "SS"} {
    # Drop the wires of the touched nets
    # The fast session then times them without wires, and routes the block again.
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    write_db $::env(RUN_DIR)/10_1_eco_design.odb
    record_stage 10_1_eco_design
} else {
    # Drop every signal wire and route the block again on its guides
    # The detailed router of this release does not route a patch on a routed block. Given the
    # touched nets alone without wires (run ecotest, 217 hold buffers on run signoff3), it
    # assigned tracks to every guide again over the old wires, counted 3.4 million markers in
    # its first pass, and stopped on a connectivity check of an untouched net. It therefore
    # starts from the updated guides with no signal wires.
    set dropped 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr dropped
    }
    puts "eco: wires of $dropped nets dropped"

    set drc_report $::env(RUN_DIR)/reports/10_2_eco_drc.rpt
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    if {![design_is_routed]} { error "eco: some nets are not routed" }

    # Count the router's markers
    set markers 0
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        foreach line [split [read $channel] "\n"] {
            if {[string match "violation type*" $line]} { incr markers }
        }
        close $channel
    }
    puts "eco: $markers markers in $drc_report"

    write_db $::env(RUN_DIR)/10_2_eco.odb

    # Time the patched block on extracted wires
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(RUN_DIR)/10_2_eco_FF.spef
    read_spef $::env(RUN_DIR)/10_2_eco_FF.spef
    record_stage 10_2_eco 0 $markers
}
