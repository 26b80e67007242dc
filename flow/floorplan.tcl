# crg floorplan

source $::env(PROJECT_DIR)/flow/load.tcl
load_stage 1_synth
set block [ord::get_db_block]

# Set the outline targets
# cell_area is the standard-cell area after scan insertion of the frozen two-carrier netlist, as
# this script reports it. The outline derived from it is fixed from RTL freeze on.
set cell_area 12642.0
set utilization 0.53
set aspect 1.6
set margin 2.16
set site_width 0.054
set row_height 0.27

# Sum the SRAM area
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}

# Estimate the cell area after scan from this netlist
set scan_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regsub {^DFFHQN} [$master getName] SDFH scan_name]} {
        set master [[ord::get_db] findMaster $scan_name]
        incr flop_count
    }
    set scan_area [expr {$scan_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Derive the outline from the area
# The die is 1.6 times as tall as wide, and the core is the die less the margin on every side.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {(-($aspect - 1) * 2 * $margin + sqrt(pow(($aspect - 1) * 2 * $margin, 2) + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set core_width [expr {$site_width * round($core_width / $site_width)}]
set die_width [expr {$core_width + 2 * $margin}]
set core_height [expr {$row_height * round(($aspect * $die_width - 2 * $margin) / $row_height)}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: macros %.0f um2, planned cells %.0f um2, this netlist after scan %.0f um2 (%d flops)" \
    $macro_area $cell_area $scan_area $flop_count]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization of this netlist %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($scan_area + $macro_area) / ($core_width * $core_height)}]]

# Make rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place SRAMs and pins
source $::env(PROJECT_DIR)/flow/macros.tcl
source $::env(PROJECT_DIR)/flow/pins.tcl

write_db $::env(RUN_DIR)/2_floorplan.odb
