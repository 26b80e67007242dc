# crg clock trees below the cluster, built from the sinks up (an option of flow/cts.tcl)
#
# The tree builder gave the core family trees of eight buffer stages below each cluster gate,
# most of them driving two loads, which took about 230 ps at SS (run ctsfix4). Two builders
# replace it on the nets that flow/cts.tcl names:
#
# build_clock_tree NET PREFIX cuts the loads of a net into compact groups, gives each group a
# buffer at its centre and groups the buffers' inputs again, level by level, until one buffer
# (or, for a gate or buffer at the root, up to TREE_ROOT_LOADS buffers) is left.
# build_htree NET PREFIX BOX LEVELS makes the first one or two of those levels, and hangs their
# buffers on the taps of an H-tree over BOX below one buffer beside the root.
#
# clock_tree_levels gives, for each level, the largest group, the largest half-perimeter of a
# group in um, and the buffer. CLOCK_TREE_LEVELS replaces it.

set clock_tree_levels {
    {16  40 BUFx12f_ASAP7_75t_SL}
    {6   80 BUFx16f_ASAP7_75t_SL}
    {6  160 BUFx16f_ASAP7_75t_SL}
    {4 1000 BUFx16f_ASAP7_75t_SL}
}
if {[info exists ::env(CLOCK_TREE_LEVELS)]} { set clock_tree_levels $::env(CLOCK_TREE_LEVELS) }

# Take out the buffers that earlier repairs put on a clock net, so that its sinks hang on it
proc flatten_clock_net {net_name} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        set net [$block findNet $net_name]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} continue
            if {[string match INV* [$master getName]]} { error "clock tree: inverter [$inst getName] on $net_name" }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                foreach load [$output getITerms] {
                    if {[$load getInst] eq $inst} continue
                    $load disconnect
                    $load connect $net
                }
                if {[llength [$output getBTerms]]} { error "clock tree: [$output getName] drives a port" }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
            } else {
                odb::dbInst_destroy $inst
            }
            incr removed
            set again 1
            break
        }
    }
    puts "clock tree: $net_name flattened, $removed buffers removed"
}

set clock_tree_root_loads [expr {[info exists ::env(TREE_ROOT_LOADS)] ? $::env(TREE_ROOT_LOADS) : 1}]

proc build_clock_tree {net_name prefix} {
    global clock_tree_levels
    set block [ord::get_db_block]
    set added {}
    flatten_clock_net $net_name
    set level 0
    while {1} {
        set net [$block findNet $net_name]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
        # A gate or buffer at the root drives up to three top buffers itself; a port gets one.
        set root_loads [expr {[llength [$net getBTerms]] ? 1 : $::clock_tree_root_loads}]
        if {[llength $loads] <= $root_loads && $level > 1} break
        if {[llength $loads] <= 1 && $level > 0} break
        lassign [lindex $clock_tree_levels [expr {min($level, [llength $clock_tree_levels] - 1)}]] size span cell
        # At the first level the unit gates and the registers go in groups of their own, so
        # that a group of registers alone can be delayed to match the gate stage.
        if {$level == 0} {
            set gates {}
            set others {}
            foreach entry $loads {
                if {[string match ICG* [[[[lindex $entry 0] getInst] getMaster] getName]]} {
                    lappend gates $entry
                } else {
                    lappend others $entry
                }
            }
            set groups {}
            foreach part [list $gates $others] {
                if {[llength $part]} { lappend groups {*}[gate_groups $part $size [ord::microns_to_dbu $span]] }
            }
        } else {
            set groups [gate_groups $loads $size [ord::microns_to_dbu $span]]
        }
        set k 0
        foreach group $groups {
            set pins [lmap entry $group {
                get_pins [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]
            }]
            lassign [group_centre $group] x y
            set name ${prefix}_l${level}_$k
            insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $name -net_name ${name}_net
            incr k
        }
        puts "clock tree: $net_name level $level, [llength $loads] loads in $k groups of $cell"
        incr level
        if {$level > 8} { error "clock tree: $net_name did not converge" }
    }
    foreach inst [$block getInsts] {
        if {[string match ${prefix}_l* [$inst getName]]} { lappend added $inst }
    }
    return $added
}

