# crg detailed route

source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1
load_stage 9_1_hold
set drc_report $::env(RUN_DIR)/reports/10_route_drc.rpt

# Route up to M7 on the global guides
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $drc_report -output_maze $::env(RUN_DIR)/reports/10_maze.log \
    -droute_end_iter 64 -verbose 1

# Repair antennas
# The platform's technology LEF states no antenna rules, so this is expected to find nothing.
if {[check_antennas -report_file $::env(RUN_DIR)/reports/10_antennas.rpt]} {
    repair_antennas -jumper_only
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    check_antennas -report_file $::env(RUN_DIR)/reports/10_antennas.rpt
}
if {![design_is_routed]} { error "detail route: some nets are not routed" }

# Count the router's markers
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type*" $line]} { incr markers }
    }
    close $channel
}
puts "detail route: $markers markers in $drc_report"

write_db $::env(RUN_DIR)/10_detail_route.odb

# Time the routed design on extracted wires
# The timer sees extracted parasitics only once they are read back from the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RUN_DIR)/10_detail_route.spef
read_spef $::env(RUN_DIR)/10_detail_route.spef
record_stage 10_detail_route 0 $markers
