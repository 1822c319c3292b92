# ============================================================================
# grade.tcl
# End-of-life grade set-up from the installed kit
# ============================================================================

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh flow/grade.tcl PLATFORM_DIR OUT_DIR MACRO..."
    exit 2
}
lassign $argv platform out
set macros [lrange $argv 2 end]

# ----------------------------------------------------------------------------
# Grade rules
# ----------------------------------------------------------------------------

set ocv             0.05
set aging_slow      0.05
set aging_fast_hold 0.03
set typical_view    0.10
set max_slew_data   70.0
set max_slew_clock  45.0
set trunk_layers    {M6 M7}
set signal_top      M7
set supply_layers   {M8 M9}
set vt_flavors      {L LVT SL SLVT}
set corners         {slow SS typical TT fast FF}

# ----------------------------------------------------------------------------
# Liberty helpers
# ----------------------------------------------------------------------------

proc liberty_head {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel 20000]
    close $channel
    return $text
}

proc liberty_value {text key} {
    if {[regexp "\\m$key\\s*:\\s*\"?(\[^\";\]+)\"?\\s*;" $text -> value]} {
        return [string trim $value]
    }
    return ""
}

proc liberty_cap_unit {text} {
    if {[regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)} $text -> scale unit]} {
        return [list $scale $unit]
    }
    return ""
}

proc unit_in_ps {unit} {
    if {![regexp {^([0-9.]+)\s*(ps|ns)$} $unit -> scale base]} {
        error "unknown time unit '$unit'"
    }
    expr {$base eq "ns" ? $scale * 1000.0 : $scale * 1.0}
}

proc need_file {path what} {
    if {![file exists $path]} {
        error "$what not found: $path"
    }
    return $path
}

# ----------------------------------------------------------------------------
# Standard cell views
# ----------------------------------------------------------------------------

set lib_dir  [need_file [file join $platform lib NLDM] "Liberty folder"]
set lef_dir  [need_file [file join $platform lef] "LEF folder"]
set tech_lef [need_file [lindex [lsort [glob -nocomplain [file join $lef_dir *_tech_*.lef]]] end] "technology LEF"]

array set libs {}
array set cell_lefs {}
foreach {tag flavor} $vt_flavors {
    set cell_lefs($flavor) [need_file [lindex [lsort [glob -nocomplain \
        [file join $lef_dir "asap7sc7p5t_28_${tag}_1x_*.lef"]]] end] "$flavor cell LEF"]
    foreach {role corner} $corners {
        set files {}
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set found [lsort [glob -nocomplain [file join $lib_dir "asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*"]]]
            if {![llength $found]} {
                error "no $group $flavor Liberty at $corner in $lib_dir"
            }
            lappend files [lindex $found end]
        }
        set libs($flavor,$role) $files
    }
}

set cell_head [liberty_head [lindex $libs(LVT,slow) 0]]
set time_unit [liberty_value $cell_head time_unit]
set ps        [unit_in_ps $time_unit]
set cap_unit  [liberty_cap_unit $cell_head]
if {$cap_unit ne {1 ff}} {
    error "capacitance unit of the cells is '$cap_unit', the constraints are written in fF"
}
if {$ps != 1.0} {
    error "time unit of the cells is $time_unit, the constraints are written in ps"
}
set slow_temperature [liberty_value $cell_head nom_temperature]
set slow_voltage     [liberty_value $cell_head nom_voltage]

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

# A macro counts as typical-only when its one Liberty view is characterized
# away from the slow corner's voltage and temperature.
set macro_lefs {}
set macro_libs {}
set typical_only {}
foreach macro $macros {
    lappend macro_lefs [need_file [file join $lef_dir $macro.lef] "LEF of $macro"]
    set views [lsort [glob -nocomplain [file join $lib_dir $macro*.lib]]]
    if {![llength $views]} {
        error "no Liberty view of $macro in $lib_dir"
    }
    set slow_view ""
    foreach view $views {
        set head [liberty_head $view]
        if {[liberty_value $head nom_voltage] == $slow_voltage
            && [liberty_value $head nom_temperature] == $slow_temperature} {
            set slow_view $view
        }
    }
    if {$slow_view eq ""} {
        lappend typical_only $macro
        lappend macro_libs [lindex $views 0]
    } else {
        lappend macro_libs $slow_view
    }
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set channel [open $tech_lef r]
set lef [read $channel]
close $channel
set routing {}
set layer ""
foreach line [split $lef \n] {
    if {[regexp {^\s*LAYER (\w+)\s*$} $line -> name]} {
        set layer $name
    } elseif {$layer ne "" && [regexp {^\s*TYPE (\w+)} $line -> type] && $type ne "ROUTING"} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*DIRECTION (\w+)} $line -> direction]} {
        lappend routing $layer [string tolower $direction]
        set layer ""
    }
}
foreach layer [concat $trunk_layers $signal_top $supply_layers] {
    if {![dict exists $routing $layer]} {
        error "layer $layer is not a routing layer of $tech_lef"
    }
}
if {[dict get $routing [lindex $trunk_layers 0]] ne "horizontal"
    || [dict get $routing [lindex $trunk_layers 1]] ne "vertical"} {
    error "trunk layers $trunk_layers are not a horizontal and a vertical layer"
}

