# crg stage loader

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Load one corner a session: SS, TT or FF
# With two corners in one session a generated clock gets the slow corner's latency up to its
# gate at the fast corner too, so hold is repaired and judged with the fast corner alone.
proc load_stage {stage {corner SS}} {
    global platform_dir
    set ::corner $corner

    # Read the corner's cells
    # The fast corner ships two releases of some groups. The older one is the platform's own.
    source $platform_dir/liberty_suppressions.tcl
    foreach vt $::env(ASAP7_USE_VT) {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
    }
    foreach macro {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64} {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }

    # Read the database and the functional constraints
    read_db $::env(RUN_DIR)/$stage.odb
    read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
    puts "load: $stage at $corner"
    source $platform_dir/setRC.tcl

    # Give the mesh layers a resistance, because the platform leaves M8 and M9 without one and
    # the grid analysis stops on them.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Add a line to the run table and keep the worst paths of the stage
proc record_stage {stage {overflow -} {drc -}} {
    global corner
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set line [format "%-16s %-3s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %7.1f ps  overflow %s  DRC %s  cell area %.0f um2" \
        $stage $corner [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $overflow $drc $cell_area]
    puts "run table: $line"
    set channel [open $::env(RUN_DIR)/reports/run_table.txt a]
    puts $channel $line
    close $channel

    set report $::env(RUN_DIR)/reports/${stage}_${corner}_paths.rpt
    report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
    report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
    puts "run table: worst paths in $report"
}
