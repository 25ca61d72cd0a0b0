# ============================================================================
# scan_swap.tcl
# Flops to scan flops, and scan enable to every gate
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$block findNet scan_en]

# Both kinds have only QN, so each flop keeps its name and its D, CLK and QN
# nets; SI stays open until the chains are stitched by location.
set swapped 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $old_master -> kind suffix]} continue
    if {![dict exists $scan_flop_map $kind]} {
        error "no scan flop for $old_master"
    }
    set master [$db findMaster [dict get $scan_flop_map $kind]$suffix]
    set name   [$inst getName]
    set nets   {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Inferred leaf gates come with a tied test enable
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_enable} {
        $enable disconnect
        $enable connect $scan_enable
    }
    incr gates
}

set plain {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan swap: $swapped flops, $gates clock gates on scan_en"
