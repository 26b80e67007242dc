# crg final database

source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1
set fillers {}
foreach vt $::env(ASAP7_USE_VT) {
    set flavour [string map {LVT L RVT R SLVT SL} $vt]
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

load_stage 10_2_eco
set block [ord::get_db_block]

# Fill every row
# Plain fillers only, because decap cells placed after routing can break spacing to wires.
# Each threshold flavour has its own implant, so each gets its own fillers.
filler_placement $fillers
global_connect
check_placement -verbose

# Check the supplies and the routing
check_power_grid -net VDD
check_power_grid -net VSS
if {![design_is_routed]} { error "final: some nets are not routed" }

# Rename nets that share an instance's name
# insert_buffer numbers buffers and nets from one counter, so a net can take the name of
# another buffer, and Verilog readers refuse a wire and a cell of one name.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "final: $renamed nets renamed"

# Write the database, the DEF and the netlist
write_db $::env(RUN_DIR)/final.odb
write_def $::env(RUN_DIR)/final.def
write_verilog -remove_cells $fillers $::env(RUN_DIR)/final.v

# Time the final layout on extracted wires
# The timer sees extracted parasitics only once they are read back from the SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RUN_DIR)/final.spef
read_spef $::env(RUN_DIR)/final.spef
record_stage final
