# crg SLVT share

set limit 28.0

proc fail {message} {
    puts "slvt: FAIL $message"
    exit 1
}

# Read the database
if {![info exists ::env(ODB)]} { fail "no database given (ODB)" }
set database $::env(ODB)
if {![file exists $database]} { fail "$database is missing" }
read_db $database
puts "slvt: $database"

# Count the standard cells by threshold
# Taps, fill and decap have no function and are left out, as in the sign-off placement figures.
# Ties, buffers, clock gates, clock buffers and spare cells count like any other cell.
set counts [dict create L 0 R 0 SL 0 SRAM 0]
set spares [dict create L 0 R 0 SL 0 SRAM 0]
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} ||
        [string match ENDCAP* [$master getType]]} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> threshold]} {
        fail "[$inst getName] is a [$master getName], which has no threshold suffix"
    }
    dict incr counts $threshold
    if {[string match spare_* [$inst getName]]} { dict incr spares $threshold }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} { fail "no standard cells found" }
puts [format "slvt: %d standard cells (LVT %d, RVT %d, SLVT %d, SRAM-Vt %d), %d taps, fill and decap left out" \
    $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts SRAM] $physical]
puts [format "slvt: %d spare cells among them (LVT %d, RVT %d, SLVT %d)" \
    [tcl::mathop::+ {*}[dict values $spares]] [dict get $spares L] [dict get $spares R] [dict get $spares SL]]

# Judge the share
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "slvt: SLVT share %.1f%%, limit %.1f%%" $share $limit]
if {$share > $limit} { fail [format "SLVT share %.1f%% is over %.1f%%" $share $limit] }
puts "slvt: PASS"
