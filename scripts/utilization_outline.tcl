# crg starting utilization and outline

set target_utilization 53
set target_aspect 1.6

proc fail {message} {
    puts "outline: FAIL $message"
    exit 1
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Find the floorplan and scan databases
if {![info exists ::env(RUN_DIR)]} { fail "no run folder given (RUN_DIR)" }
set floorplan_database [file join $::env(RUN_DIR) 2_floorplan.odb]
set scan_database [file join $::env(RUN_DIR) 3_scan.odb]
foreach database [list $floorplan_database $scan_database] {
    if {![file exists $database]} { fail "$database is missing" }
}

# Read the outline of the floorplan
read_db $floorplan_database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set rows [$block getRows]
if {[llength $rows] == 0} { fail "$floorplan_database has no rows" }
set site [[lindex $rows 0] getSite]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0} { fail "$floorplan_database has no core area" }
puts [format "outline: %s die %.3f x %.3f um, core %.3f x %.3f um, rows %.3f um, sites %.3f um" \
    [file tail $floorplan_database] $die_width $die_height [microns [$core dx]] [microns [$core dy]] \
    $row_height $site_width]

# Sum the cell and SRAM area after scan replacement
# The scan flops are larger than the flops that synthesis gave, and taps come only in the next
# stage, so this is the netlist that the outline was sized for.
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $scan_database
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set spares 0
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} { incr spares }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
odb::dbDatabase_destroy $scan_db
if {$cells == 0 || $macros == 0} { fail "$scan_database has $cells cells and $macros SRAMs" }
puts [format "outline: %s %d cells %.1f um2, %d SRAMs %.1f um2" \
    [file tail $scan_database] $cells $cell_area $macros $macro_area]
puts "outline: $spares spare cells among them, since the spares come after global placement"

# Judge the utilization
# The figure is judged as the whole percent that it rounds to.
set failures 0
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "outline: starting utilization %.2f%%, target %d%%" $utilization $target_utilization]
if {round($utilization) != $target_utilization} {
    puts [format "outline: FAIL starting utilization %.2f%% does not round to %d%%" $utilization $target_utilization]
    incr failures
}

# Judge the aspect and orientation
# The floorplan rounds the core width to a site and the height to a row, so the height may
# differ from 1.6 times the width by up to one row.
set aspect [expr {$die_height / $die_width}]
set height_error [expr {$die_height - $target_aspect * $die_width}]
puts [format "outline: height %.4f times the width, %+.3f um from %.1f:1, tolerance %.3f um" \
    $aspect $height_error $target_aspect $row_height]
if {abs($height_error) > $row_height} {
    puts [format "outline: FAIL the die is %.4f:1, not %.1f:1" $aspect $target_aspect]
    incr failures
}
if {$die_height <= $die_width} {
    puts "outline: FAIL the die is not taller than wide, so its long sides are not west and east"
    incr failures
}

if {$failures} {
    puts "outline: $failures failures"
    exit 1
}
puts "outline: PASS"
