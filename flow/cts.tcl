# ============================================================================
# cts.tcl
# Clock trees, macro taps and repair with propagated clocks
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads

read_db $flow_dir/3_place.odb
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ============================================================================
# Register files off the tree
# ============================================================================

# The tree builder would clock the register files on a tree of their own,
# far from the flops' latency. They leave it now and join their branch at an
# earlier tap once it is built.
set macro_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        dict set macro_nets [$inst getName] $pin [$iterm getNet]
        $iterm disconnect
    }
}

# ============================================================================
# Trees
# ============================================================================

# The bound keeps the builder from skewing registers on purpose for setup,
# which would come back as hold buffers on the port and shift paths.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_gate_clones \
    -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Register files on an earlier tap
# ============================================================================

# Clock nets below a net, through the buffers that the tree added
proc tree_below {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets {*}[tree_below [$out getNet]]
                }
            }
        }
    }
    return $nets
}

proc driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            return [get_property $pin arrival_max_rise]
        }
    }
    foreach bterm [$net getBTerms] {
        return [get_property [get_ports [$bterm getName]] arrival_max_rise]
    }
    return 0
}

proc sink_arrival {net} {
    set times {}
    foreach below [tree_below $net] {
        foreach iterm [$below getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                set pin [get_pins [[$iterm getInst] getName]/CLK]
                lappend times [get_property $pin arrival_max_rise]
            }
        }
    }
    if {![llength $times]} {
        return ""
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Each register file gets a buffer of its own, since its two clock pins load
# as much as a hundred flops; the buffer hangs on the tree net whose arrival
# leaves the register file about macro_clock_lead ahead of its branch's flops.
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $macro_clock_buffer]
set tap_report {}
set index 0
dict for {name pins} $macro_nets {
    set inst   [$block findInst $name]
    set branch [dict get $pins rclk]
    set target [sink_arrival $branch]
    set box    [$inst getBBox]
    set pin_x  [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set pin_y  [expr {([$box yMin] + [$box yMax]) / 2}]
    set best   $branch
    if {$target ne ""} {
        set target [expr {$target - $macro_clock_lead - $macro_buffer_delay}]
        set best_cost 1e30
        foreach net [tree_below $branch] {
            set arrival [driver_arrival $net]
            set distance 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [[$iterm getInst] getLocation] x y
                    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
                }
            }
            set cost [expr {abs($arrival - $target) + 0.05 * $distance}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $net
            }
        }
    }
    set buffer [odb::dbInst_create $block $tap_master macro_clock_tap_$index]
    # The net takes a name of its own: a netlist reader refuses a cell and a
    # wire of one name.
    set tap_net [odb::dbNet_create $block macro_clock_net_$index]
    $tap_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $tap_net
    foreach pin {rclk wclk} {
        [$inst findITerm $pin] connect $tap_net
    }
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    $buffer setLocation [expr {$pin_x + $side * round(2.0 * $dbu)}] $pin_y
    $buffer setPlacementStatus PLACED
    lappend tap_report [list $name $branch $buffer]
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# The guess of the buffer's delay can leave a register file too late; such a
# tap moves up the tree a level at a time
proc parent_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                return [[$inst findITerm A] getNet]
            }
        }
    }
    return ""
}

for {set pass 0} {$pass < $macro_tap_moves} {incr pass} {
    set moved 0
    foreach tap $tap_report {
        lassign $tap name branch buffer
        set lead [expr {[sink_arrival $branch] - [get_property [get_pins $name/rclk] arrival_max_rise]}]
        set input [$buffer findITerm A]
        set parent [parent_net [$input getNet]]
        if {$lead < $macro_clock_lead - 10 && $parent ne ""} {
            $input disconnect
            $input connect $parent
            incr moved
        }
    }
    if {!$moved} break
    estimate_parasitics -placement
}

# ============================================================================
# Branches and port registers near the mean arrival
# ============================================================================

# Port budgets count from the mean arrival of clk, so the registers on port
# paths must sit near it. The builder balances each gated branch on its own,
# and the register file taps load a slice's tree after it is built, so a
# branch gate or leaf clock gate can leave its registers a whole stage late.
# Such a driver moves up to the net above its input, one stage earlier, and
# the move stands only where it brings the farthest port register nearer.
source flow/port_registers.tcl

