# ============================================================================
# picture.tcl
# Layout picture of a placed or routed DEF
# ============================================================================

source flow/settings.tcl

set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)

# The viewer stays open after an error, so every failure ends the session.
if {[catch {

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# ============================================================================
# What is drawn
# ============================================================================

# Macros and a density map of the cells; the supply grid, wires and single
# cells are left out so that the map stays readable.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
foreach control {"Rulers" "Misc/Labels" "Misc/Regions" "Misc/Scale bar"} {
    gui::set_display_controls $control visible true
}

gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 4.0
gui::set_heatmap Placement GridY 4.0
gui::set_heatmap Placement ShowLegend 1

# ============================================================================
# Columns, bands and pin edges
# ============================================================================

# Each column and band is outlined as a region of its own; regions are made
# in this session only and never written.
set band_edges [list 0 $output_band_top $macro_band_top $core_height]
set columns $column_order
if {$revision eq "A"} {
    dict set column_x strip $revision_b_width
    lappend columns strip
}
foreach column $columns {
    set width [expr {$column eq "control" ? $control_width : $column eq "strip" ? $east_strip : $column_width}]
    set x0 [expr {$core_x0 + [dict get $column_x $column]}]
    foreach low [lrange $band_edges 0 end-1] high [lrange $band_edges 1 end] {
        set region [odb::dbRegion_create $block "picture_${column}_$low"]
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round(($core_y0 + $low) * $dbu)}] \
            [expr {round(($x0 + $width) * $dbu)}] [expr {round(($core_y0 + $high) * $dbu)}]
    }
    gui::add_label [expr {$x0 + $width / 2}] [expr {$core_y1 - 3}] $column
}

# Pins are too fine to draw at this scale, so a ruler marks the span of
# each edge's pins
set spans {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$y > $die_y1 - 1} {
        set edge north
        set along $x
    } elseif {$y < 1} {
        set edge south
        set along $x
    } elseif {$x < 1} {
        set edge west
        set along $y
    } else {
        set edge east
        set along $y
    }
    if {![dict exists $spans $edge]} {
        dict set spans $edge [list $along $along]
    }
    lassign [dict get $spans $edge] low high
    dict set spans $edge [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
}
set inset 1.2
foreach {edge label} {north "plane links" south "scratchpad ports" west "store port, scan" east "AHB-Lite"} {
    lassign [dict get $spans $edge] low high
    switch $edge {
        north { gui::add_ruler $low [expr {$die_y1 - $inset}] $high [expr {$die_y1 - $inset}] $label }
        south { gui::add_ruler $low $inset $high $inset $label }
        west  { gui::add_ruler $inset $low $inset $high $label }
        east  { gui::add_ruler [expr {$die_x1 - $inset}] $low [expr {$die_x1 - $inset}] $high $label }
    }
}

# A margin round the die keeps the pin rulers' labels in the frame
set frame 6.0
save_image -area [list -$frame -$frame [expr {$die_x1 + $frame}] [expr {$die_y1 + $frame}]] -width 1200 $png_file

} message]} {
    puts stderr "picture: $message"
    exit 1
}
exit
