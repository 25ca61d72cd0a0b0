# ============================================================================
# start_netlist.tcl
# Revision A's closing netlist without tree, hold and port cells
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads

# Revision A's final netlist keeps the logic that its repair rebuilt and
# sized, which revision B may size and buffer but not rebuild. Physical
# cells, the clock tree, hold cells and port buffers belong to A's layout and
# are built again.
set start_dir $::env(START_DIR)
read_verilog $start_dir/6_final.v
link_design $design

set block [ord::get_db_block]

# ============================================================================
# Physical cells
# ============================================================================

set physical 0
foreach inst [$block getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr physical
    }
}

# ============================================================================
# Tree, hold and port cells
# ============================================================================

# A removed buffer joins its output net to its input net, ports included
proc bypass {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$output getBTerms]] > 0 && [llength [$input getBTerms]] > 0} {
        error "[$input getName] and [$output getName] both hold a port"
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

set layout_cells {^(clkbuf_|macro_clock_tap|hold|port_delay|port_buffer)}
set bypassed 0
foreach inst [$block getInsts] {
    if {![regexp $layout_cells [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
        error "[$inst getName] ($master) is no buffer"
    }
    bypass $inst
    incr bypassed
}

# ============================================================================
# Repair buffers and inverter pairs
# ============================================================================

# Revision A's repair buffered its nets for A's placement, and setup repair
# here takes no buffer out. Its buffers go, and each inverter whose loads
# are all repair inverters goes with them, the pairs joined.
set repair_cells {^(rebuffer|load_slew)}
set repaired 0
foreach inst [$block getInsts] {
    if {[regexp $repair_cells [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        bypass $inst
        incr repaired
    }
}

proc repair_inverter {inst} {
    expr {[regexp $::repair_cells [$inst getName]] && [string match INV* [[$inst getMaster] getName]]}
}

set changed 1
while {$changed} {
    set changed 0
    set gone [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $gone $inst] || ![repair_inverter $inst]} continue
        set output [[$inst findITerm Y] getNet]
        set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength [$output getBTerms]] > 0 || [llength $loads] == 0} continue
        if {[llength [lmap load $loads { expr {[repair_inverter $load] ? [continue] : $load} }]] > 0} continue
        set input [[$inst findITerm A] getNet]
        foreach load $loads {
            set joined [[$load findITerm Y] getNet]
            dict set gone $load 1
            odb::dbInst_destroy $load
            foreach bterm [$joined getBTerms] {
                $bterm disconnect
                $bterm connect $input
            }
            foreach iterm [$joined getITerms] {
                $iterm disconnect
                $iterm connect $input
            }
            odb::dbNet_destroy $joined
            incr repaired
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr repaired
        set changed 1
    }
}

source flow/scan_swap.tcl

# ============================================================================
# Chains of revision A
# ============================================================================

# Each chain, walked back from its scan output through repair buffers and
# inverter pairs, must hold the flops of revision A's chain table in order.
proc shift_source {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return [list flop $inst]
        }
        return [shift_source [[$inst findITerm A] getNet]]
    }
    error "shift link [$net getName] has no driver"
}

set table [open $flow_dir/1_chains.txt]
set chained {}
while {[gets $table line] >= 0} {
    set members [lassign $line chain]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set found {}
    while 1 {
        lassign [shift_source $net] kind source
        if {$kind eq "port"} break
        set found [linsert $found 0 [$source getName]]
        set net [[$source findITerm SI] getNet]
    }
    if {$source ne "scan_in\[$chain\]" || $found ne $members} {
        error "chain $chain differs from revision A's"
    }
    foreach name $members {
        dict set chained $name $chain
    }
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

write_verilog $flow_dir/1_scan.v
puts "start netlist: $physical physical cells, $bypassed tree, hold and port cells and $repaired repair cells removed, $flops flops on the chains of $start_dir/6_final.v"
