# crg hand-off views

set step $::env(VIEW_STEP)
set views $::env(RUN_DIR)/views
file mkdir $views

# Read a Liberty model back against the netlist
# This step runs in OpenSTA alone, so it reads nothing of the flow.
if {$step eq "check"} {
    set corner $::env(VIEW_CORNER)
    set liberty [expr {[info exists ::env(VIEW_LIBERTY)] ? $::env(VIEW_LIBERTY) : "$views/crg_$corner.lib"}]
    set work $::env(RUN_DIR)/views_check
    file mkdir $work
    set failures 0
    puts "views: checking $liberty against $views/crg.v"

    # List the ports of the netlist
    set ports {}
    set channel [open $views/crg.v]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
            lappend ports [list $name $direction $high $low]
        } elseif {[llength $ports] && [regexp {^\s*(wire|[A-Za-z]\w*_ASAP7_\w+|fake\w+)\s} $line]} {
            break
        }
    }
    close $channel

    # Wrap the block in a top whose ports connect one to one
    set declarations {}
    set connections {}
    set bits 0
    foreach port $ports {
        lassign $port name direction high low
        set range [expr {$high eq "" ? "" : "\[$high:$low\] "}]
        incr bits [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
        lappend declarations "  $direction $range$name;"
        lappend connections "    .${name}(${name})"
    }
    set wrapper $work/crg_check.v
    set channel [open $wrapper w]
    puts $channel "module crg_check ([join [lmap port $ports {lindex $port 0}] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  crg u_block (\n[join $connections ,\n]\n  );"
    puts $channel "endmodule"
    close $channel
    puts "views: netlist has [llength $ports] ports, $bits bits"

    # Link the wrapper to the model alone
    read_liberty $liberty
    read_verilog $wrapper
    link_design crg_check
    set checked 0
    set extra {}
    foreach pin [get_pins u_block/*] {
        set name [get_property $pin lib_pin_name]
        set port [get_ports -quiet $name]
        if {![llength $port]} {
            lappend extra $name
        } elseif {[get_property $pin direction] ne [get_property $port direction]} {
            puts "views: FAIL $name is [get_property $pin direction] in the model"
            incr failures
        } else {
            incr checked
        }
    }
    puts "views: $checked of $bits port bits match the model in name and direction"
    if {$checked != $bits} {
        puts "views: FAIL [expr {$bits - $checked}] port bits of the netlist are missing from the model"
        incr failures
    }

    # Accept the supply pins only, which the model writes as plain inputs
    foreach name $extra {
        if {$name in {VDD VSS}} {
            puts "views: supply pin $name in the model"
        } else {
            puts "views: FAIL model pin $name is no port of the netlist"
            incr failures
        }
    }

    # Time the model's arcs with the functional clocks
    create_clock -name clk_core -period 888.889 [get_ports clk_core]
    create_clock -name clk_fh -period 2560 [get_ports clk_fh]
    create_clock -name hclk -period 4000 [get_ports hclk]
    set_input_delay 0 -clock clk_core [get_ports {out_tready tmr_symbol tmr_subframe}]
    set_input_delay 0 -clock clk_fh [get_ports {desc_tdata* desc_tvalid desc_tlast sect_tdata* sect_tvalid sect_tlast sect_tuser*}]
    set_input_delay 0 -clock hclk [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
    set_output_delay 0 -clock clk_core [get_ports {out_tdata* out_tvalid out_tlast out_tuser*}]
    set_output_delay 0 -clock clk_fh [get_ports {desc_tready sect_tready}]
    set_output_delay 0 -clock hclk [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
    foreach {from to} {clk_core clk_core clk_fh clk_fh hclk hclk} {
        foreach {side name} {max setup min hold} {
            set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -group_path_count 100000]
            if {![llength $paths]} {
                puts "views: FAIL no $name path of $from in the model"
                incr failures
                continue
            }
            set worst [get_property [lindex $paths 0] slack]
            puts [format "views: %-8s %-5s %5d paths through the model, worst slack %8.1f ps" $from $name [llength $paths] $worst]
        }
    }
    report_checks -path_delay max -from [get_ports out_tready] -format full -digits 1 > $work/crg_${corner}_setup.rpt
    report_checks -path_delay min -to [get_ports out_tvalid] -format full -digits 1 > $work/crg_${corner}_hold.rpt

    if {$failures} {
        puts "views: FAIL $failures problems in $liberty"
        exit 1
    }
    puts "views: $liberty loads against the netlist"
    exit 0
}

source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1
set database $::env(RUN_DIR)/final.odb

# Read one corner's cells and the routed database
# The Liberty files are those of load_stage. Each session loads a single corner, because with
# several loaded the fast model took the slow corner's clock-to-output.
proc load_corner {corner} {
    global platform_dir database
    source $platform_dir/liberty_suppressions.tcl
    foreach vt $::env(ASAP7_USE_VT) {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
    }
    foreach macro {fakeram7_128x64 fakeram_256x64 fakeregfile_128x64} {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
    read_db $database
    puts "views: $database at $corner"
}

switch $step {
    netlist {
        read_db $database
        set block [ord::get_db_block]

        # Find the cells without a signal pin
        set seen [dict create]
        set physical {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[dict exists $seen [$master getName]]} continue
            dict set seen [$master getName] 1
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
            }
            if {!$signals} { lappend physical [$master getName] }
        }
        set physical [lsort $physical]
        puts "views: physical-only cells [join $physical {, }]"

        # Write the netlists
        # The netlist for LVS keeps the fill and tap cells, whose supply pins join the rails.
        write_verilog -remove_cells $physical $views/crg.v
        write_verilog -include_pwr_gnd $views/crg_lvs.v
        puts "views: wrote crg.v and crg_lvs.v"

        # Write the abstract
        # Every layer that the block draws on is obstructed over the whole outline, so the top
        # routes nothing across the block and reaches it only at its pins.
        write_abstract_lef -bloat_occupied_layers $views/crg.lef
        puts "views: wrote crg.lef"
    }
    corner {
        set corner $::env(VIEW_CORNER)
        load_corner $corner

        # Extract the routed wires and read them back
        # ASAP7 has one set of extraction rules, so every corner's SPEF holds the same wires.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $views/crg_$corner.spef
        read_spef $views/crg_$corner.spef
        puts "views: wrote crg_$corner.spef"

        # Constrain without port drivers
        # write_timing_model counts an input's driving cell into every arc from it, the clock
        # ports' included, so the top would read the block's hold figures too good.
        read_sdc $::env(VIEW_SDC)

        write_timing_model -library_name crg_$corner -cell_name crg $views/crg_$corner.lib
        puts "views: wrote crg_$corner.lib"
    }
    mode {
        set mode $::env(VIEW_MODE)
        load_corner SS

        # Constrain on the extracted wires, as sign-off does
        # The port budgets refer to the register nearest the mean clock arrival, which the SDC
        # picks from the timed tree, so the wires must be in place before it is read.
        read_spef $views/crg_SS.spef
        read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc

        # Propagate every clock, as sign-off does after reading a mode
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $views/crg_$mode.sdc
        puts "views: wrote crg_$mode.sdc"
    }
}
