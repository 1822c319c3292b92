# ============================================================================
# constraints.tcl
# Grade derates and transition limits
# ============================================================================
#
# Written by flow/grade.tcl from /opt/orfs/flow/platforms/asap7.
# Cells 1ps, slow corner 0.63 V 100 C.
# Typical-only macros: fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46.

# Corner role from the caller, then the environment, else slow
set grade_role slow
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    set grade_role $::env(SIGNOFF_ROLE)
}
if {[info exists ::grade_corner_role]} {
    set grade_role $::grade_corner_role
}

if {$grade_role eq "slow"} {
    set_timing_derate -cell_delay -late  1.1025
    set_timing_derate -cell_delay -early 0.9500
    set_timing_derate -net_delay  -late  1.0500
    set_timing_derate -net_delay  -early 0.9500
    # fakeram_256x64 has a typical view only
    set_timing_derate -cell_delay -late  1.1550 [get_lib_cells */fakeram_256x64]
    set_timing_derate -cell_delay -early 0.9000 [get_lib_cells */fakeram_256x64]
    # fakeregfile_64x64 has a typical view only
    set_timing_derate -cell_delay -late  1.1550 [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -cell_delay -early 0.9000 [get_lib_cells */fakeregfile_64x64]
    # fakeregfile_32x46 has a typical view only
    set_timing_derate -cell_delay -late  1.1550 [get_lib_cells */fakeregfile_32x46]
    set_timing_derate -cell_delay -early 0.9000 [get_lib_cells */fakeregfile_32x46]
}
if {$grade_role eq "typical"} {
    set_timing_derate -cell_delay -late  1.0500
    set_timing_derate -cell_delay -early 0.9500
    set_timing_derate -net_delay  -late  1.0500
    set_timing_derate -net_delay  -early 0.9500
    # fakeram_256x64 has a typical view only
    set_timing_derate -cell_delay -late  1.1000 [get_lib_cells */fakeram_256x64]
    set_timing_derate -cell_delay -early 0.9000 [get_lib_cells */fakeram_256x64]
    # fakeregfile_64x64 has a typical view only
    set_timing_derate -cell_delay -late  1.1000 [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -cell_delay -early 0.9000 [get_lib_cells */fakeregfile_64x64]
    # fakeregfile_32x46 has a typical view only
    set_timing_derate -cell_delay -late  1.1000 [get_lib_cells */fakeregfile_32x46]
    set_timing_derate -cell_delay -early 0.9000 [get_lib_cells */fakeregfile_32x46]
}
if {$grade_role eq "fast"} {
    set_timing_derate -cell_delay -late  1.0500
    set_timing_derate -cell_delay -early 0.9500
    # Aging slows the capture clock for hold
    set_timing_derate -cell_delay -late -clock 1.0815
    set_timing_derate -net_delay  -late  1.0500
    set_timing_derate -net_delay  -early 0.9500
    # fakeram_256x64 has a typical view only
    set_timing_derate -cell_delay -late  1.1000 [get_lib_cells */fakeram_256x64]
    set_timing_derate -cell_delay -early 0.9000 [get_lib_cells */fakeram_256x64]
    # fakeregfile_64x64 has a typical view only
    set_timing_derate -cell_delay -late  1.1000 [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -cell_delay -early 0.9000 [get_lib_cells */fakeregfile_64x64]
    # fakeregfile_32x46 has a typical view only
    set_timing_derate -cell_delay -late  1.1000 [get_lib_cells */fakeregfile_32x46]
    set_timing_derate -cell_delay -early 0.9000 [get_lib_cells */fakeregfile_32x46]
}

# Transition limits
set_max_transition 70.0 [current_design]
set_max_transition -clock_path 45.0 [all_clocks]
