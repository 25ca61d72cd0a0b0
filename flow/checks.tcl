# ============================================================================
# checks.tcl
# Flow checks of the final database
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads

read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
tee -file $flow_dir/6_checks.sdc.log -quiet {read_sdc constraints/func.sdc}
read_spef $flow_dir/6_final.spef

set block  [ord::get_db_block]
set report [open $flow_dir/6_checks.txt w]

# ============================================================================
# Timing
# ============================================================================

puts $report [format "setup_slack_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "hold_slack_ps %.1f"  [expr {[sta::worst_slack_cmd min] * 1e12}]]

tee -file $flow_dir/6_checks.setup.log -quiet {check_setup -verbose -unconstrained_endpoints}
tee -file $flow_dir/6_checks.loops.log -quiet {check_setup -verbose -loops}

# ============================================================================
# Placement and macros
# ============================================================================

set placement_faults 0
if {[catch {check_placement -report_file_name $flow_dir/6_checks.placement.rpt}]} {
    set placement_faults 1
}
puts $report "placement_faults $placement_faults"

# A macro lies inside the core, on the manufacturing grid, and overlaps no
# other macro
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
set macro_faults 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        incr macro_faults
    }
    if {$x0 % $grid != 0 || $y0 % $grid != 0} {
        incr macro_faults
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        incr macro_faults
    }
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            incr macro_faults
        }
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
}
puts $report "macro_faults $macro_faults"

# ============================================================================
# Supplies and wires
# ============================================================================

foreach net {VDD VSS} {
    set faults 0
    if {[catch {check_power_grid -net $net -error_file $flow_dir/6_checks.grid_$net.rpt}]} {
        set faults 1
    }
    puts $report "grid_faults_$net $faults"
}

# Every instance supply pin sits on a supply net
set floating_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating_supplies
        }
    }
}
puts $report "floating_supply_pins $floating_supplies"

# A signal net with two or more pins has wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts $report "unrouted_nets $unrouted"

close $report
