# crg unit clock gates: one copy for each local group of registers
#
# Synthesis gives each register enable one clock gate, and many of them clock registers spread
# over the core: a REG map row gate clocks about 53 registers over up to 60 x 160 um, and the
# output FIFO entry gates 135 registers over a 20 x 190 um column. The tree below such a gate
# took four to six buffer stages, which set the insertion of every tree once the trees were
# balanced. Each gate is cut here into copies that each clock one compact group, placed at the
# group's centre, so that the tree to the gates spans the core and each gate drives a short leaf.
# A copy has the same inputs as its gate, so the registers see the same enable.
#
# Expects block, db and cluster_gates from flow/clock_cluster.tcl. Sets unit_gates.

set gate_group_size [expr {[info exists ::env(GATE_GROUP_SIZE)] ? $::env(GATE_GROUP_SIZE) : 16}]
set gate_group_span [ord::microns_to_dbu [expr {[info exists ::env(GATE_GROUP_SPAN)] ? $::env(GATE_GROUP_SPAN) : 40}]]
set unit_gate_master [$db findMaster \
    [expr {[info exists ::env(GATE_MASTER)] ? $::env(GATE_MASTER) : "ICGx4_ASAP7_75t_$flavour"}]]

source $::env(PROJECT_DIR)/flow/groups.tcl

set unit_gates {}
set copies 0
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $cluster_gates $inst] >= 0} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    if {![llength $sinks]} continue
    incr gates
    $inst swapMaster $unit_gate_master
    set groups [gate_groups $sinks $gate_group_size $gate_group_span]

    # The gate keeps the first group, and each other group gets a copy on the same inputs
    set k 0
    foreach group $groups {
        if {$k == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block $unit_gate_master [$inst getName]_copy$k]
            foreach iterm [$inst getITerms] {
                set name [[$iterm getMTerm] getName]
                if {$name eq "GCLK" || [$iterm getNet] eq "NULL"} continue
                [$gate findITerm $name] connect [$iterm getNet]
            }
            set net [odb::dbNet_create $block [$output getName]_copy$k]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach entry $group {
                [lindex $entry 0] disconnect
                [lindex $entry 0] connect $net
            }
            incr copies
        }
        lassign [group_centre $group] x y
        $gate setLocation [expr {$x - [$unit_gate_master getWidth] / 2}] $y
        $gate setPlacementStatus PLACED
        lappend unit_gates $gate
        incr k
    }
}
puts "clock gates: $gates unit gates as [$unit_gate_master getName], $copies copies added, groups of\
    $gate_group_size registers within [ord::dbu_to_microns $gate_group_span] um"
