# ============================================================================
# synth.tcl
# Synthesis of the block with gatesyn
# ============================================================================

lassign $argv top file_list grade_dir out_dir sdc threads
source [file join $grade_dir kit.tcl]
source flow/settings.tcl

file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Cells first, as the first Liberty sets the units, macros last
read_liberty -dont_use $synth_dont_use $grade_libs(LVT,slow)
read_liberty $grade_macro_libs
read_lef $grade_tech_lef
read_lef $grade_cell_lef(LVT)
read_lef $grade_macro_lefs

set_tie_cells -per_port -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names, polarity and count so that the netlist pairs
# with the RTL register for register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set channel [open $file_list r]
set sources {}
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend sources $line
    }
}
close $channel
read_rtl -top $top {*}$sources

# ----------------------------------------------------------------------------
# Constraints and mapping
# ----------------------------------------------------------------------------

set grade_corner_role slow
set grade_constraints [file join $grade_dir constraints.tcl]
read_sdc -read_dir /opt/signoff -read_dir [file normalize $grade_dir] $sdc

synthesize -effort $synth_effort -stages [file join $out_dir stages]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist [file join $out_dir $top.v]
report_results > [file join $out_dir results.txt]
report_cell_usage > [file join $out_dir cell_usage.txt]
report_checks -path_count 20 > [file join $out_dir checks.txt]

set count(cells) 0
set count(flops) 0
set count(buffers) 0
set count(inverters) 0
set count(gates) 0
set count(macros) 0
set area(cells) 0.0
set area(macros) 0.0
set area(flops) 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr count(macros)
        set area(macros) [expr {$area(macros) + $cell_area}]
        continue
    }
    incr count(cells)
    set area(cells) [expr {$area(cells) + $cell_area}]
    if {[regexp {^(DFF|SDF)} $master]} {
        incr count(flops)
        set area(flops) [expr {$area(flops) + $cell_area}]
    } elseif {[regexp {^ICG} $master]} {
        incr count(gates)
    } elseif {[get_property $cell is_buffer]} {
        incr count(buffers)
    } elseif {[get_property $cell is_inverter]} {
        incr count(inverters)
    }
}

set channel [open [file join $out_dir counts.txt] w]
foreach key {cells flops buffers inverters gates macros} {
    puts $channel [format "%-16s %10d" $key $count($key)]
}
foreach key {cells flops macros} {
    puts $channel [format "%-16s %10.2f" area_$key $area($key)]
}
close $channel
