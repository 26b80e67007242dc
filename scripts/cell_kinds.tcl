# crg standard cells by kind

set database $::env(ODB)
if {![file exists $database]} {
    puts "cell kinds: FAIL $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# Name each kind by the names that the flow gives its cells
# The first pattern that matches decides. Cells of the synthesized netlist keep their own names.
set kinds {
    spares      {spare_*}
    hold        {hold*}
    clock       {clock_* *_copy* clk_* wire*}
    test_trees  {test_tree_*}
    repair      {place* rebuffer* fanout_split* load_slew* split* *_split* input* output*}
    physical    {FILLER* TAP_* PHY_EDGE* DECAP* FILL*}
}
set order {logic spares hold clock test_trees repair physical}
foreach kind $order {
    set count($kind) 0
    set area($kind) 0.0
}

# Sort every standard cell
# wire* buffers are those that repair_clock_nets puts on the clock trunks. A gate copy of the
# synthesized netlist counts as clock, because the tree made it.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    set found logic
    foreach {kind patterns} $kinds {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set found $kind; break }
        }
        if {$found ne "logic"} break
    }
    if {$found eq "logic" && [string match ICG* [$master getName]] && [string match *copy* $name]} { set found clock }
    incr count($found)
    set area($found) [expr {$area($found) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Report the kinds
set total_count 0
set total_area 0.0
puts "cell kinds: $database"
foreach kind $order {
    puts [format "cell kinds: %-10s %7d cells %10.1f um2" $kind $count($kind) $area($kind)]
    if {$kind eq "physical"} continue
    incr total_count $count($kind)
    set total_area [expr {$total_area + $area($kind)}]
}
puts [format "cell kinds: %-10s %7d cells %10.1f um2 (physical cells left out)" total $total_count $total_area]
