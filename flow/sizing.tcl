# ============================================================================
# sizing.tcl
# Drivers of nets over a limit sized up a step
# ============================================================================

# Next size of an inverter or buffer, within its family and flavour, or of
# another cell of the library: the next drive strength of the same function
# and flavour that the layout may use
proc stronger {master} {
    set steps {
        INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13
        BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f
    }
    if {![regexp {^([A-Z0-9]+x[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
        return ""
    }
    set index [lsearch -exact $steps $size]
    if {$index >= 0} {
        set next [lindex $steps [expr {$index + 1}]]
        if {[string range $next 0 2] ne [string range $size 0 2]} {
            return ""
        }
        return ${next}_$flavour
    }
    if {[string match {INV*} $size] || [string match {BUF*} $size]
            || ![regexp {^([A-Z0-9]+)x([0-9]+(?:p[0-9]+)?)$} $size -> function drive]} {
        return ""
    }
    set drive [string map {p .} $drive]
    set best ""
    set best_drive Inf
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {![regexp "^${function}x(\[0-9\]+(?:p\[0-9\]+)?)_${flavour}\$" $name -> other]} {
                continue
            }
            set other [string map {p .} $other]
            set usable 1
            foreach pattern $::layout_dont_use {
                if {[string match $pattern $name]} {
                    set usable 0
                }
            }
            if {$usable && $other > $drive && $other < $best_drive} {
                set best $name
                set best_drive $other
            }
        }
    }
    return $best
}

# Sizes up the driver of every net with a pin in the violator report given,
# or in the current one, and returns the cells it changed or added. The
# scan nets count, as in the repairs.
proc size_violating_drivers {{violators ""}} {
    if {$violators eq ""} {
        foreach mode {slow fast} {
            set_mode $mode
            unset_case_analysis [get_ports {scan_en scan_mode}]
        }
        set_mode slow
        with_output_to_variable violators { report_check_types -max_slew -max_capacitance -max_fanout -violators }
        foreach mode {slow fast} {
            set_mode $mode
            set_case_analysis 0 [get_ports {scan_en scan_mode}]
        }
        set_mode slow
    }
    set drivers {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $violators] {
        set net [$::block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
    }
    set changed {}
    foreach inst [lsort -unique $drivers] {
        set master [stronger [[$inst getMaster] getName]]
        if {$master ne ""} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            lappend changed $inst
            continue
        }

        # A driver at its largest size gets a BUFx8 beside it, which takes
        # over the net's loads and the detour that they cost
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            lassign [$inst getLocation] x y
            set name [string map {\\ "" [ _ ] _ . _ / _ $ _} [$net getName]]
            insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets [$net getName]] \
                -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
                -buffer_name sizebuf_$name -net_name sizebuf_$name
            set buffer [[[$inst findITerm [[$iterm getMTerm] getName]] getNet] getITerms]
            foreach load $buffer {
                if {![$load isOutputSignal] && [string match sizebuf_* [[$load getInst] getName]]} {
                    lappend changed [$load getInst]
                }
            }
            lappend changed $inst
        }
    }
    return $changed
}
