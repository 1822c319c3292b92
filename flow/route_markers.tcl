# ============================================================================
# route_markers.tcl
# Router markers left after detailed routing
# ============================================================================

# Any marker that the router reports stops the stage
proc check_route_markers {report stage} {
    set channel [open $report r]
    set text [read $channel]
    close $channel
    set count [regexp -all {violation type:} $text]
    puts "$stage: $count router markers"
    if {$count} {
        set first [string trim [lindex [regexp -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} $text] 0]]
        error "$stage: $count router markers left, first: [string map {\n " " \t ""} $first]"
    }
}
