# ============================================================================
# model_check.tcl
# Port timing of the routed block for the model check
# ============================================================================

source [file join $::env(GRADE_DIR) kit.tcl]

set views  $::env(VIEWS_DIR)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set role   [dict get {ss slow ff fast} $corner]

# Transitions at the pins and the output load of the comparison, which
# tests/model_check.py reads back from the table
set clock_slew 30.0
set data_slew  20.0
set load       4.0

# ----------------------------------------------------------------------------
# Block at the corner
# ----------------------------------------------------------------------------

foreach lib [concat $grade_libs(LVT,$role) $grade_libs(SLVT,$role) $grade_macro_libs] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# The models' constraints with every port delay at 0, so that a slack reads
# as a check or a clock-to-output time from the clock pin
set channel [open [file join $::env(REPORTS) model_func.sdc] r]
set text [read $channel]
close $channel
regsub -all -line {^(set_(input|output)_delay) [-0-9.]+ } $text {\1 0.0 } text
set zero_sdc [file join $::env(REPORTS) model_check_$corner.sdc]
set channel [open $zero_sdc w]
puts -nonewline $channel $text
close $channel

set clock_tree_built  1
set grade_corner_role $role
read_sdc $zero_sdc
source [file join $views ${design}_grade.tcl]
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk_core clk_cfg clk_fab}} {
        lappend data_inputs $port
    }
}
set_input_transition $clock_slew [get_ports {clk_core clk_cfg clk_fab}]
set_input_transition $data_slew $data_inputs
set_load -pin_load $load [all_outputs]

read_spef [file join $views ${design}_$corner.spef]

# ----------------------------------------------------------------------------
# Checks at the inputs, times at the outputs
# ----------------------------------------------------------------------------

# For a path from the clock edge at time 0 to a check at edge T, a set-up
# slack S means that the data must arrive T - S after the edge, and a hold
# slack that it must stay until -S - T. An output's late time is T - S
# against its set-up check and its early time S + T against its hold check.
proc port_rows {port direction} {
    set rows {}
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach {check delay} {setup max hold min} {
            if {$direction eq "in"} {
                set kind $check
                set ends [find_timing_paths -${edge}_from $port -path_delay $delay \
                    -group_path_count 20 -endpoint_path_count 1]
            } else {
                set kind [dict get {setup late hold early} $check]
                set ends [find_timing_paths -${edge}_to $port -path_delay $delay \
                    -group_path_count 20 -endpoint_path_count 1]
            }

            # Set-up checks and late times keep the largest value, hold
            # checks the largest requirement and early times the smallest
            set worst {}
            foreach end $ends {
                if {$direction eq "in" ? ![$end is_check] : ![$end is_output_delay]} {
                    continue
                }
                set slack [sta::time_sta_ui [$end slack]]
                set target [sta::time_sta_ui [$end target_clk_time]]
                switch $kind {
                    setup { set clock [get_name [$end target_clk]]; set value [expr {$target - $slack}] }
                    hold  { set clock [get_name [$end target_clk]]; set value [expr {-$slack - $target}] }
                    late  { set clock [get_name [$end source_clk]]; set value [expr {$target - $slack}] }
                    early { set clock [get_name [$end source_clk]]; set value [expr {$slack + $target}] }
                }
                if {[dict exists $worst $clock]} {
                    set value [expr {$kind eq "early" ? min($value, [dict get $worst $clock]) : max($value, [dict get $worst $clock])}]
                }
                dict set worst $clock $value
            }
            dict for {clock value} $worst {
                lappend rows [format "%-22s %-3s %-8s %-5s %-4s %9.2f" $name $direction $clock $kind $edge $value]
            }
        }
    }
    return $rows
}

set rows {}
foreach port $data_inputs {
    lappend rows {*}[port_rows $port in]
}
foreach port [all_outputs] {
    lappend rows {*}[port_rows $port out]
}

# Earliest and latest latency from each clock pin to its register clock pins
foreach clock {clk_core clk_cfg clk_fab} {
    with_output_to_variable text { report_clock_latency -clock $clock -digits 3 }
    set edge ""
    foreach line [split $text \n] {
        regexp {^(rise|fall) -> } $line -> edge
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> earliest latest]} {
            lappend rows [format "%-22s %-3s %-8s %-5s %-4s %9.2f" $clock clk $clock early $edge $earliest]
            lappend rows [format "%-22s %-3s %-8s %-5s %-4s %9.2f" $clock clk $clock late $edge $latest]
        }
    }
}

set channel [open [file join $::env(REPORTS) model_check_$corner.txt] w]
puts $channel "corner $corner"
puts $channel "role $role"
puts $channel "clock_slew_ps $clock_slew"
puts $channel "data_slew_ps $data_slew"
puts $channel "load_ff $load"
puts $channel ""
puts $channel [join $rows \n]
close $channel
