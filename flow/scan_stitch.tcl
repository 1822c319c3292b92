# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location per clock domain
# ============================================================================

source flow/open.tcl

set clock_ports [dict keys $scan_chains]

# Clock port that reaches a clock pin, through buffers and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Scan flip-flops by domain
# ----------------------------------------------------------------------------

foreach clock $clock_ports {
    set flops($clock) {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock ni $clock_ports} {
        error "[$inst getName] is clocked from '$clock', which has no chain"
    }
    set box [$inst getBBox]
    lappend flops($clock) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A domain's flip-flops are cut into as many strips of equal count from west
# to east as it has chains. Each chain runs north through the west half of
# its strip and back south through the east half, snaking across bands, so
# that it starts and ends near the scan pins on the south edge.
proc snake {flops band north} {
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$north} {
        set keys [lreverse $keys]
    }
    set order {}
    set eastward 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        set eastward [expr {!$eastward}]
        lappend order {*}[lmap flop $row { lindex $flop 0 }]
    }
    return $order
}

set band [expr {round($scan_band * $dbu)}]
set chain 0
set chains {}
foreach {clock count} $scan_chains {
    set sorted [lsort -integer -index 1 $flops($clock)]
    set total [llength $sorted]
    if {$total < $count} {
        error "$clock has $total scan flip-flops for $count chains"
    }
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set half [expr {($first + $last + 1) / 2}]
        set order [concat \
            [snake [lrange $sorted $first [expr {$half - 1}]] $band 1] \
            [snake [lrange $sorted $half $last] $band 0]]
        lappend chains [list $chain $clock $order]
        incr chain
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Returns the net on an output pin, made if the pin has none
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName].$pin"]
        $iterm connect $net
    }
    return $net
}

set report [open [file join $::env(REPORTS) scan_chains.txt] w]
puts $report [format "%-6s %-9s %7s  %-40s %s" chain clock length first last]
foreach entry $chains {
    lassign $entry chain clock order

    # Chain input from scan_in
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
    }

    # scan_out is tied low until now: the tie cell goes
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    $port connect $net

    puts $report [format "%-6d %-9s %7d  %-40s %s" $chain $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

save_stage
