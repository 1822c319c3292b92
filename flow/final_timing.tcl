# ============================================================================
# final_timing.tcl
# Extracted timing and limits of a routed database
# ============================================================================

extract_parasitics -for_timing -ext_model_file [file join $grade_platform rcx_patterns.rules]

set channel [open [file join $reports timing.txt] w]
puts $channel [format "%-6s %-10s %-6s %10s %12s %8s" scene group check worst_ps tns_ps failing]
foreach {scene mode} {ss slow ff fast} {
    set_mode $mode
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        foreach {check delay} {setup max hold min} {
            set worst Inf
            foreach end [find_timing_paths -scenes $scene -path_group $clock -path_delay $delay \
                    -group_path_count 1 -endpoint_path_count 1] {
                set worst [sta::time_sta_ui [$end slack]]
            }
            set total 0.0
            set ends [find_timing_paths -scenes $scene -path_group $clock -path_delay $delay \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
            foreach end $ends {
                set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
            }
            puts $channel [format "%-6s %-10s %-6s %10.1f %12.1f %8d" $scene $clock $check $worst $total [llength $ends]]
        }
    }
}
set_mode slow
close $channel

report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew cap fanout} > [file join $reports paths_setup.txt]
report_checks -path_delay min -scenes ff -group_path_count 3 > [file join $reports paths_hold.txt]
# Limits hold on every net, the scan enable's too, so its case analysis is
# lifted for this report
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports limits.txt]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
