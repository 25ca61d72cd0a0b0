# ============================================================================
# scan_stitch.tcl
# Scan chains by location and clock domain
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock source behind a net, through clock gates, buffers and inverters: the
# branch gate of clk_ctrl where there is one, else the clock port
proc clock_source {net} {
    global source_of
    if {[info exists source_of($net)]} {
        return $source_of($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^u_clk_ctrl\..*u_gate_\w+\.u_icg$} [$inst getName]]} {
                set source [$inst getName]
            } elseif {[string match ICG* $master]} {
                set source [clock_source [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set source [clock_source [[$inst findITerm A] getNet]]
            }
        }
    }
    set source_of($net) $source
    return $source
}

# Flops by clock branch; hclk has no branch gates
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq ""} {
        error "scan flop [$inst getName] has no clock port behind it"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $source [list $inst $x $y]
}
if {![dict exists $flops hclk]} {
    error "no hclk flops for the last chain"
}
set config [dict get $flops hclk]
dict unset flops hclk

# Joins flops into one chain from port scan_in[chain] to scan_out[chain]
proc stitch {chain members} {
    global block chain_limit
    if {[llength $members] > $chain_limit} {
        error "chain $chain holds [llength $members] flops, over $chain_limit"
    }
    set source [$block findNet "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    $output connect $source
    release $old
}

# The placeholder that drove a scan output goes once nothing reads it
proc release {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] in {POWER GROUND}} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {$input ne "NULL"} {
                release $input
            }
        }
    }
    odb::dbNet_destroy $net
}

# A chain must not end on the first stage of a synchronizer
proc settle_end {members} {
    set last [lindex $members end]
    if {[string match *stage1* [$last getName]] && [llength $members] > 1} {
        set members [lreplace $members end-1 end $last [lindex $members end-1]]
    }
    return $members
}

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
set mesh_chains [expr {$chains - 1}]

# Chains never leave a clock branch, so that neighbours in a chain share
# their latency. Branches get chains by their share of the mesh flops.
set mesh_count 0
dict for {source members} $flops {
    incr mesh_count [llength $members]
}
set shares {}
dict for {source members} $flops {
    dict set shares $source [expr {max(1, int(ceil(double([llength $members]) / $chain_limit)))}]
}
while {[tcl::mathop::+ {*}[dict values $shares]] < $mesh_chains} {
    set best ""
    dict for {source members} $flops {
        set load [expr {double([llength $members]) / [dict get $shares $source]}]
        if {$best eq "" || $load > $best_load} {
            set best $source
            set best_load $load
        }
    }
    dict incr shares $best
}
if {[tcl::mathop::+ {*}[dict values $shares]] > $mesh_chains} {
    error "the clock branches need more than $mesh_chains chains"
}

# Within a branch, horizontal strips from south to north, one a chain. Each
# runs east along the lower half of its strip and back west along the upper.
set strips {}
dict for {source members} $flops {
    set members [lsort -integer -index 2 $members]
    set count [llength $members]
    set parts [dict get $shares $source]
    for {set part 0} {$part < $parts} {incr part} {
        set strip [lrange $members [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
        set half  [expr {[llength $strip] / 2}]
        set out   [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set back  [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
        set height [expr {[tcl::mathop::+ {*}[lmap item $strip { lindex $item 2 }]] / [llength $strip]}]
        lappend strips [list $height [lmap item [concat $out $back] { lindex $item 0 }]]
    }
}

# Chain numbers rise with height, as their pins do on the west edge
set chain 0
foreach strip [lsort -real -index 0 $strips] {
    stitch $chain [settle_end [lindex $strip 1]]
    incr chain
}

# Configuration flops: the last chain, west to east
set config [lsort -integer -index 1 $config]
stitch $mesh_chains [settle_end [lmap item $config { lindex $item 0 }]]

puts "scan stitch: $mesh_count mesh flops in $mesh_chains chains over [dict size $flops] branches, [llength $config] configuration flops in one"
