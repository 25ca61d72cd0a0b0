# ============================================================================
# scan_order.tcl
# Scan chains reordered by clock arrival on the tree
# ============================================================================

# A shift link from Q straight to SI holds only while the capturing flop is
# clocked no more than about 25 ps after the launching one. Chains stitched by
# location cross leaf nets of the tree at every few flops, and hold repair
# then pads some 16,000 links. Inside each chain the flops of one leaf net now
# follow each other, so that only the step from one leaf net to the next can
# need padding. Leaf nets keep the chain's route: east along the lower half,
# west along the upper. The first and last flop keep their places.

set block [ord::get_db_block]

# Flop or port behind a net, through buffers that setup repair added
proc shift_source {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return $inst
        }
        if {[regexp {^(BUF|HB)} $master]} {
            return [shift_source [[$inst findITerm A] getNet]]
        }
    }
    return ""
}

set next_of {}
set heads {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [shift_source [[$inst findITerm SI] getNet]]
    if {$source eq ""} {
        lappend heads $inst
    } else {
        dict set next_of $source $inst
    }
}

set dbu [$block getDbUnitsPerMicron]
set moved_links 0
set flop_count 0
set length_before 0.0
set length_after 0.0
foreach head $heads {
    set members [list $head]
    while {[dict exists $next_of [lindex $members end]]} {
        lappend members [dict get $next_of [lindex $members end]]
    }
    incr flop_count [llength $members]
    if {[llength $members] < 4} continue

    # Leaf nets by their centre on the chain's route
    set middle [lrange $members 1 end-1]
    set heights [lsort -integer [lmap inst $middle { lindex [$inst getLocation] 1 }]]
    set middle_y [lindex $heights [expr {[llength $heights] / 2}]]
    set leaves {}
    foreach inst $middle {
        dict lappend leaves [[$inst findITerm CLK] getNet] [list $inst {*}[$inst getLocation]]
    }
    set east {}
    set west {}
    dict for {leaf items} $leaves {
        set x [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / [llength $items]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / [llength $items]}]
        if {$y < $middle_y} {
            lappend east [list $x [lmap item [lsort -integer -index 1 $items] { lindex $item 0 }]]
        } else {
            lappend west [list $x [lmap item [lsort -integer -decreasing -index 1 $items] { lindex $item 0 }]]
        }
    }
    set order [list $head]
    foreach group [concat [lsort -real -index 0 $east] [lsort -real -decreasing -index 0 $west]] {
        lappend order {*}[lindex $group 1]
    }
    lappend order [lindex $members end]

    foreach list {members order} total {length_before length_after} {
        foreach first [lrange [set $list] 0 end-1] second [lrange [set $list] 1 end] {
            lassign [$first getLocation] x0 y0
            lassign [$second getLocation] x1 y1
            set $total [expr {[set $total] + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        }
    }

    for {set index 1} {$index < [llength $order]} {incr index} {
        set inst   [lindex $order $index]
        set source [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
        set pin    [$inst findITerm SI]
        if {[$pin getNet] eq $source} continue
        $pin disconnect
        $pin connect $source
        incr moved_links
    }
}
if {$flop_count != [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]]} {
    error "scan order: chains hold $flop_count flops, not every scan flop"
}

# Buffers left driving nothing
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        set again 1
    }
}

puts "scan order: [llength $heads] chains, $flop_count flops, $moved_links links moved, $removed buffers removed, links [format %.0f $length_before] um before and [format %.0f $length_after] um after"
