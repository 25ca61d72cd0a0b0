# ============================================================================
# pins.tcl
# Pin placement by edge and column
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Nearest track of a layer, in microns; vertical layers give x, horizontal y
proc on_track {layer_name value} {
    global block tech dbu
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set layer [$tech findLayer $layer_name]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set index [expr {round(($value * $dbu - $origin) / double($step))}]
    expr {($origin + $index * $step) / double($dbu)}
}

# Spreads an ordered list of ports evenly over a span of one edge, cycling
# through the layers
proc spread {edge names low high layers} {
    global die_width die_height
    set count [llength $names]
    set pitch [expr {($high - $low) / double($count)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [on_track $layer [expr {$low + ($index + 0.5) * $pitch}]]
        switch $edge {
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc by_key {pairs} {
    lmap pair [lsort -dictionary -index 0 $pairs] { lindex $pair 1 }
}

# ============================================================================
# Ports by edge and column
# ============================================================================

set north {}
set south {}
set west_store {}
set west_scan {}
set east {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^pl(\d+)_(rx|tx)_flit\[(\d+)\]$} $name -> plane way bit]} {
        set key [expr {($bit % 64) * 8 + $plane * 2 + ($way eq "tx")}]
        dict lappend north [expr {$bit / 64}] [list $key $name]
    } elseif {[regexp {^pl\d+_} $name]} {
        dict lappend north control [list $name $name]
    } elseif {[regexp {^sp(\d+)_data\[(\d+)\]$} $name -> slice bit]} {
        dict lappend south [expr {$bit / 64}] [list [expr {($bit % 64) * 4 + $slice}] $name]
    } elseif {[regexp {^sp(\d+)_ecc\[(\d+)\]$} $name -> slice bit]} {
        dict lappend south 8 [list [expr {$bit * 4 + $slice}] $name]
    } elseif {[regexp {^sp(\d+)_(addr|tag|error)} $name -> slice]} {
        dict lappend south 9 [list $name $name]
    } elseif {[regexp {^sp\d+_} $name] || $name in {clk rst_n}} {
        dict lappend south control [list $name $name]
    } elseif {[regexp {^st_(data|ecc|header)\[(\d+)\]$} $name -> field bit]} {
        set offset [dict get {data 0 ecc 512 header 576} $field]
        lappend west_store [list [expr {$offset + $bit}] $name]
    } elseif {[regexp {^st_} $name]} {
        lappend west_store [list [expr {1000 + [string length $name]}] $name]
    } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> way chain]} {
        lappend west_scan [list [expr {$chain * 2 + ($way eq "out")}] $name]
    } elseif {$name eq "scan_en"} {
        set scan_enable $name
    } elseif {[regexp {^ahb_} $name] || $name in {hclk hresetn}} {
        lappend east [list $name $name]
    } else {
        error "port $name has no edge"
    }
}

# ============================================================================
# North and south, bit i of every plane and slice over the logic of bit i
# ============================================================================

set core_x0 $edge_margin
foreach {edge groups layers} [list north $north $north_layers south $south $south_layers] {
    dict for {column pairs} $groups {
        set names [by_key $pairs]
        if {$edge eq "south" && $column eq "control"} {
            set middle [expr {[llength $names] / 2}]
            set names [linsert [lsearch -all -inline -not -regexp $names {^(clk|rst_n)$}] $middle clk rst_n]
        }
        set left  [expr {$core_x0 + [dict get $column_x $column]}]
        set width [expr {$column eq "control" ? $control_width : $column_width}]
        spread $edge $names $left [expr {$left + $width}] $layers
    }
}

# ============================================================================
# West, store port over the link band and scan chains by height
# ============================================================================

set core_y0  $edge_margin
set core_top [expr {$core_y0 + $core_height}]
spread west [by_key $west_store] [expr {$core_y0 + $store_pin_low * $core_height}] $core_top $west_store_layer

set scan_names [by_key $west_scan]
set scan_names [linsert $scan_names [expr {[llength $scan_names] / 2}] $scan_enable]
spread west $scan_names $core_y0 $core_top $west_scan_layer

# ============================================================================
# East, AHB-Lite and its clock around mid-height
# ============================================================================

set east_names [by_key $east]
set east_span  [expr {[llength $east_names] * 0.5}]
set middle     [expr {$core_y0 + $core_height / 2}]
spread east $east_names [expr {$middle - $east_span / 2}] [expr {$middle + $east_span / 2}] $east_layers
