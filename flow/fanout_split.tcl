# crg split of high-fanout signal nets into local groups
#
# The slew repair buffers a high-fanout net with one strong buffer at its driver. In run
# signoff5 a BUFx24 drove the 118 loads of the output stream's slot select, and in run
# signoff5t another drove 80 loads strung along a 5 x 35 um column: the driver's own slew was
# 10 ps, but the routed net (84.6 fF, of which 16 fF wire, and 7.3 kOhm of wire and via
# segments) gave the far pins 322 ps at SS and 354 ps at FF (limit 320 ps), and the placement
# estimate had shown nothing. A net of more than FANOUT_SPLIT_LIMIT loads is therefore cut here
# into groups of at most FANOUT_SPLIT_GROUP loads within FANOUT_SPLIT_SPAN um of half-perimeter,
# and each group gets a buffer at its centre, so that every routed net stays short.
#
# Clock nets and the test-enable nets are left alone: the clock tree and the test trees of
# flow/cts.tcl build those. Expects gate_groups and group_centre from flow/groups.tcl.

set fanout_split_limit [expr {[info exists ::env(FANOUT_SPLIT_LIMIT)] ? $::env(FANOUT_SPLIT_LIMIT) : 32}]
set fanout_split_group [expr {[info exists ::env(FANOUT_SPLIT_GROUP)] ? $::env(FANOUT_SPLIT_GROUP) : 24}]
set fanout_split_span [expr {[info exists ::env(FANOUT_SPLIT_SPAN)] ? $::env(FANOUT_SPLIT_SPAN) : 30}]
set fanout_split_cell BUFx4f_ASAP7_75t_[string map {LVT L RVT R SLVT SL} [lindex $::env(ASAP7_USE_VT) 0]]

proc split_fanout_nets {} {
    global fanout_split_limit fanout_split_group fanout_split_span fanout_split_cell
    set block [ord::get_db_block]
    set span [ord::microns_to_dbu $fanout_split_span]

    # Pick the nets first, since the split creates nets
    set picked {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
        set loads {}
        set skip 0
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT"} continue
            # A clock pin or a scan or test enable marks a net that a tree of its own serves
            if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk SE}} { set skip 1; break }
            lappend loads $iterm
        }
        if {$skip || [llength $loads] <= $fanout_split_limit} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in {clk_core clk_fh hclk scan_en test_mode}} { set skip 1 }
        }
        if {$skip} continue
        lappend picked [$net getName]
    }

    set nets 0
    set buffers 0
    foreach name $picked {
        set net [$block findNet $name]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
        set k 0
        foreach group [gate_groups $loads $fanout_split_group $span] {
            set pins [lmap entry $group {
                get_pins [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]
            }]
            lassign [group_centre $group] x y
            insert_buffer -buffer_cell $fanout_split_cell -net [get_nets $name] -load_pins $pins \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name fanout_split_${nets}_$k -net_name fanout_split_${nets}_${k}_net
            incr k
        }
        incr nets
        incr buffers $k
    }
    puts "fanout split: $nets nets over $fanout_split_limit loads cut into $buffers groups of at most\
        $fanout_split_group loads within $fanout_split_span um, on $fanout_split_cell"
}
