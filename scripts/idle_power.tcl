# crg idle power against full load

set limit 15.0
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

proc fail {message} {
    puts "power: FAIL $message"
    exit 1
}

foreach name {ODB FULL_SAIF IDLE_SAIF SAIF_SCOPE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not given" }
}
foreach file [list $::env(ODB) $::env(FULL_SAIF) $::env(IDLE_SAIF)] {
    if {![file exists $file]} { fail "$file is missing" }
}

# Read the typical corner
source $platform_dir/liberty_suppressions.tcl
foreach vt $::env(ASAP7_USE_VT) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    }
}
foreach macro {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Read the database and the functional constraints
read_db $::env(ODB)
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $platform_dir/setRC.tcl
puts "power: $::env(ODB) at the typical corner"
puts "power: [llength [get_cells -quiet spare_*]] spare cells, counted in both windows like every other cell"

# Find the parasitics
# A routed database is extracted, and a placed one gets estimates from its placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef [file join [file dirname $::env(FULL_SAIF)] typical.spef]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    puts "power: parasitics extracted from the routing"
} else {
    estimate_parasitics -placement
    puts "power: parasitics estimated from the placement"
}
if {[llength [all_clocks]] == 0} { fail "the constraints define no clock" }
set_propagated_clock [all_clocks]

# Measure each window
# design_power gives internal, switching, leakage and total for the whole design, then for
# the sequential, combinational, clock, macro and pad groups. The standard-cell power is the
# first three groups.
set results {}
foreach window {full idle} variable {FULL_SAIF IDLE_SAIF} {
    set file $::env($variable)
    puts "power: reading $file"
    read_saif -scope $::env(SAIF_SCOPE) $file
    with_output_to_variable annotation { report_activity_annotation }
    puts $annotation
    set annotated 0
    set unannotated -1
    foreach {line origin count} [regexp -all -inline -line {^(\S+)\s+(\d+)\s*$} $annotation] {
        if {$origin eq "unannotated"} {
            set unannotated $count
        } else {
            incr annotated $count
        }
    }
    if {$unannotated < 0} { fail "the activity annotation of $file cannot be read" }
    set covered [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
    puts [format "power: %s window, %d pins annotated, %d not (%.1f%%)" $window $annotated $unannotated $covered]
    if {$covered < 95.0} { fail [format "the %s window gives the activity of only %.1f%% of the pins" $window $covered] }
    report_power
    set groups [sta::design_power [sta::cmd_scene]]
    if {[llength $groups] != 24} { fail "design_power gave [llength $groups] values, not 24" }
    set cells_mw [expr {1e3 * ([lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15])}]
    set macros_mw [expr {1e3 * [lindex $groups 19]}]
    puts [format "power: %s window, standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), SRAMs %.3f mW left out" \
        $window $cells_mw [expr {1e3 * [lindex $groups 7]}] [expr {1e3 * [lindex $groups 11]}] \
        [expr {1e3 * [lindex $groups 15]}] $macros_mw]
    dict set results $window $cells_mw
}

# Judge the ratio
set full [dict get $results full]
set idle [dict get $results idle]
if {!($full > 0.0)} { fail "the full-load power is [format %.3f $full] mW" }
set ratio [expr {100.0 * $idle / $full}]
puts [format "power: idle %.3f mW against full load %.3f mW, %.1f%%, limit %.1f%%" $idle $full $ratio $limit]
if {$ratio > $limit} { fail [format "idle power is %.1f%% of full load, over %.1f%%" $ratio $limit] }
puts "power: PASS"
