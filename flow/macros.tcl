# ============================================================================
# macros.tcl
# Register file placement by column and band
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# Each column holds two facing pairs: slots 0 and 1 in the upper row, 2 and 3
# in the lower. The left macro of a pair is mirrored so that its pins, on the
# left edge, face the channel between the two.
proc place_in_column {name column slot} {
    global column_x column_width macro_edge_gap macro_width macro_height
    global macro_grid_x macro_grid_y macro_r0_offset output_band_top core_x0 core_y0
    set left  [expr {$core_x0 + [dict get $column_x $column]}]
    set lower [expr {$core_y0 + $output_band_top}]
    if {$slot % 2 == 0} {
        set x [expr {$left + $macro_edge_gap}]
        set orientation MY
    } else {
        set x [expr {$left + $column_width - $macro_edge_gap - $macro_width}]
        set orientation R0
    }
    set y [expr {$slot < 2 ? $lower + $macro_height : $lower}]
    set x [snap $x $macro_grid_x]
    if {$orientation eq "R0"} {
        set x [expr {$x + $macro_r0_offset}]
    }
    place_macro -macro_name $name -location [list $x [snap $y $macro_grid_y]] -orientation $orientation -exact
}

# Hold buffers: column g holds flit bits 64g+63:64g of every slice
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^g_slice\\?\[(\d+)\\?\]\.u_slice\.u_hold_ram(\d+)\.u_macro$} $name -> slice group]} {
        place_in_column $name $group $slice
    }
}

# Trackers in the west half of the control column, path table east of them
set control_left [dict get $column_x control]
dict set column_x trackers $control_left
dict set column_x table    [expr {$control_left + $column_width}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^g_slice\\?\[(\d+)\\?\]\.u_slice\.u_tracker_ram\.u_macro$} $name -> slice]} {
        place_in_column $name trackers $slice
    } elseif {[regexp {^u_tx_path\.u_table_ram(\d+)\.u_macro$} $name -> bank]} {
        place_in_column $name table $bank
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isFixed]} {
            error "macro [$inst getName] has no place in the floorplan"
        }
    }
}

# Placement halos
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    }
}

# Row pieces under the narrow channel limit between macros get no taps, so
# they are blocked
set narrow [expr {round($narrow_channel * $dbu)}]
set rows_of_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend rows_of_macros "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
    }
}
dict for {span extents} $rows_of_macros {
    lassign $span y_low y_high
    set edge [$core xMin]
    foreach extent [concat [lsort -integer -index 0 $extents] [list [list [$core xMax] [$core xMax]]]] {
        lassign $extent x_low x_high
        if {$x_low > $edge && $x_low - $edge < $narrow} {
            odb::dbBlockage_create $block $edge $y_low $x_low $y_high
        }
        set edge [expr {max($edge, $x_high)}]
    }
}
