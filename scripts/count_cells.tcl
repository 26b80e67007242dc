#!/usr/bin/env tclsh
# Synthesized cell count

set stat_file [lindex $argv 0]
set channel [open $stat_file]
set cells 0
set buffers 0
set ties 0
set flops 0
set gates 0
set slvt 0

# Sum the cell table of the stat report
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_(L|R|SL)|fake\S+)\s*$} $line -> count name]} continue
    incr cells $count
    if {[string match BUF* $name]} { incr buffers $count }
    if {[string match TIE* $name]} { incr ties $count }
    if {[string match DFF* $name] || [string match SDF* $name]} { incr flops $count }
    if {[string match ICG* $name]} { incr gates $count }
    if {[string match *_SL $name]} { incr slvt $count }
}
close $channel

puts [format "synth_cells   %d" $cells]
puts [format "logic_cells   %d" [expr {$cells - $buffers - $ties}]]
puts [format "flops         %d" $flops]
puts [format "clock_gates   %d" $gates]
puts [format "slvt_percent  %.1f" [expr {100.0 * $slvt / $cells}]]

# Spare cells are placed after global placement, so no synthesis report holds any
puts "spare_cells   0, placed after global placement"
