# ============================================================================
# start_chains.tcl
# Scan chain order of revision A's final netlist
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads

set start_dir $::env(START_DIR)
read_verilog $start_dir/6_final.v
link_design $design

set block [ord::get_db_block]

# ============================================================================
# Chains from scan_out back to scan_in
# ============================================================================

# Hold and repair buffers, and the inverter pairs of repair, are passed
# through on a shift link. Any other cell, or a lone inverter, between two
# scan flops is an error, since the rebuilt netlist links them directly.
proc link_source {net {inversions 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop $inst $inversions]
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} $master kind]} {
            return [link_source [[$inst findITerm A] getNet] [expr {$inversions + ($kind in {INV CKINV})}]]
        }
        error "shift link [$net getName] is driven by [$inst getName] ($master)"
    }
    error "shift link [$net getName] has no driver"
}

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_out\[*}]]
set table [open $flow_dir/1_chains.txt w]
set chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set members {}
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while 1 {
        lassign [link_source $net] kind source inversions
        if {$inversions % 2} {
            error "chain $chain: an odd number of inverters drives [$net getName]"
        }
        if {$kind eq "port"} break
        set members [linsert $members 0 [$source getName]]
        set net [[$source findITerm SI] getNet]
    }
    if {$source ne "scan_in\[$chain\]"} {
        error "chain $chain starts at $source"
    }
    if {[llength $members] > $chain_limit} {
        error "chain $chain holds [llength $members] flops, over $chain_limit"
    }
    puts $table [list $chain {*}$members]
    incr chained [llength $members]
}
close $table

set flops [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]]
if {$chained != $flops} {
    error "chains hold $chained flops of $flops"
}
puts "start chains: $chains chains, $chained flops from $start_dir/6_final.v"