proc flop_clock_pin {inst} {
    get_pins [$inst getName]/CLK
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / max(1, [llength $pins])}
}

# Flops below a clock net, through buffers and clock gates
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match {DFF*} $master]} {
            lappend sinks $inst
        } elseif {[regexp {^(BUF|INV|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend sinks {*}[clock_sinks [$out getNet]]
                }
            }
        }
    }
    return $sinks
}

proc clock_parent {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    return ""
}

proc move_up {iterm} {
    set parent [clock_parent [$iterm getNet]]
    if {$parent eq ""} {
        return 0
    }
    $iterm disconnect
    $iterm connect $parent
    return 1
}

set clk_flops [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
        dict set clk_flops $pin 1
    }
}
set port_insts [dict create]
foreach inst [port_registers $block] {
    set pin [flop_clock_pin $inst]
    if {[dict exists $clk_flops $pin]} {
        dict set port_insts $pin $inst
    }
}
set clk_flops [dict keys $clk_flops]
set clk_ports [dict keys $port_insts]

# Farthest port register from the mean, the figure that every move must
# lower
proc port_offset {} {
    global clk_flops clk_ports
    set mean [mean_arrival $clk_flops]
    set times [lmap pin $clk_ports {get_property $pin arrival_max_rise}]
    expr {max([tcl::mathfunc::max {*}$times] - $mean, $mean - [tcl::mathfunc::min {*}$times])}
}

# A move stands if the moved registers come nearer the mean and the
# farthest port register moves no further away. Several branches can be
# equally late, and then no single move lowers the farthest one. Where the
# revision takes its branch moves together, each branch move that brings its
# own registers nearer stands for now, and the whole set is taken back unless
# the farthest port register came nearer.
proc distance {pins} {
    expr {abs([mean_arrival $pins] - [mean_arrival $::clk_flops])}
}

set moves_together [expr {$revision in $port_moves_together}]
set moved {}

proc try_move {iterm pins} {
    set before [distance $pins]
    set old_net [$iterm getNet]
    if {![move_up $iterm]} {
        return 0
    }
    estimate_parasitics -placement
    if {$::moves_together && [distance $pins] < $before - 1.0} {
        lappend ::moved [list $iterm $old_net]
        return 1
    }
    if {[port_offset] <= $::start_offset + 0.5 && [distance $pins] < $before - 1.0} {
        return 1
    }
    $iterm disconnect
    $iterm connect $old_net
    estimate_parasitics -placement
    return 0
}

proc settle_moves {count} {
    if {!$::moves_together || [llength $::moved] == 0} {
        return $count
    }
    if {[port_offset] < $::start_offset - 0.5} {
        set ::start_offset [port_offset]
        set ::moved {}
        return $count
    }
    foreach move [lreverse $::moved] {
        lassign $move iterm old_net
        $iterm disconnect
        $iterm connect $old_net
    }
    set ::moved {}
    estimate_parasitics -placement
    return 0
}

# A branch gate clocked near the root leaves its enable little time, and
# repair leaves the gates' threshold voltage as it finds it. Where the
# revision names a flavor, every branch gate takes it ahead of the moves,
# which then count with its delay.
if {[dict exists $branch_gate_flavor $revision]} {
    set flavor [dict get $branch_gate_flavor $revision]
    foreach inst [$block getInsts] {
        if {![regexp {^u_clk_ctrl\..*u_gate_\w+\.u_icg$} [$inst getName]]} continue
        regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] _ASAP7_75t_$flavor master
        replace_cell [$inst getName] $master
    }
    estimate_parasitics -placement
}

# Branch gates, latest branch first. Moves taken together can leave a
# branch a stage late still, so they repeat while a set stands.
set start_offset [port_offset]
set first_offset $start_offset
set branch_moves 0
for {set round 0} {$round < ($moves_together ? 3 : 1)} {incr round} {
    set mean [mean_arrival $clk_flops]
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match u_clk_ctrl* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
        set pins [lmap sink [clock_sinks [[$inst findITerm GCLK] getNet]] {flop_clock_pin $sink}]
        set late [expr {[mean_arrival $pins] - $mean}]
        if {$late > $branch_late_limit} {
            lappend candidates [list $late [$inst findITerm CLK] $pins]
        }
    }
    set moves 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        incr moves [try_move {*}[lrange $candidate 1 2]]
    }
    set moves [settle_moves $moves]
    incr branch_moves $moves
    if {$moves == 0} break
}
set moves_together 0

