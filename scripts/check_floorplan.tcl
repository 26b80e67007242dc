# crg floorplan and scan check

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RUN_DIR)/6_1_stitch.odb"}]

# Read the cells and the functional constraints
# The timer gives each scan flop its clock.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
foreach vt $::env(ASAP7_USE_VT) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $database
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "check: FAIL $message"
    incr failures
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

puts "check: $database"

# Check the outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {double([$die dy]) / [$die dx]}]
puts [format "check: die %.3f x %.3f um, height %.3f times the width" [microns [$die dx]] [microns [$die dy]] $aspect]
puts [format "check: core %.3f x %.3f um" $core_width $core_height]
if {abs($aspect - 1.6) > 0.005} { fail "the outline is not 1.6:1 with the long sides west and east" }

# Check the starting utilization
# Count the cells as scan replacement left them, before placement added or removed buffers.
set scan_database [file join [file dirname $database] 3_scan.odb]
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $scan_database
set cell_area 0.0
set macro_area 0.0
set scan_spares 0
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} { incr scan_spares }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
odb::dbDatabase_destroy $scan_db
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check: starting utilization %.1f%% in %s (cells %.0f um2 with %d spare cells, SRAMs %.0f um2, core %.0f um2)" \
    $utilization [file tail $scan_database] $cell_area $scan_spares $macro_area $core_area]
if {abs($utilization - 53.0) > 1.0} { fail [format "starting utilization %.1f%% is not 53%%" $utilization] }

# Check SRAM lanes and orientation
# Every SRAM faces east. The descriptor SRAMs touch the west core edge, the quadruplet SRAMs
# stand in the centre lane and the window SRAMs at the start of the east lane.
set lanes {
    fakeram7_128x64    0.0   0.34
    fakeram_256x64     0.34  0.715
    fakeregfile_128x64 0.715 1.0
}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "MY"} { fail "$name is [$inst getOrient], so its pins do not face east" }
    set found 0
    foreach {pattern from to} $lanes {
        if {[$master getName] ne $pattern} continue
        set found 1
        set left [expr {([$box xMin] - [$core xMin]) / double([$core dx])}]
        set right [expr {([$box xMax] - [$core xMin]) / double([$core dx])}]
        if {$left < $from - 0.001 || $right > $to + 0.001} { fail "$name lies outside its lane" }
    }
    if {!$found} { fail "$name is an unknown macro [$master getName]" }
}
foreach inst [lsearch -all -inline -glob [lmap macro $macros {list [[$macro getMaster] getName] $macro}] fakeram7_128x64*] {
    set box [[lindex $inst 1] getBBox]
    if {[$box xMin] != [$core xMin]} { fail "[[lindex $inst 1] getName] does not touch the west core edge" }
}
puts "check: [llength $macros] SRAMs checked for lane and orientation"

# Check the keep-outs
# No row and no legalized standard cell may enter the 2 um halo around an SRAM. Cells after
# global placement are not on rows yet, so there the rows alone hold the halo.
set halo [ord::microns_to_dbu 2.0]
proc in_halo {box} {
    global macros halo
    foreach macro $macros {
        set keep_out [$macro getBBox]
        if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
            [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
            return [$macro getName]
        }
    }
    return ""
}
set rows_inside 0
foreach row [$block getRows] {
    if {[in_halo [$row getBBox]] ne ""} { incr rows_inside }
}
puts "check: $rows_inside rows inside SRAM halos"
if {$rows_inside} { fail "$rows_inside rows inside SRAM halos" }
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]]
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {([[$inst getBBox] yMin] - [$core yMin]) % $row_height} { set legal 0; break }
}
if {$legal} {
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set macro [in_halo [$inst getBBox]]
        if {$macro eq ""} continue
        if {$intruders < 5} { puts "check: [$inst getName] inside the halo of $macro" }
        incr intruders
    }
    puts "check: $intruders cells inside SRAM halos, the $spares spare cells checked like the others"
    if {$intruders} { fail "$intruders cells inside SRAM halos" }
} else {
    puts "check: cells are not legalized yet, so only the rows hold the halos"
}

