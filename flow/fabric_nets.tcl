# ============================================================================
# fabric_nets.tcl
# Nets of the fabric pass-through bus
# ============================================================================

# Every net forward from a fab_* input or a stage register output, through
# buffers and gates, up to the next register or a fab_* output. Going only
# forward keeps the stages' reset and scan nets out.
proc fabric_bus_nets {} {
    set found {}
    set queue {}
    foreach bterm [$::block getBTerms] {
        if {[string match fab_* [$bterm getName]] && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    foreach inst [$::block getInsts] {
        if {[string match u_fab.* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend queue [$iterm getNet]
                }
            }
        }
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend queue [$other getNet]
                }
            }
        }
    }
    dict values $found
}
