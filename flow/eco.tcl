# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads

read_db $flow_dir/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ============================================================================
# Violations on extracted wires
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_eco.spef
read_spef  $flow_dir/5_eco.spef

# Slacks in ps, as the constraints are written
proc worst {kind} {
    expr {[sta::worst_slack_cmd $kind] * 1e12}
}
set setup_before [worst max]
set hold_before  [worst min]
set report [open $flow_dir/5_eco.txt w]
puts $report [format "before  setup %8.1f  hold %8.1f" $setup_before $hold_before]

# ============================================================================
# Repair round
# ============================================================================

# A clean routed database passes through unchanged
if {$setup_before < $eco_setup_floor || $hold_before < $eco_hold_floor} {

    # Cells as they stand, so that only nets on new, resized or moved cells
    # lose their wires
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    unset_dont_use $hold_cells
    set held [expr {$revision in $eco_held_port_buffers}]
    if {$held} {
        set_dont_touch [get_cells port_buffer*]
    }
    repair_timing -hold -hold_margin $eco_hold_margin
    if {$held} {
        unset_dont_touch [get_cells port_buffer*]
    }
    set_dont_use $hold_cells

    # Standing cells are locked, so that legalizing moves only the new ones
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched {}
    foreach inst [$block getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts $report "nets rerouted [dict size $touched]"

    filler_placement $fill_cells
    global_connect
    check_placement

    global_route -end_incremental -congestion_report_file $flow_dir/5_eco.congestion.rpt
    detailed_route -output_drc $flow_dir/5_eco.drc.rpt -droute_end_iter $route_iterations -verbose 0
}

write_db  $flow_dir/5_eco.odb
write_def $flow_dir/5_eco.def

# ============================================================================
# Reports, extracted
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_eco.spef
read_spef  $flow_dir/5_eco.spef
puts $report [format "after   setup %8.1f  hold %8.1f" [worst max] [worst min]]
close $report
report_worst_slack -max -digits 1  > $flow_dir/5_eco.slack.txt
report_worst_slack -min -digits 1 >> $flow_dir/5_eco.slack.txt
report_tns -digits 1              >> $flow_dir/5_eco.slack.txt
report_design_area                >> $flow_dir/5_eco.slack.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $flow_dir/5_eco.paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $flow_dir/5_eco.paths.txt