# Check pin sides and bus order
set sides {
    left   {desc_* sect_* clk_fh rst_fh_n}
    right  {out_* clk_core}
    bottom {rst_core_n tmr_* hclk hresetn ahb_* irq}
    top    {test_mode scan_en scan_in* scan_out*}
}
set counts {left 0 right 0 bottom 0 top 0}
set buses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { fail "$name has [llength $pins] pins"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$x <= [$die xMin] + $halo ? "left" : $x >= [$die xMax] - $halo ? "right" :
        $y <= [$die yMin] + $halo ? "bottom" : "top"}]
    set wanted ""
    foreach {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name] && $wanted eq ""} { set wanted $edge }
        }
    }
    if {$side ne $wanted} { fail "$name is on the $side edge, not the $wanted edge" }
    if {$layer ni {M4 M5}} { fail "$name is on $layer" }
    dict incr counts $side
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
        dict lappend buses $bus [list $index [expr {$side in {left right} ? $y : $x}]]
    }
}
puts "check: pins west [dict get $counts left], east [dict get $counts right], south [dict get $counts bottom], north [dict get $counts top]"
dict for {bus bits} $buses {
    set positions [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
    if {$positions ne [lsort -integer $positions] && $positions ne [lsort -integer -decreasing $positions]} {
        fail "$bus bits are out of order"
    }
}
puts "check: [dict size $buses] buses checked for bit order"

# Check the routing layers
# Signal wires must stay on M1 to M7. A database before routing has none.
# The decoder's opcodes 0 to 3 start a path on a layer and 6 and 7 are vias, which leave the
# path on the layer that getLayer then gives. Opcode 12 ends the wire.
set high_wires 0
set routed_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    $decoder begin $wire
    for {set opcode [$decoder next]} {$opcode != 12} {set opcode [$decoder next]} {
        if {$opcode in {0 1 2 3 6 7} && [[$decoder getLayer] getRoutingLevel] > 7} { incr high_wires }
    }
}
puts "check: $routed_nets routed signal nets"
puts "check: $high_wires signal wire shapes above M7"
if {$high_wires} { fail "$high_wires signal wire shapes above M7" }

# Check the flops without scan
# Only the two stages of each reset synchronizer may stay without scan, because no scan flop
# of the kit has an asynchronous reset. Spare flops are scan flops that stay off the chains.
set synchronizers {u_reset_core u_reset_h u_reset_h_core u_reset_core_h u_fifo_reset_core u_fifo_reset_fh}
set scan_flops {}
set spare_flops {}
set fixed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        lappend spare_flops $inst
        continue
    }
    if {[$inst findITerm SI] ne "NULL"} {
        lappend scan_flops $inst
        continue
    }
    set listed 0
    foreach synchronizer $synchronizers {
        foreach stage {stage_first stage_second} {
            if {[string match "u_clock_reset.$synchronizer.$stage*" [$inst getName]]} { set listed 1 }
        }
    }
    if {!$listed || ![string match DFFASRHQN* [$master getName]]} {
        fail "[$inst getName] ([$master getName]) has no scan and is not a listed reset synchronizer stage"
    }
    incr fixed
}
puts "check: [llength $scan_flops] scan flops, $fixed reset synchronizer flops without scan, [llength $spare_flops] spare flops"

# Find the driver of a net through buffers and inverters
proc source_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {none ""} }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} { return [list flop $inst] }
        if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            return [list cell "[$inst getName]/[[$driver getMTerm] getName]"]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {none ""}
}

