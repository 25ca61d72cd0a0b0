# ============================================================================
# eco1.tcl
# Plane mask change on a released routed database
# ============================================================================

source flow/settings.tcl
source flow/eco1_settings.tcl
source flow/libraries.tcl
set_thread_count $threads

set plan_path $::env(ECO1_PLAN)
set out_dir   $::env(ECO1_OUT)

read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $plan_path
set report [open $out_dir/7_eco1.txt w]

proc fail {message} {
    error "eco1: $message"
}

proc must_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc must_iterm {path} {
    set split [string last / $path]
    set inst [must_inst [string range $path 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $path [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        fail "no pin $path"
    }
    return $iterm
}

# ============================================================================
# Start state
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/7_eco1.start.spef
read_spef  $out_dir/7_eco1.start.spef
proc worst {kind} {
    expr {[sta::worst_slack_cmd $kind] * 1e12}
}
puts $report [format "start   setup %8.1f  hold %8.1f" [worst max] [worst min]]

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# ============================================================================
# Nets of the plan
# ============================================================================

# New outputs get nets named after their cell
set new_nets {}
proc new_net {name} {
    global block new_nets
    if {![dict exists $new_nets $name]} {
        set net_name "eco1_net_[regsub -all {[^A-Za-z0-9_]} $name _]"
        if {[$block findNet $net_name] ne "NULL"} {
            fail "net $net_name exists already"
        }
        dict set new_nets $name [odb::dbNet_create $block $net_name]
    }
    return [dict get $new_nets $name]
}

# A port's net, its buffer's output for an input, or the input of the cell
# that drives an output
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    return [$bterm getNet]
}

proc single_load {net} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} {
        fail "[$net getName] has [llength $loads] loads, not one"
    }
    return [lindex $loads 0]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "[$net getName] has no driving cell"
}

proc resolve {reference} {
    set kind [lindex [dict keys $reference] 0]
    set value [dict get $reference $kind]
    switch -- $kind {
        new {
            return [new_net $value]
        }
        pin - input {
            set net [[must_iterm $value] getNet]
            if {$net eq "NULL"} {
                fail "pin $value is not connected"
            }
            return $net
        }
        port_buffered {
            set buffer [[single_load [port_net $value]] getInst]
            if {![string match BUF* [[$buffer getMaster] getName]]} {
                fail "port $value has no buffer"
            }
            return [[$buffer findITerm Y] getNet]
        }
        port_input {
            set driver [[driver_of [port_net $value]] getInst]
            if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
                fail "port $value is not driven by a buffer"
            }
            return [[$driver findITerm A] getNet]
        }
    }
    fail "unknown reference $reference"
}

# Resolve every reference before the first edit, so that the edits never
# read a net that an earlier edit moved
set resolved {}
foreach entry [concat [dict get $plan registers] [dict get $plan cells]] {
    set name [dict get $entry name]
    set pins [expr {[dict exists $entry pins] ? [dict get $entry pins] : [dict create D [dict get $entry D]]}]
    dict for {pin reference} $pins {
        dict set resolved $name $pin [resolve $reference]
    }
}
set rewire_pins {}
foreach entry [dict get $plan rewires] {
    if {[dict exists $entry port_input]} {
        set driver [[driver_of [port_net [dict get $entry port_input]]] getInst]
        lappend rewire_pins [list [$driver findITerm A] [resolve [dict get $entry net]]]
    } else {
        lappend rewire_pins [list [must_iterm [dict get $entry pin]] [resolve [dict get $entry net]]]
    }
}

# ============================================================================
# Netlist change
# ============================================================================

# Nets whose pins change lose their wires
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
    }
}

proc master {name} {
    global db
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        fail "no cell $name"
    }
    return $master
}