regexp {SITE (\w+)\s+CLASS CORE} [liberty_head $cell_lefs(LVT)] -> site
set channel [open $cell_lefs(LVT) r]
set cells [read $channel]
close $channel
if {![regexp {MACRO (TAPCELL\w*)\s+CLASS CORE WELLTAP} $cells -> tap_cell]} {
    error "no well tap cell in $cell_lefs(LVT)"
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

proc factor {args} {
    set value 1.0
    foreach term $args {
        set value [expr {$value * $term}]
    }
    format %.4f $value
}

set derate(slow,cell,late)       [factor [expr {1 + $ocv}] [expr {1 + $aging_slow}]]
set derate(slow,cell,early)      [factor [expr {1 - $ocv}]]
set derate(slow,macro,late)      [factor [expr {1 + $typical_view}] [expr {1 + $aging_slow}]]
set derate(slow,macro,early)     [factor [expr {1 - $typical_view}]]
set derate(typical,cell,late)    [factor [expr {1 + $ocv}]]
set derate(typical,cell,early)   [factor [expr {1 - $ocv}]]
set derate(typical,macro,late)   [factor [expr {1 + $typical_view}]]
set derate(typical,macro,early)  [factor [expr {1 - $typical_view}]]
set derate(fast,cell,late)       [factor [expr {1 + $ocv}]]
set derate(fast,cell,early)      [factor [expr {1 - $ocv}]]
set derate(fast,clock,late)      [factor [expr {1 + $ocv}] [expr {1 + $aging_fast_hold}]]
set derate(fast,macro,late)      [factor [expr {1 + $typical_view}]]
set derate(fast,macro,early)     [factor [expr {1 - $typical_view}]]
set derate(net,late)             [factor [expr {1 + $ocv}]]
set derate(net,early)            [factor [expr {1 - $ocv}]]

# ----------------------------------------------------------------------------
# Constraints part
# ----------------------------------------------------------------------------

file mkdir $out
set channel [open [file join $out constraints.tcl] w]
puts $channel "# [string repeat = 76]
# constraints.tcl
# Grade derates and transition limits
# [string repeat = 76]
#
# Written by flow/grade.tcl from $platform.
# Cells $time_unit, slow corner ${slow_voltage} V ${slow_temperature} C.
# Typical-only macros: [expr {[llength $typical_only] ? $typical_only : "none"}].

# Corner role from the caller, then the environment, else slow
set grade_role slow
if {\[info exists ::env(SIGNOFF_ROLE)\] && \$::env(SIGNOFF_ROLE) ne \"\"} {
    set grade_role \$::env(SIGNOFF_ROLE)
}
if {\[info exists ::grade_corner_role\]} {
    set grade_role \$::grade_corner_role
}
"
foreach role {slow typical fast} {
    puts $channel "if {\$grade_role eq \"$role\"} {"
    puts $channel [format "    set_timing_derate -cell_delay -late  %s" $derate($role,cell,late)]
    puts $channel [format "    set_timing_derate -cell_delay -early %s" $derate($role,cell,early)]
    if {$role eq "fast"} {
        puts $channel "    # Aging slows the capture clock for hold"
        puts $channel [format "    set_timing_derate -cell_delay -late -clock %s" $derate(fast,clock,late)]
    }
    puts $channel [format "    set_timing_derate -net_delay  -late  %s" $derate(net,late)]
    puts $channel [format "    set_timing_derate -net_delay  -early %s" $derate(net,early)]
    foreach macro $typical_only {
        puts $channel "    # $macro has a typical view only"
        puts $channel [format "    set_timing_derate -cell_delay -late  %s \[get_lib_cells */%s\]" $derate($role,macro,late) $macro]
        puts $channel [format "    set_timing_derate -cell_delay -early %s \[get_lib_cells */%s\]" $derate($role,macro,early) $macro]
    }
    puts $channel "}"
}
puts $channel "
# Transition limits
set_max_transition [format %.1f [expr {$max_slew_data / $ps}]] \[current_design\]
set_max_transition -clock_path [format %.1f [expr {$max_slew_clock / $ps}]] \[all_clocks\]"
close $channel

# ----------------------------------------------------------------------------
# Flow part
# ----------------------------------------------------------------------------

set channel [open [file join $out kit.tcl] w]
puts $channel "# [string repeat = 76]
# kit.tcl
# Kit views and layers for the flow
# [string repeat = 76]
#
# Written by flow/grade.tcl from $platform.
"
puts $channel [list set grade_platform $platform]
puts $channel [list set grade_tech_lef $tech_lef]
puts $channel [list set grade_site $site]
puts $channel [list set grade_tap_cell $tap_cell]
foreach {tag flavor} $vt_flavors {
    puts $channel [list set grade_cell_lef($flavor) $cell_lefs($flavor)]
    foreach {role corner} $corners {
        puts $channel [list set grade_libs($flavor,$role) $libs($flavor,$role)]
    }
}
puts $channel [list set grade_macros $macros]
puts $channel [list set grade_macro_lefs $macro_lefs]
puts $channel [list set grade_macro_libs $macro_libs]
puts $channel [list set grade_typical_only $typical_only]
puts $channel [list set grade_trunk_layers $trunk_layers]
puts $channel [list set grade_signal_top $signal_top]
puts $channel [list set grade_supply_layers $supply_layers]
puts $channel [list set grade_routing $routing]
puts $channel [list set grade_max_slew_data $max_slew_data]
puts $channel [list set grade_max_slew_clock $max_slew_clock]
close $channel

puts "grade: $time_unit cells, typical-only macros: $typical_only"
puts "grade: slow cells late $derate(slow,cell,late), fast clock late $derate(fast,clock,late)"
