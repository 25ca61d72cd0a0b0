# ============================================================================
# start_netlist.tcl
# Revision A's scan-inserted netlist without its repair cells
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads

# Revision A's synthesized netlist, swapped to scan flops as its floorplan
# did, then chained in the order of its final netlist. Tree, repair, hold and
# tie cells and any resizing of revision A stay behind.
set start_dir $::env(START_DIR)
read_verilog $start_dir/1_synth.v
link_design $design

source flow/scan_swap.tcl

# ============================================================================
# Chains of revision A
# ============================================================================

# The placeholder that drove a scan output goes once nothing reads it
proc release {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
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

set table [open $flow_dir/1_chains.txt]
set chained {}
while {[gets $table line] >= 0} {
    set members [lassign $line chain]
    set source [$block findNet "scan_in\[$chain\]"]
    foreach name $members {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "chain $chain: no flop $name in the synthesized netlist"
        }
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
        dict set chained $name $chain
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    $output connect $source
    release $old
}
close $table

set flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![dict exists $chained [$inst getName]]} {
        error "scan flop [$inst getName] is on no chain of revision A"
    }
    incr flops
}
if {$flops != [dict size $chained]} {
    error "chains name [dict size $chained] flops, the netlist holds $flops"
}

write_verilog $flow_dir/1_scan.v
puts "start netlist: $flops flops on the chains of $start_dir/6_final.v"
