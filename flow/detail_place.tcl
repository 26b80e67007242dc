# crg detailed placement

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/report.tcl
load_stage 6_1_stitch
estimate_parasitics -placement

# Repair slew, capacitance and fanout
# scan_en reaches every flop and is buffered here like any other high-fanout net.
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
