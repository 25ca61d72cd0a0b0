# ============================================================================
# pin_list.tcl
# Signal pins by edge, with layer and place
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Each pin shape goes to its nearest die edge; places are shape centres
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distances [dict create \
                north [expr {[$die yMax] - [$box yMax]}] \
                east  [expr {[$die xMax] - [$box xMax]}] \
                south [expr {[$box yMin] - [$die yMin]}] \
                west  [expr {[$box xMin] - [$die xMin]}]]
            set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
            set along [expr {$edge in {north south} ? $x : $y}]
            lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
                [[$box getTechLayer] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
}

# Edges clockwise from the north-west corner
set pin_file [open $flow_dir/views/$design.pins w]
puts $pin_file [format "%-20s %-9s %-5s %-5s %10s %10s" name direction edge layer x_um y_um]
foreach edge {north east south west} order {increasing decreasing decreasing increasing} {
    foreach row [lsort -integer -$order -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge along name direction layer x y
        puts $pin_file [format "%-20s %-9s %-5s %-5s %10.3f %10.3f" $name $direction $edge $layer $x $y]
    }
}
close $pin_file
