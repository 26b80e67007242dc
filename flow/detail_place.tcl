# crg detailed placement

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/report.tcl
load_stage 6_1_stitch
# Keep the repairs off the cells that the flow does not use
# Without it, the fanout repair buffered nets with HB2xp67 delay cells (475 ps of slew at SS).
set_dont_use $::env(DONT_USE)

# Give every constant pin its own tie cell
# Synthesis leaves one tie cell of each kind. Its TIEHI net reached 403 pins, the reset
# synchronizers' D and SETN among them, with a slew of 6.5 ns.
set flavour [string map {LVT L RVT R SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]
foreach {cell port} [list TIEHIx1_ASAP7_75t_$flavour H TIELOx1_ASAP7_75t_$flavour L] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# Repair slew, capacitance and fanout
# scan_en reaches every flop and is buffered here like any other high-fanout net.
estimate_parasitics -placement
repair_design

# Cut the high-fanout signal nets into local groups, and repair the nets above the groups
source $::env(PROJECT_DIR)/flow/groups.tcl
source $::env(PROJECT_DIR)/flow/fanout_split.tcl
split_fanout_nets
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair setup on the placed netlist
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Connect the supplies of new buffers
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RUN_DIR)/7_detail_place.odb
report_stage 7_detail_place
