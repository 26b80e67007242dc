# crg spare cells

# Choose the cells of a group
# The gates are RVT like most of the design's logic, and the flop and tie take the first
# threshold like the design's flops and ties. Each group is laid out over two rows.
set logic R
set first [string map {LVT L RVT R SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]
set spare_layout [list \
    [list flop SDFHx1_ASAP7_75t_$first nand2_0 NAND2x1_ASAP7_75t_$logic nand2_1 NAND2x1_ASAP7_75t_$logic \
        inv_0 INVx2_ASAP7_75t_$logic inv_1 INVx2_ASAP7_75t_$logic tie TIELOx1_ASAP7_75t_$first] \
    [list nor2_0 NOR2x1_ASAP7_75t_$logic nor2_1 NOR2x1_ASAP7_75t_$logic aoi22 AOI22x1_ASAP7_75t_$logic \
        oai22 OAI22x1_ASAP7_75t_$logic xor2 XOR2x2_ASAP7_75t_$logic buf BUFx2_ASAP7_75t_$logic]]

# Measure the two rows of a group
set db [ord::get_db]
set spare_length 0
set spare_cells 0
set spare_area 0.0
foreach row $spare_layout {
    set length 0
    foreach {role name} $row {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "spares: no cell $name" }
        incr length [$master getWidth]
        incr spare_cells
        set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set spare_length [expr {max($spare_length, $length)}]
}

# Find the places that hold a group
# A place is a stretch of two adjacent row pieces at least as long as a group's row. The rows
# are already cut around the SRAM halos, so no place lies on a macro.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pieces [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set places {}
dict for {y lower} $pieces {
    if {![dict exists $pieces [expr {$y + $row_height}]]} continue
    foreach piece $lower {
        lassign $piece x0 x1 orient
        foreach upper [dict get $pieces [expr {$y + $row_height}]] {
            lassign $upper u0 u1 upper_orient
            set from [expr {max($x0, $u0)}]
            set to [expr {min($x1, $u1)}]
            if {$to - $from >= $spare_length} { lappend places [list $from $to $y $orient $upper_orient] }
        }
    }
}

# Place a group at the place nearest each grid point
# An even number of grid rows keeps the groups off the core's mid-height, where the clock
# cluster stands in the channel between the quadruplet columns.
set spare_columns 5
set spare_rows 10
set core [$block getCoreArea]
set pitch_x [expr {double([$core dx]) / $spare_columns}]
set pitch_y [expr {double([$core dy]) / $spare_rows}]
set groups {}
set protected {}
set moved 0
for {set column 0} {$column < $spare_columns} {incr column} {
    for {set line 0} {$line < $spare_rows} {incr line} {
        set grid_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set grid_y [expr {[$core yMin] + ($line + 0.5) * $pitch_y}]
        set best ""
        set best_distance 0
        foreach place $places {
            lassign $place from to y
            set x [expr {min(max($grid_x - $spare_length / 2, $from), $to - $spare_length)}]
            set distance [expr {abs($x + $spare_length / 2 - $grid_x) + abs($y + $row_height - $grid_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $x {*}$place]
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "spares: no two rows hold a group" }
        lassign $best x from to y orient upper_orient
        set x [expr {$from + $site_width * int(($x - $from) / $site_width)}]
        if {$best_distance > [ord::microns_to_dbu 1.0]} { incr moved }

        # Create the group's cells side by side, inputs on its tie
        set prefix spare_${column}_$line
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        foreach row $spare_layout row_y [list $y [expr {$y + $row_height}]] row_orient [list $orient $upper_orient] {
            set cell_x $x
            foreach {role name} $row {
                set master [$db findMaster $name]
                set inst [odb::dbInst_create $block $master ${prefix}_$role]
                $inst setOrient $row_orient
                $inst setLocation $cell_x $row_y
                $inst setPlacementStatus PLACED
                incr cell_x [$master getWidth]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    if {[$mterm getIoType] eq "INPUT" || $role eq "tie"} { [$inst findITerm [$mterm getName]] connect $tie_net }
                }
                if {$role ne "flop"} { lappend protected $inst }
            }
        }
        lappend protected $tie_net
        lappend groups [list [expr {$x + $spare_length / 2}] [expr {$y + $row_height}]]
    }
}

# Connect the supplies, then keep the repairs off every spare but the flop
# A dont_touch cell gets no supply from global_connect, so the order matters. The tree builder
# stops on a dont_touch flop (ODB-0370), so the flop stays free.
global_connect
foreach object $protected { $object setDoNotTouch 1 }

# Check the reach from every row
# Points every 2 um along every fourth row are measured to the nearest group centre, in
# Manhattan distance because that is the length of the wire that an ECO adds.
set spare_reach 30.0
set step [ord::microns_to_dbu 2.0]
set worst 0
set worst_point {}
set rows [$block getRows]
for {set index 0} {$index < [llength $rows]} {incr index 4} {
    set box [[lindex $rows $index] getBBox]
    set y [expr {[$box yMin] + $row_height / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
        set nearest [tcl::mathfunc::min {*}[lmap group $groups {
            expr {abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y)}
        }]]
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point [list $x $y]
        }
    }
}
puts [format "spares: %d groups of %d cells on a %d x %d grid of %.2f x %.2f um, %d moved over 1 um from their grid points" \
    [llength $groups] $spare_cells $spare_columns $spare_rows \
    [expr {$pitch_x / [$block getDbUnitsPerMicron]}] [expr {$pitch_y / [$block getDbUnitsPerMicron]}] $moved]
puts [format "spares: %d cells, %.1f um2" [expr {[llength $groups] * $spare_cells}] [expr {[llength $groups] * $spare_area}]]
puts [format "spares: row points within %.1f um of a group, the farthest at (%.1f, %.1f) um" \
    [ord::dbu_to_microns $worst] {*}[lmap value $worst_point {ord::dbu_to_microns $value}]]
if {[ord::dbu_to_microns $worst] > $spare_reach} {
    error [format "spares: a row point is %.1f um from the nearest group, over %.1f um" [ord::dbu_to_microns $worst] $spare_reach]
}