# H-tree: the root drives two buffers at the centres of the two halves of a box, each of them
# two at the centres of its halves, and so on for a number of levels. The first-level groups of
# the sinks then hang on the tap of the box that holds them. Every tap is as far from the root
# as every other, so the taps differ only by their loads.
proc build_htree {net_name prefix box levels {tap_cell BUFx16f_ASAP7_75t_SL}} {
    global clock_tree_levels
    set block [ord::get_db_block]
    set db [ord::get_db]
    flatten_clock_net $net_name

    # First-level groups, unit gates and registers apart
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    lassign [lindex $clock_tree_levels 0] size span cell
    set gates {}
    set others {}
    foreach entry $loads {
        if {[string match ICG* [[[[lindex $entry 0] getInst] getMaster] getName]]} { lappend gates $entry } else { lappend others $entry }
    }
    # With HTREE_GATES_UP the unit gates take the place of the first-level buffers, and only
    # the registers without a unit gate get one.
    set parts [expr {[info exists ::env(HTREE_GATES_UP)] ? [list $others] : [list $gates $others]}]
    set groups {}
    foreach part $parts {
        if {[llength $part]} { lappend groups {*}[gate_groups $part $size [ord::microns_to_dbu $span]] }
    }
    set k 0
    foreach group $groups {
        set pins [lmap entry $group {
            get_pins [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]
        }]
        lassign [group_centre $group] x y
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name ${prefix}_l0_$k -net_name ${prefix}_l0_${k}_net
        incr k
    }

    # Second-level groups of the first-level buffers
    set second [expr {[info exists ::env(HTREE_SECOND)] ? $::env(HTREE_SECOND) : 0}]
    if {$second} {
        lassign [lindex $clock_tree_levels 1] size span cell
        set loads {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
        set j 0
        foreach group [gate_groups $loads $size [ord::microns_to_dbu $span]] {
            set pins [lmap entry $group {
                get_pins [[[lindex $entry 0] getInst] getName]/[[[lindex $entry 0] getMTerm] getName]
            }]
            lassign [group_centre $group] x y
            insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name ${prefix}_l1_$j -net_name ${prefix}_l1_${j}_net
            incr j
        }
    }

    # The H levels, top down, below one buffer beside the root
    set master [$db findMaster $tap_cell]
    set top [odb::dbInst_create $block $master ${prefix}_h0]
    set top_net [odb::dbNet_create $block ${prefix}_h0_net]
    $top_net setSigType CLOCK
    set root_loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend root_loads $iterm }
    }
    [$top findITerm A] connect $net
    [$top findITerm Y] connect $top_net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] x y
    } else {
        lassign $box x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
    }
    $top setLocation $x $y
    $top setPlacementStatus PLACED
    foreach iterm $root_loads {
        $iterm disconnect
        $iterm connect $top_net
    }
    set net $top_net
    set nodes [list [list $box $net]]
    for {set level 1} {$level <= $levels} {incr level} {
        set next {}
        set i 0
        foreach node $nodes {
            lassign $node rect parent
            lassign $rect x0 y0 x1 y1
            if {$x1 - $x0 >= $y1 - $y0} {
                set xm [expr {($x0 + $x1) / 2}]
                set halves [list [list $x0 $y0 $xm $y1] [list $xm $y0 $x1 $y1]]
            } else {
                set ym [expr {($y0 + $y1) / 2}]
                set halves [list [list $x0 $y0 $x1 $ym] [list $x0 $ym $x1 $y1]]
            }
            foreach half $halves {
                lassign $half hx0 hy0 hx1 hy1
                set inst [odb::dbInst_create $block $master ${prefix}_h${level}_$i]
                set out [odb::dbNet_create $block ${prefix}_h${level}_${i}_net]
                $out setSigType CLOCK
                [$inst findITerm A] connect $parent
                [$inst findITerm Y] connect $out
                $inst setLocation [expr {($hx0 + $hx1) / 2 - [$master getWidth] / 2}] [expr {($hy0 + $hy1) / 2}]
                $inst setPlacementStatus PLACED
                lappend next [list $half $out]
                incr i
            }
        }
        set nodes $next
    }

    # Hang each first-level buffer on the tap whose box holds it
    set taps 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[string match ${prefix}_h* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 1e30
        foreach node $nodes {
            lassign $node rect tap
            lassign $rect x0 y0 x1 y1
            set d [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
            if {$d < $best_distance} { set best $tap; set best_distance $d }
        }
        $iterm disconnect
        $iterm connect $best
    }

    # Remove the branches that were left without a load
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![string match ${prefix}_h* [$inst getName]]} continue
            set out [[$inst findITerm Y] getNet]
            set used 0
            foreach iterm [$out getITerms] { if {[$iterm getInst] ne $inst} { set used 1 } }
            if {$used} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
            incr removed
            set again 1
        }
    }
    puts "clock tree: $net_name H-tree of $levels levels over [lmap v $box {ord::dbu_to_microns $v}], $k first-level groups, $removed empty branches removed"
}
