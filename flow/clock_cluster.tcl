# crg clock cluster

set block [ord::get_db_block]
set db [ord::get_db]

# Find the cluster gates
set cluster_gates {}
foreach unit {core div2 div4} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match *u_clock_reset*u_gate_${unit}* [$inst getName]] &&
            [string match ICG* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "clock cluster: [llength $found] gates match u_gate_$unit" }
    lappend cluster_gates [lindex $found 0]
}

# Take the gates in the first threshold at four times the drive
# The three gates and the tree below them must fit the clk_core insertion limit, so they use
# the flavour of the clock buffers. An ICGx1 took 82 ps and gave a 124 ps slew into the
# clk_div4 tree at SS. All three keep one master, so their delays stay equal.
set flavour [string map {LVT L RVT R SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]
set gate_master [$db findMaster [expr {[info exists ::env(CLUSTER_GATE)] ? $::env(CLUSTER_GATE) : "ICGx4_ASAP7_75t_$flavour"}]]
foreach inst $cluster_gates { $inst swapMaster $gate_master }

# Find the channel between the quadruplet columns
set quad_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend quad_boxes [$inst getBBox] }
}
set west_edge [tcl::mathfunc::min {*}[lmap box $quad_boxes {$box xMax}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $quad_boxes {$box xMin}]]
if {$east_edge <= $west_edge} { error "clock cluster: the quadruplet columns leave no channel" }

# Stack the gates in three rows at the middle of the channel and the core
# The rows are cut around the SRAMs by now, so only the pieces that span the channel count.
set core [$block getCoreArea]
set middle_x [expr {($west_edge + $east_edge) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set site [ord::microns_to_dbu 0.054]
set gate_width [$gate_master getWidth]
set x [expr {$site * round(($middle_x - $gate_width / 2.0) / $site)}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x + $gate_width <= [$box xMax]} { lappend rows [list [$box yMin] $row] }
}
set rows [lsort -integer -index 0 $rows]
set middle_row 0
foreach entry $rows {
    if {[lindex $entry 0] <= $middle_y} { incr middle_row }
}
set first_row [expr {$middle_row - 2}]
foreach inst $cluster_gates entry [lrange $rows $first_row [expr {$first_row + 2}]] {
    lassign $entry y row
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "clock cluster: %-40s %s at %.3f %.3f %s" [$inst getName] [$gate_master getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$row getOrient]]
}