proc connect {iterm net} {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# The gate or port behind a clock pin, through the tree's buffers
set root_of {}
proc clock_root {net} {
    global root_of
    set start $net
    if {[dict exists $root_of $start]} {
        return [dict get $root_of $start]
    }
    while 1 {
        if {[llength [$net getBTerms]] > 0} {
            set root [[lindex [$net getBTerms] 0] getName]
            break
        }
        set inst [[driver_of $net] getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            set root [$inst getName]
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    dict set root_of $start $root
    return $root
}

proc centre {names} {
    set xs {}
    set ys {}
    foreach name $names {
        lassign [[must_inst $name] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc placed_near {entry} {
    if {[dict exists $entry near]} {
        return [dict get $entry near]
    }
    return [list [dict get $entry clock_like]]
}

# Leaf nets of the clock tree by the gate or port behind them, with the
# place of the buffer that drives each
set leaves {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [$clock getNet]
    if {$net eq "NULL"} continue
    set root [clock_root $net]
    if {![dict exists $leaves $root [$net getName]]} {
        set driver [driver_of $net]
        dict set leaves $root [$net getName] [list $net {*}[[$driver getInst] getLocation]]
    }
}

# Registers, each on the leaf net nearest its place among those behind the
# clock gate or port of a released register that the synthesis clocks with
# it, and on the scan enable of the register it follows in its chain
set new_insts {}
foreach entry [dict get $plan registers] {
    set name [dict get $entry name]
    set inst [odb::dbInst_create $block [master [dict get $entry master]] $name]
    set like [must_inst [dict get $entry clock_like]]
    set root [clock_root [[$like findITerm CLK] getNet]]
    lassign [centre [placed_near $entry]] x y
    set best ""
    dict for {leaf item} [dict get $leaves $root] {
        lassign $item net lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    connect [$inst findITerm CLK] $best
    connect [$inst findITerm D] [dict get $resolved $name D]
    connect [$inst findITerm QN] [new_net $name]
    dict set new_insts $name $inst
}

foreach entry [dict get $plan cells] {
    set name [dict get $entry name]
    set inst [odb::dbInst_create $block [master [dict get $entry master]] $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            connect $iterm [new_net $name]
        }
    }
    dict for {pin net} [dict get $resolved $name] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "cell $name has no pin $pin"
        }
        connect $iterm $net
    }
    dict set new_insts $name $inst
}

foreach pair $rewire_pins {
    lassign $pair iterm net
    connect $iterm $net
}

# Cells left without loads by the moved pins go, with their nets
set removed 0
foreach name [dict get $plan removes] {
    set inst [must_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[$load getInst] getName] ni [dict get $plan removes]} {
                    fail "[$net getName] of removed cell $name still has the load [[$load getInst] getName]"
                }
            }
        }
        touch $net
    }
    odb::dbInst_destroy $inst
    incr removed
}
dict for {name net} $touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}

# ============================================================================
# Scan
# ============================================================================

# Shift source of an SI pin, through the buffers and hold cells of the link
proc shift_source {net} {
    set iterm [driver_of $net]
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return [shift_source [[$inst findITerm A] getNet]]
    }
    return $inst
}

set followers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $new_insts [$inst getName]]} continue
    set si [[$inst findITerm SI] getNet]
    if {$si eq "NULL" || [llength [$si getBTerms]] > 0} continue
    if {[catch {shift_source $si} source]} continue
    dict set followers [$source getName] $inst
}

# The new registers go right behind a released register; the link to its
# follower, with the hold cells that the release gave it, then starts at the
# last new register, which shares the released register's kind of clock
foreach group [dict get $plan scan] {
    set after [must_inst [dict get $group after]]
    if {![dict exists $followers [$after getName]]} {
        fail "[$after getName] has no follower in its chain"
    }
    set follower [dict get $followers [$after getName]]
    set start [$follower findITerm SI]
    while 1 {
        set driver [[driver_of [$start getNet]] getInst]
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        set start [$driver findITerm A]
    }
    set link [[$after findITerm QN] getNet]
    if {[$start getNet] ne $link} {
        fail "the link from [$after getName] to [$follower getName] does not start at its output"
    }
    set enable [[$after findITerm SE] getNet]
    foreach name [dict get $group registers] {
        set inst [dict get $new_insts $name]
        connect [$inst findITerm SI] $link
        connect [$inst findITerm SE] $enable
        set link [[$inst findITerm QN] getNet]
    }
    connect $start $link
    puts $report "scan    [llength [dict get $group registers]] registers after [$after getName], before [$follower getName]"
}

# ============================================================================
# Clock of each new register
# ============================================================================

foreach entry [dict get $plan registers] {
    set inst [dict get $new_insts [dict get $entry name]]
    set like [must_inst [dict get $entry clock_like]]
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ne [clock_root [[$like findITerm CLK] getNet]]} {
        fail "[$inst getName] is clocked from $root, not from the clock of [$like getName]"
    }
    puts $report "clock   [$inst getName] [[[$inst findITerm CLK] getNet] getName] from $root"
}

# ============================================================================
# Placement
# ============================================================================

