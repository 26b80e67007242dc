# crg ECO: routing check of the changed nets

# The detailed router's own check runs over the area of the changed nets, on the routed ECO
# database (DRC_STEP eco) and on the database of release 1.3 (DRC_STEP start). The step compare
# keeps each marker of the ECO that names a changed net and is not in the start database, and
# writes it as a keep-out for the next round of eco/1.4/route.py, with the changed nets that it
# names, which that round routes again. It fails while any is left.

set eco_dir $::env(ECO_DIR)
set step $::env(DRC_STEP)

proc fail {message} {
    puts "eco drc: FAIL $message"
    exit 1
}

# Read the markers of a report as type, layer, box and nets
proc markers {file} {
    set result {}
    set channel [open $file]
    set kind ""
    set nets {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> kind]} {
            set nets {}
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            set nets [lmap source $sources { if {[string match net:* $source]} { string range $source 4 end } else continue }]
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
            lappend result [list [string trim $kind] $layer [list $x1 $y1 $x2 $y2] $nets]
        }
    }
    close $channel
    return $result
}

# Take the box of a net's wire shapes
proc wire_box {net} {
    set box ""
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set edges [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$box eq ""} {
                set box $edges
            } else {
                set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                    [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
            }
        }
    }
    return $box
}

# Read the changed nets
# A net cut back to the pins that it keeps may have no wire left, if it keeps one pin.
set changed {}
set trims {}
set channel [open $eco_dir/changed_nets.txt]
while {[gets $channel line] >= 0} {
    if {[llength $line] > 0} { lappend changed [lindex $line 0] }
    if {[lindex $line 1] eq "trim"} { lappend trims [lindex $line 0] }
}
close $channel

switch $step {
    eco - start {
        read_db [expr {$step eq "eco" ? "$eco_dir/2_routed.odb" : "$::env(RUN_DIR)/final.odb"}]
        set block [ord::get_db_block]

        # Take the box of the changed nets' wires, 2 um wider, from the ECO database
        if {$step eq "eco"} {
            set box ""
            foreach name $changed {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getWire] eq "NULL" && $name in $trims && [llength [$net getITerms]] <= 1} continue
                if {$net eq "NULL" || [$net getWire] eq "NULL"} { fail "$name has no wire" }
                set edges [wire_box $net]
                if {$edges eq ""} continue
                if {$box eq ""} {
                    set box $edges
                } else {
                    set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                        [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
                }
            }
            if {$box eq ""} { fail "the changed nets have no wires" }
            set margin [expr {2 * [$block getDbUnitsPerMicron]}]
            set box [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
                [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
            set channel [open $eco_dir/drc_box.txt w]
            puts $channel $box
            close $channel
        } else {
            set channel [open $eco_dir/drc_box.txt]
            set box [gets $channel]
            close $channel
        }
        puts "eco drc: $step database, box $box"
        drt::check_drc -box $box -output_file $eco_dir/drc_$step.rpt -marker_name eco
        puts "eco drc: [[$block findMarkerCategory eco] getMarkerCount] markers"
    }
    compare {
        set start [markers $eco_dir/drc_start.rpt]
        set found 0
        set unsettled {}
        # A marker that comes back where the last round's keep-out stands shows that the router
        # cannot see that rule there, so its keep-out is grown by two M2 spacings (36 nm).
        # keepouts_last.txt holds the keep-outs that the last round wrote.
        set earlier {}
        if {[file exists $eco_dir/keepouts_last.txt]} {
            set channel [open $eco_dir/keepouts_last.txt]
            while {[gets $channel line] >= 0} { lappend earlier $line }
            close $channel
        }
        set written {}
        set channel [open $eco_dir/keepouts.txt a]
        foreach marker [markers $eco_dir/drc_eco.rpt] {
            lassign $marker kind layer box nets
            set ours 0
            foreach net $nets {
                if {$net in $changed} { set ours 1 }
            }
            if {!$ours || $marker in $start} continue
            incr found
            foreach net $nets {
                if {$net in $changed && $net ni $unsettled} { lappend unsettled $net }
            }
            puts "eco drc: $kind on $layer at $box between [join $nets { and }]"
            set keepout [concat $layer [lmap value $box { expr {round($value * 1000)} }]]
            if {$keepout in $earlier} {
                lassign $keepout layer x1 y1 x2 y2
                set keepout [list $layer [expr {$x1 - 36}] [expr {$y1 - 36}] [expr {$x2 + 36}] [expr {$y2 + 36}]]
                puts "eco drc: the marker comes back at a keep-out, which is grown to $keepout"
            }
            puts $channel $keepout
            lappend written [concat $layer [lmap value $box { expr {round($value * 1000)} }]]
        }
        close $channel
        set channel [open $eco_dir/keepouts_last.txt w]
        foreach keepout $written { puts $channel $keepout }
        close $channel
        # The changed nets named in a marker are routed again in the next round; the others keep
        # their wires (eco/1.4/route.py).
        set channel [open $eco_dir/unsettled.txt w]
        foreach net $unsettled { puts $channel $net }
        close $channel
        if {$found > 0} { fail "$found markers on the changed nets, written as keep-outs; [llength $unsettled] nets to route again" }
        puts "eco drc: PASS no marker on the changed nets beyond those of the start database"
    }
    default {
        fail "unknown step $step"
    }
}
