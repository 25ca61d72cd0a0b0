# ============================================================================
# views.tcl
# Hand-off timing models, abstract and constraints
# ============================================================================

# VIEW names a corner, whose timing model and clock arrival the session
# writes, or a mode, whose constraints it writes with the flow's two corners.
# A corner's session loads that corner alone, because with several loaded the
# fast model takes the slow corner's clock-to-output and hides hold at the top.
set view  $::env(VIEW)
set modes {func shift}
if {$view ni $modes} {
    set corners [list $view]
}
source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads

# Parasitics ahead of the constraints, so that the port budgets count from
# the extracted clock arrival
read_db $flow_dir/6_final.odb
read_spef $flow_dir/6_final.spef
set ::clock_tree_built 1

file mkdir $flow_dir/views
set prefix $flow_dir/views/$design

# ============================================================================
# Constraints of one mode
# ============================================================================

if {$view in $modes} {
    read_sdc constraints/$view.sdc
    write_sdc $prefix.$view.sdc
}

# ============================================================================
# Timing model of one corner
# ============================================================================

# The constraints come without their driving cells, or the model would count
# the clock port's driver into every arc
if {$view ni $modes} {
    read_sdc $flow_dir/views.sdc
    write_timing_model -library_name ${design}_$view $prefix.$view.lib
}

# ============================================================================
# Clock arrival at port registers and register files
# ============================================================================

# Count, least, mean and greatest arrival in ps, each midway between early
# and late
proc arrival_figures {pins} {
    set times {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        lappend times [expr {($early + $late) / 2}]
    }
    set times [lsort -real $times]
    list [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}

if {$view ni $modes} {
    set block [ord::get_db_block]
    source flow/port_registers.tcl

    set macro_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macro_pins [$inst getName]/wclk [$inst getName]/rclk
        }
    }
    set macro_names [lmap pin $macro_pins { string map {\\ {}} $pin }]

    # Flops by clock, register files aside
    set groups   [dict create]
    set clock_of [dict create]
    foreach clock {clk hclk} {
        dict set groups "$clock flops" {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set name [string map {\\ {}} [get_full_name $pin]]
            if {$name in $macro_names} continue
            dict set clock_of $name [list $clock $pin]
            dict lappend groups "$clock flops" $pin
        }
    }

    foreach inst [port_registers $block] {
        set name [string map {\\ {}} [$inst getName]/CLK]
        if {[dict exists $clock_of $name]} {
            lassign [dict get $clock_of $name] clock pin
            dict lappend groups "$clock port_registers" $pin
        }
    }
    dict set groups "clk register_files" [get_pins [string map {[ \\[ ] \\]} $macro_pins]]

    set report [open $prefix.$view.clock.txt w]
    puts $report [format "%-5s %-15s %6s %8s %8s %8s" clock sinks count min_ps mean_ps max_ps]
    dict for {key pins} $groups {
        lassign $key clock sinks
        lassign [arrival_figures $pins] count low mean high
        puts $report [format "%-5s %-15s %6d %8.1f %8.1f %8.1f" $clock $sinks $count $low $mean $high]
    }
    close $report
}

# ============================================================================
# Abstract and pin list
# ============================================================================

if {$view eq "slow"} {
    write_abstract_lef $prefix.lef
    source flow/pin_list.tcl
}