# Find the functional clock of a clock pin
# Clock gates whose enable is tied low pass no clock in the timer, so the search walks up
# through the gate or buffer that drives the pin until the timer names a clock.
proc pin_clocks {iterm} {
    for {set level 0} {$level < 8} {incr level} {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set clocks [lsort -unique [lmap clock [get_property [get_pins $name] clocks] {get_name $clock}]]
        if {[llength $clocks]} { return $clocks }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { return {} }
        set driver [[$net getFirstOutput] getInst]
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
        if {$iterm eq "NULL"} { return {} }
    }
    return {}
}

# Check whether a flop may end a chain
# The last flop drives scan_out, so it must not be the first stage of a synchronizer or any
# other flop that takes data from another clock or from a reset port.
set groups {clk_core core clk_div2 core clk_div4 core clk_fh clk_fh hclk hclk}
proc may_end_chain {inst clock} {
    global groups
    set name [$inst getName]
    foreach domain [get_property [get_pins $name/D] clock_domains] {
        if {[dict get $groups [get_name $domain]] ne [dict get $groups $clock]} { return 0 }
    }
    foreach start [get_fanin -to [get_pins $name/D] -startpoints_only -flat] {
        if {[$start is_top_level_port] && [get_full_name $start] in {rst_core_n rst_fh_n hresetn}} { return 0 }
    }
    return 1
}

# Check the scan enables
set enables 0
foreach inst $scan_flops {
    if {[source_of [[$inst findITerm SE] getNet]] ne {port scan_en}} {
        if {$enables < 5} { puts "check: [$inst getName]/SE is not driven by scan_en" }
        incr enables
    }
}
if {$enables} { fail "$enables scan flops do not take SE from scan_en" }

# Trace the chains
# Each chain is followed back from its scan_out port, QN to SI through buffers and inverters,
# and must reach the scan_in port of the same index. The constraints time ports 29 and 30
# against clk_fh and port 31 against hclk, so those chains must be on these clocks.
set on_chain [dict create]
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_out*]]
if {$chain_count != 32} { fail "$chain_count scan_out ports, not 32" }
for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_out\[$index\]"]
    if {$bterm eq "NULL"} { fail "scan_out\[$index\] is missing"; continue }
    lassign [source_of [$bterm getNet]] kind object
    if {$kind ne "flop"} { fail "scan_out\[$index\] is driven by $kind $object, not a scan flop"; continue }
    set last $object
    set length 0
    set clocks {}
    set broken 0
    while {$kind eq "flop"} {
        set flop $object
        if {[dict exists $on_chain [$flop getName]]} {
            fail "chain $index meets [$flop getName] a second time"
            set broken 1
            break
        }
        dict set on_chain [$flop getName] $index
        incr length
        lappend clocks {*}[pin_clocks [$flop findITerm CLK]]
        lassign [source_of [[$flop findITerm SI] getNet]] kind object
    }
    if {$broken} continue
    if {$kind ne "port" || $object ne "scan_in\[$index\]"} {
        fail "chain $index does not start at scan_in\[$index\]: the first SI is driven by $kind $object"
        continue
    }
    set clocks [lsort -unique $clocks]
    puts [format "check: chain %2d  %-9s %4d flops" $index $clocks $length]
    if {[llength $clocks] != 1} { fail "chain $index runs through the clocks $clocks"; continue }
    set wanted [expr {$index in {29 30} ? "clk_fh" : $index == 31 ? "hclk" : "core"}]
    if {[dict get $groups $clocks] ne $wanted} { fail "chain $index is on $clocks, but its scan ports are timed against $wanted" }
    if {![may_end_chain $last $clocks]} { fail "chain $index ends on [$last getName], which takes data from another clock or a reset" }
}
puts "check: [dict size $on_chain] scan flops on $chain_count chains"
foreach inst $spare_flops {
    if {![dict exists $on_chain [$inst getName]]} continue
    fail "spare flop [$inst getName] is on chain [dict get $on_chain [$inst getName]]"
    dict unset on_chain [$inst getName]
}
if {[dict size $on_chain] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan flops are on no chain"
}

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: PASS"
