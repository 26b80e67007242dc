# crg pin placement

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Keep each interface in its own stretch of its edge, with bus bits in order
# A group can take a part of its ordered names, from the fraction first to the fraction last.
proc pin_group {edge from to patterns {first 0.0} {last 1.0}} {
    global die_width die_height
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                regexp {\[(\d+)\]$} $name -> index
                if {![info exists index]} { set index 0 }
                lappend bits [list $index $name]
                unset index
            }
        }
        foreach bit [lsort -integer -index 0 $bits] { lappend names [lindex $bit 1] }
    }
    set count [llength $names]
    set names [lrange $names [expr {round($first * $count)}] [expr {round($last * $count) - 1}]]
    set length [expr {$edge in {left right} ? $die_height : $die_width}]
    set_io_pin_constraint -pin_names $names -group -order \
        -region $edge:[expr {$from * $length}]-[expr {$to * $length}]
    return [llength $names]
}

# Place the fronthaul streams on the west edge
set west 0
incr west [pin_group left 0.12 0.47 {sect_tdata* sect_tuser* sect_tvalid sect_tlast sect_tready}]
incr west [pin_group left 0.47 0.53 {clk_fh rst_fh_n}]
incr west [pin_group left 0.53 0.78 {desc_tdata* desc_tvalid desc_tlast desc_tready}]

# Place the output stream on the east edge, split around the core clock at its middle
# The middle of the east edge is the point of the die edge nearest the clock cluster (about
# 74 um against 123 um from the middle of the south edge), so the clk_core trunk is one stage
# shorter. The west edge abuts the fronthaul unpacker, which runs on clk_fh.
set output {out_tdata* out_tuser* out_tvalid out_tlast out_tready}
set east [pin_group right 0.2 0.49 $output 0.0 0.5]
incr east [pin_group right 0.495 0.505 {clk_core}]
incr east [pin_group right 0.51 0.8 $output 0.5 1.0]

# Place the bus at the west end of the south edge, the core reset and timer in its middle
set south 0
incr south [pin_group bottom 0.04 0.40 {hclk hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata* ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
incr south [pin_group bottom 0.46 0.56 {rst_core_n tmr_symbol tmr_subframe}]

# Place the test ports on the north edge
set north [pin_group top 0.1 0.9 {test_mode scan_en scan_in* scan_out*}]

puts "pins: west $west, east $east, south $south, north $north"

# Assign the pins to tracks
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144 -corner_avoidance 2
