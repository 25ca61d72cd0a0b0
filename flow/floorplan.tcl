# ============================================================================
# floorplan.tcl
# Outline, macros, pins, taps, power grid and scan swap
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads

# Revision B starts from revision A's scan-inserted netlist, which its repair
# may size and buffer but not rebuild. The database keeps the setting for the
# later stages.
read_verilog $flow_dir/[expr {$revision eq "A" ? "1_synth.v" : "1_scan.v"}]
link_design $design
if {$revision ne "A"} {
    set_opt_config -keep_logic 1
}
read_sdc constraints/func.sdc

# ============================================================================
# Outline
# ============================================================================

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $edge_margin $edge_margin [expr {$edge_margin + $core_width}] [expr {$edge_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

source flow/macros.tcl
source flow/pins.tcl

# ============================================================================
# Branch clock gates
# ============================================================================

# The nine branch gates sit together at the clock root, in the lower macro
# slot of the control column beside the trackers, so every branch starts
# from the same place.
set root_x [expr {$edge_margin + [dict get $column_x control] + 1.5 * $column_width}]
set root_y [expr {$edge_margin + $output_band_top + 0.5 * $macro_height}]
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^u_clk_ctrl\..*u_gate_\w+\.u_icg$} [$inst getName]]} {
        lappend gates $inst
    }
}
set step [expr {round(1.08 * $dbu)}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set x [expr {round($root_x * $dbu) + ($index % 3 - 1) * $step * 2}]
    set y [expr {round($root_y * $dbu) + ($index / 3 - 1) * round($row_height * $dbu) * 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
}

# ============================================================================
# Taps, grid and scan flops
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/power_grid.tcl
source flow/scan_swap.tcl

write_db  $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
