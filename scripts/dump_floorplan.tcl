# Floorplan dump for pictures

read_db $::env(ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set out [open $::env(OUT) w]
puts "dump_floorplan: reading $::env(ODB)"

proc microns {box} {
    global units
    return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

proc centre {box} {
    global units
    return [format "%.3f %.3f" [expr {0.5 * ([$box xMin] + [$box xMax]) / $units}] \
        [expr {0.5 * ([$box yMin] + [$box yMax]) / $units}]]
}

proc clock_cell {inst} {
    return [regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]
}

# Write the die, the core and every instance box
puts $out "database $::env(ODB)"
puts $out "die [microns [$block getDieArea]]"
puts $out "core [microns [$block getCoreArea]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $out "cell [$master getType] [$master getName] [$inst getName] [microns [$inst getBBox]]"
}
puts "dump_floorplan: [llength [$block getInsts]] instances"

# Write the pins with their direction
set pins 0
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        puts $out "pin [$term getName] [$term getIoType] [microns [$pin getBBox]]"
        incr pins
    }
}
puts "dump_floorplan: $pins pins"

# Walk each clock from its root through buffers, inverters and gates
# A clock line gives the clock, the cell, the cell or port that drives it, its centre and the
# count of registers and macros it drives directly. A divided clock stops the walk of its
# source, because it has a tree of its own.
set roots {clk_core clk_div2 clk_div4 clk_fh hclk}
set clock_cells 0

proc walk {clock net parent} {
    global out roots clock_cells
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isOutputSignal] || ![clock_cell $inst]} continue
        foreach output [$inst getITerms] {
            set next [$output getNet]
            if {![$output isOutputSignal] || $next eq "NULL"} continue
            set sinks 0
            foreach sink [$next getITerms] {
                if {![$sink isOutputSignal] && ![clock_cell [$sink getInst]]} { incr sinks }
            }
            puts $out "clock $clock [$inst getName] $parent [centre [$inst getBBox]] $sinks"
            incr clock_cells
            if {[$next getName] ni $roots} {
                walk $clock $next [$inst getName]
            }
        }
    }
}

foreach clock $roots {
    set net [$block findNet $clock]
    if {$net eq "NULL"} {
        puts "dump_floorplan: FAIL clock net $clock is missing"
        exit 1
    }

    # Start at the port, or at the gate that drives a divided clock
    set parent ""
    foreach term [$net getBTerms] {
        set parent port:$clock
        puts $out "clock $clock $parent - [centre [$term getBBox]] 0"
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set parent [[$term getInst] getName]
        puts $out "clock $clock $parent - [centre [[$term getInst] getBBox]] 0"
    }
    if {$parent eq ""} {
        puts "dump_floorplan: FAIL clock net $clock has no driver"
        exit 1
    }
    walk $clock $net $parent
}
puts "dump_floorplan: $clock_cells clock tree cells"

close $out
puts "dump_floorplan: written to $::env(OUT)"
