# crg global route

source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
load_stage [expr {$corner eq "SS" ? "8_1_restitch" : "9_global_route"}] $corner
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer M5

# Keep signals on M1 to M7
# M8 and M9 carry the supply mesh and its pins. Clock nets stay on M4 to M7, which the tree
# was estimated on.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

if {$corner eq "SS"} {
    # Route the tree and the signals
    global_route -congestion_iterations 50 -verbose \
        -congestion_report_file $::env(RUN_DIR)/reports/9_congestion.rpt
    estimate_parasitics -global_routing

    # Repair slew, setup and hold on the routed estimate
    # Hold is repaired with scan_en free, so that the scan paths of the shift mode are repaired too.
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 10 -repair_tns 100
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 10
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(RUN_DIR)/reports/9_congestion_repair.rpt
    check_placement -verbose

    global_connect
    estimate_parasitics -global_routing
    write_db $::env(RUN_DIR)/9_global_route.odb
    record_stage 9_global_route 0
} else {
    # Repair hold at the fast corner
    # This session loads the fast corner alone, so the divided clocks get their own latency
    # up to the cluster gates. With 5 ps here, the routed block of run signoff3 had 3,811
    # endpoints under 8 ps, nearly all scan inputs, and the routed repair added 3,778 buffers.
    # With the chains in tree order (flow/restitch.tcl) 903 endpoints are under 10 ps here, against
    # 10,637 with the stitched order (runs rs1 and signoff6, runs/holdorder.rst).
    estimate_parasitics -global_routing
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 10 -allow_setup_violations
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(RUN_DIR)/reports/9_congestion_hold.rpt
    check_placement -verbose

    global_connect
    estimate_parasitics -global_routing
    write_db $::env(RUN_DIR)/9_1_hold.odb
    record_stage 9_1_hold 0
}
