# ECO dump for pictures

proc fail {message} {
    global out
    puts "eco_dump: FAIL $message"
    if {[info exists out]} {
        close $out
        file delete $::env(OUT)
    }
    exit 1
}

proc microns {box} {
    global units
    return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

# Check the inputs
foreach name {ODB NETS OUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {ODB NETS} {
    if {![file isfile $::env($name)]} { fail "$::env($name) is missing" }
}

# Read the database and the changed nets
puts "eco_dump: reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set changed {}
set lines [open $::env(NETS)]
foreach line [split [read $lines] \n] {
    # Take the net name, the first word of the line
    # A net that keeps its wire is listed with "branch" and the pin of its branch after it.
    set name [lindex [string trim $line] 0]
    if {$name eq "" || $name in $changed} continue
    if {[$block findNet $name] eq "NULL"} { fail "net $name from $::env(NETS) is not in the database" }
    lappend changed $name
}
close $lines
if {[llength $changed] == 0} { fail "$::env(NETS) names no net" }
puts "eco_dump: [llength $changed] changed nets: [join $changed {, }]"

# Take the window from every pin of the changed nets
set margin [expr {5.0 * $units}]
set left Inf
set bottom Inf
set right -Inf
set top -Inf
set pins {}
foreach name $changed {
    set net [$block findNet $name]
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
        lappend pins [$iterm getInst]
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] { lappend boxes [$pin getBBox] }
    }
    foreach box $boxes {
        set left [expr {min($left, [$box xMin])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set right [expr {max($right, [$box xMax])}]
        set top [expr {max($top, [$box yMax])}]
    }
}
set left [expr {$left - $margin}]
set bottom [expr {$bottom - $margin}]
set right [expr {$right + $margin}]
set top [expr {$top + $margin}]

set out [open $::env(OUT) w]
puts $out "database $::env(ODB)"
puts $out [format "window %.3f %.3f %.3f %.3f" [expr {$left / $units}] [expr {$bottom / $units}] \
    [expr {$right / $units}] [expr {$top / $units}]]
puts [format "eco_dump: window %.1f x %.1f um" [expr {($right - $left) / $units}] [expr {($top - $bottom) / $units}]]

# Sort the spare cells into used and unused
# A spare counts as used once its dont_touch flag is cleared and no input is left on its
# group's tie net. The spare flop has no dont_touch flag, so the flag alone is not enough.
set used {}
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set tied 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_*_low [$net getName]]} { set tied 1 }
    }
    if {![$inst isDoNotTouch] && !$tied} {
        lappend used $inst
    } else {
        lappend spares $inst
    }
}
if {[llength $used] == 0} { fail "no spare cell is in use" }
set groups {}
foreach inst $used {
    if {[regexp {^(spare_[0-9]+_[0-9]+_)} [$inst getName] -> group]} { lappend groups $group }
}
set groups [lsort -unique $groups]
foreach group $groups { puts $out "group $group" }
puts "eco_dump: used spares [join [lmap inst $used {$inst getName}] {, }] in group [join $groups {, }]"

# Write the cells by role
set roles {}
foreach inst $used { dict set roles $inst used }
foreach inst $spares {
    foreach group $groups {
        if {[string first $group [$inst getName]] == 0} { dict set roles $inst unused }
    }
}
foreach inst $pins {
    if {![dict exists $roles $inst]} { dict set roles $inst joined }
}
set counts {used 0 unused 0 joined 0 context 0}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} continue
    set master [$inst getMaster]
    if {[dict exists $roles $inst]} {
        set role [dict get $roles $inst]
    } elseif {[$master isFiller]} {
        continue
    } else {
        set role context
    }
    dict incr counts $role
    puts $out "cell $role [$master getType] [$master getName] [$inst getName] [microns $box]"
}
dict for {role count} $counts { puts "eco_dump: $count $role cells" }

# Write the wire shapes of every changed net
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} { fail "net $name has no wire" }
    set segments 0
    set vias 0
    set length 0
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set point [$path_shape cget -point]
                puts $out [format "via %s %s %s %s %.3f %.3f" $name [$via getName] [[$via getBottomLayer] getName] \
                    [[$via getTopLayer] getName] [expr {[$point getX] / $units}] [expr {[$point getY] / $units}]]
                incr vias
            } else {
                puts $out "wire $name [[$shape getTechLayer] getName] [microns $shape]"
                incr segments
                incr length [$shape getLength]
            }
        }
    }
    if {$segments + $vias == 0} { fail "net $name has an empty wire" }

    # Count the patch rectangles
    # The path iterator skips them and the decoder gives their offsets only through int
    # references, which Tcl cannot pass, so they are counted and left out of the picture.
    set patches 0
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_RECT} { incr patches }
    }
    puts $out [format "net %s %d %.3f %d" $name [llength [$net getITerms]] [expr {$length / $units}] $patches]
    puts [format "eco_dump: %s, %d pins, %d segments, %d vias, %d patches, %.2f um of wire" $name \
        [llength [$net getITerms]] $segments $vias $patches [expr {$length / $units}]]
}

close $out
puts "eco_dump: written to $::env(OUT)"