# Leaf drivers of the latest port registers, latest first
set mean [mean_arrival $clk_flops]
set leaf_nets [dict create]
dict for {pin inst} $port_insts {
    dict lappend leaf_nets [[$inst findITerm CLK] getNet] $pin
}
set candidates {}
dict for {net pins} $leaf_nets {
    set late [expr {[mean_arrival $pins] - $mean}]
    if {$late <= $port_late_limit} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            lappend candidates [list $late [$driver findITerm $input] $pins]
        }
    }
}
set leaf_moves 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    incr leaf_moves [try_move {*}[lrange $candidate 1 2]]
}
puts [format "port registers: %d on clk, farthest from the mean %.1f ps before and %.1f ps after %d branch and %d leaf moves" \
    [llength $clk_ports] $first_offset [port_offset] $branch_moves $leaf_moves]

# ============================================================================
# Scan chains by clock arrival
# ============================================================================

# Revision B keeps revision A's order, which its frozen netlist holds
if {$revision eq "A"} {
    source flow/scan_order.tcl
    estimate_parasitics -placement
}

# ============================================================================
# Port budgets on the built tree, and repair
# ============================================================================

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Inputs hold from the mean clock arrival, and a plane input bit feeds eight
# buffer entries, which hold repair would pad one by one. A chain of hold
# cells after the port serves them all. It is sized for the worst sink within
# the port's setup slack, and repair pads what remains.
set port_chains {}
foreach port [all_inputs -no_clocks] {
    set hold  [get_property $port slack_min]
    set setup [get_property $port slack_max]
    if {![string is double -strict $hold] || ![string is double -strict $setup] || $hold >= $hold_margin} continue
    set cells [expr {min(int(ceil(($hold_margin - $hold) / $port_delay_fast)), int(floor(($setup - $port_delay_reserve) / $port_delay_slow)))}]
    if {$cells > 0} {
        lappend port_chains [get_full_name $port] $cells
    }
}
# Hold cells serve the hold chains and hold repair alone. As setup repair's
# buffers they drove long wires with 300 ps slews.
unset_dont_use $hold_cells
set port_cells 0
foreach {name cells} $port_chains {
    set port_net [[$block findBTerm $name] getNet]
    set chain_net $port_net
    set port_buffer NULL
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [string match port_buffer* [[[lindex $loads 0] getInst] getName]]} {
        set port_buffer [[lindex $loads 0] getInst]
        set chain_net [[$port_buffer findITerm Y] getNet]
    }

    set net [get_nets [string map {\[ \\[ \] \\]} [$chain_net getName]]]
    for {set index 0} {$index < $cells} {incr index} {
        insert_buffer -buffer_cell $port_delay_cell -net $net -buffer_name port_delay -net_name port_delay
    }
    incr port_cells $cells
}
puts "port delay: [expr {[llength $port_chains] / 2}] ports, $port_cells cells"
estimate_parasitics -placement

set_dont_use $hold_cells
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
unset_dont_use $hold_cells
# The port paths alone need about a quarter of the cells as hold buffers,
# over the repair's default cap of a fifth.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set report [open $flow_dir/4_cts.taps.txt w]
foreach tap $tap_report {
    lassign $tap name branch buffer
    set net [[$buffer findITerm A] getNet]
    set macro_arrival [get_property [get_pins $name/rclk] arrival_max_rise]
    puts $report [format "%-36s %-32s macro %6.1f  branch flops %6.1f" $name [$net getName] $macro_arrival [sink_arrival $branch]]
}
close $report
report_worst_slack -max -digits 1  > $flow_dir/4_cts.slack.txt
report_worst_slack -min -digits 1 >> $flow_dir/4_cts.slack.txt
report_tns -digits 1              >> $flow_dir/4_cts.slack.txt
report_clock_skew -digits 1       >> $flow_dir/4_cts.slack.txt
report_design_area                >> $flow_dir/4_cts.slack.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $flow_dir/4_cts.paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $flow_dir/4_cts.paths.txt

write_db  $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