# Each new cell starts at the centre of the cells it joins
# Fill gives way to the new cells and is put back once they are placed;
# gaps that no new cell takes get the same fill cells again
set fill_before [llength [lmap inst [$block getInsts] { expr {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] ? $inst : [continue]} }]]
remove_fillers

# Cells that share a centre are set side by side
set taken {}
foreach entry [concat [dict get $plan registers] [dict get $plan cells]] {
    set inst [dict get $new_insts [dict get $entry name]]
    lassign [centre [placed_near $entry]] x y
    set width [[$inst getMaster] getWidth]
    set key "$x,$y"
    set offset [expr {[dict exists $taken $key] ? [dict get $taken $key] : 0}]
    dict set taken $key [expr {$offset + $width}]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_insts [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $eco1_max_move
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr moved
    }
}
if {$moved > 0} {
    fail "$moved released cells moved in legalizing"
}
puts $report "cells   [dict size $new_insts] added, $removed removed, $moved moved"

# ============================================================================
# Incremental route
# ============================================================================

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $report "nets    [dict size $touched] rerouted"

filler_placement $fill_cells
global_connect
check_placement
global_route -end_incremental -congestion_report_file $out_dir/7_eco1.congestion.rpt
detailed_route -output_drc $out_dir/7_eco1.drc.rpt -droute_end_iter $route_iterations -verbose 0

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/7_eco1.route.spef
read_spef  $out_dir/7_eco1.route.spef
set setup_routed [worst max]
set hold_routed  [worst min]
puts $report [format "routed  setup %8.1f  hold %8.1f" $setup_routed $hold_routed]

# ============================================================================
# Repair of the changed nets
# ============================================================================

# Every cell and net outside the change is held, so that repair can only
# size or buffer what the change added or rewired. A round repairs the
# extracted layout, places the repair cells, and routes their nets.
set round 0
while {($setup_routed < $eco1_setup_floor || $hold_routed < $eco1_hold_floor) && $round < $eco1_rounds} {
    incr round
    set before_repair {}
    foreach inst [$block getInsts] {
        dict set before_repair [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $new_insts [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
            $net setDoNotTouch 1
        }
    }

    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco1_setup_margin -skip_buffer_removal
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco1_hold_margin
    set_dont_use $hold_cells

    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }

    # Repair legalizes around the cells it adds and may shift released
    # neighbours by a few sites; they go back to their places, and the
    # legalizing below moves the new cells instead
    set returned 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        lassign [dict get $before $name] master x y
        if {[list $x $y] ne [$inst getLocation]} {
            $inst setLocation $x $y
            incr returned
        }
    }
    puts $report "repair  round $round, $returned released cells put back"

    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $eco1_max_move
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set repaired {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_repair $name] && [dict get $before_repair $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        if {![dict exists $before_repair $name]} {
            dict set new_insts $name $inst
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set repaired [$net getName] $net
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $repaired {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts $report "repair  round $round, [dict size $repaired] nets rerouted"

    filler_placement $fill_cells
    global_connect
    check_placement
    global_route -end_incremental -congestion_report_file $out_dir/7_eco1.congestion.rpt
    detailed_route -output_drc $out_dir/7_eco1.drc.rpt -droute_end_iter $route_iterations -verbose 0

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/7_eco1.route.spef
    read_spef  $out_dir/7_eco1.route.spef
    set setup_routed [worst max]
    set hold_routed  [worst min]
    puts $report [format "round   setup %8.1f  hold %8.1f" $setup_routed $hold_routed]
}

# No released cell may have moved or changed its size
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr moved
        puts $report "moved   $name"
    }
}
if {$moved > 0} {
    fail "$moved released cells moved or changed size in the repair rounds"
}

# ============================================================================
# Outputs beside the release
# ============================================================================

write_db      $out_dir/7_eco1.odb
write_def     $out_dir/7_eco1.def
write_verilog $out_dir/7_eco1.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/7_eco1.spef
read_spef  $out_dir/7_eco1.spef
puts $report [format "final   setup %8.1f  hold %8.1f" [worst max] [worst min]]
close $report
write_sdc $out_dir/7_eco1.sdc
report_worst_slack -max -digits 1  > $out_dir/7_eco1.slack.txt
report_worst_slack -min -digits 1 >> $out_dir/7_eco1.slack.txt
report_tns -digits 1              >> $out_dir/7_eco1.slack.txt
report_design_area                >> $out_dir/7_eco1.slack.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out_dir/7_eco1.paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $out_dir/7_eco1.paths.txt
