# crg grouping of pins by location, for the unit gate copies and the fanout split

# Cut a list of {iterm x y} at the median of its longer side until every group is small
proc gate_groups {sinks size span} {
    set done {}
    set work [list $sinks]
    while {[llength $work]} {
        set group [lindex $work end]
        set work [lrange $work 0 end-1]
        set xs [lmap entry $group {lindex $entry 1}]
        set ys [lmap entry $group {lindex $entry 2}]
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $group] < 2 || ([llength $group] <= $size && $dx + $dy <= $span)} {
            lappend done $group
            continue
        }
        set group [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $group]
        set middle [expr {[llength $group] / 2}]
        lappend work [lrange $group 0 [expr {$middle - 1}]] [lrange $group $middle end]
    }
    return $done
}

proc group_centre {group} {
    set n [llength $group]
    list [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double($n))}] \
        [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double($n))}]
}
