# ============================================================================
# port_registers.tcl
# Registers that launch to or capture from a port
# ============================================================================

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [string match {[DS]FF*} [$master getName]] || [string match SDF* [$master getName]]}
}

# Registers and register files that a net reaches through logic, forward
# from its loads or backward from its driver. A clock gate ends the search,
# since an enable is no data path.
proc registers_of {net forward} {
    set found {}
    set seen [dict create]
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$forward != [$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match ICG* [[$inst getMaster] getName]]} continue
                if {[is_register $inst]} {
                    lappend found $inst
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
                    if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Flops on a port path, scan ports and clocks aside, as instances
proc port_registers {block} {
    set found [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || [string match scan_* $name] || $name in {clk hclk}} continue
        foreach inst [registers_of [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]] {
            if {![[$inst getMaster] isBlock]} {
                dict set found [$inst getName] $inst
            }
        }
    }
    dict values $found
}
