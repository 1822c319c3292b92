# ============================================================================
# power_grid.tcl
# Well taps and the supply grid from M1 to M9
# ============================================================================

source flow/open.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows are cut around macros by the halo, and every row piece gets a tap at
# each end, so that no cell sits beyond the kit's tap distance.
tapcell -distance $tap_distance \
    -tapcell_master $grade_tap_cell \
    -endcap_master $grade_tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 reach the M7 straps through via stacks. M8 and M9
# carry the current, and the M9 straps are the block's supply pins. A
# net's M7 straps stand 2.7 um apart, so that every macro meets at least
# two of each net, even a correlator slice of 8.36 um. At 5.4 um a slice met
# one net's straps only once, and the slices that met VSS once had the
# worst static drop of the block (1.24 % on VSS, against 0.62 % at 2.7 um).
# M8 and M9 carry no signals and cross the M7 straps every 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}

# Cuts on V8 spread to the deck's spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Vertical M5 straps over each macro cross its M4 supply stripes, and M6
# straps over it join them to the core grid's M7. M6 stays free elsewhere
# for the clock spine. A register file draws 7.5 to 9.5 mW in the workload
# through 11 or 19 short M4 stripes, so the register files get dense M5
# straps. A buffer memory spreads about 8 mW over 56 stripes on four times
# the area, and keeps M5 and M6 open for the fabric bus that crosses it.

# The default grid must come first. Defined after the register-file grids,
# it lost every one of its M4 to M5 vias.
define_pdn_grid -name buffer_memories -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid buffer_memories -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid buffer_memories -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
add_pdn_connect -grid buffer_memories -layers {M4 M5}
add_pdn_connect -grid buffer_memories -layers {M5 M6}

# Cuts on V6 spread to the deck's spacing
add_pdn_connect -grid buffer_memories -layers {M6 M7} -cut_pitch {0.34 0.08}

# The register files stand in abutting rows and columns. A macro grid's
# straps stop at the halo of every other macro, so with a halo a pair of
# abutting files lost the M6 straps of a 4.5 um band around their common
# edge, and with them the M7 strap of one net that crosses that band:
# correlator slices 6 and 7 reached VSS through one M7 strap each and had
# the worst static drop of the block. The register-file grids have no
# halo; their rows are still cut by the taps' halo.

# The five tracking files stand in one column inside their logic, the worst
# place of the block, and get dense M6 straps as well: 0.416 um straps at
# half the pitch hold the metal of one strap at the widest width that M6
# allows (0.640 um).
define_pdn_grid -name small_files -macro -cells {fakeregfile_32x46} -voltage_domains CORE -halo 0
add_pdn_stripe -grid small_files -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid small_files -layer M6 -width 0.416 -spacing 0.259 -pitch 1.35 -offset 1.35
add_pdn_connect -grid small_files -layers {M4 M5}
add_pdn_connect -grid small_files -layers {M5 M6}
add_pdn_connect -grid small_files -layers {M6 M7} -cut_pitch {0.34 0.08}

# Signals along the correlator rows cross the slices on M6, which the wide
# straps crowded to 126 % of what detailed routing can fill
define_pdn_grid -name correlator_files -macro -cells {fakeregfile_64x64} -voltage_domains CORE -halo 0
add_pdn_stripe -grid correlator_files -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid correlator_files -layer M6 -width 0.288 -spacing 1.062 -pitch 2.7 -offset 1.35
add_pdn_connect -grid correlator_files -layers {M4 M5}
add_pdn_connect -grid correlator_files -layers {M5 M6}
add_pdn_connect -grid correlator_files -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen -failed_via_report $::env(STAGE_OUT).vias.rpt

# ----------------------------------------------------------------------------
# V6 arrays at row ends
# ----------------------------------------------------------------------------

# Where a halo cuts a rail under an M7 strap of the core grid, the rail
# meets only part of the strap, and the via stack there gets a row of small
# V6 cuts 34 nm apart, against the 45 nm spacing of V6 arrays. Such arrays
# are rebuilt with the cuts 46 nm apart and as many as fit in the same
# span, centred where they were. Full crossings use one long cut and the
# macro grids their own cut pitch, and keep their vias. Only the buffer
# memories keep a halo, and the log gives the count.
proc spread_v6_arrays {min_space} {
    set block [ord::get_db_block]
    set cut_layer [[ord::get_db_tech] findLayer V6]
    set spread {}
    foreach via [$block getVias] {
        if {![$via hasParams]} {
            continue
        }
        set params [$via getViaParams]
        if {[$params getCutLayer] ne $cut_layer} {
            continue
        }
        set changed 0
        foreach axis {X Y} count {Cols Rows} {
            set cuts [$params getNumCut$count]
            set size [$params get${axis}CutSize]
            set space [$params get${axis}CutSpacing]
            if {$cuts > 1 && $space < $min_space} {
                set span [expr {$cuts * $size + ($cuts - 1) * $space}]
                $params setNumCut$count [expr {max(1, ($span + $min_space) / ($size + $min_space))}]
                $params set${axis}CutSpacing $min_space
                set changed 1
            }
        }
        if {$changed} {
            set new [odb::dbVia_create $block "[$via getName]_spread"]
            $new setViaGenerateRule [$via getViaGenerateRule]
            $new setViaParams $params
            dict set spread [$via getName] $new
        }
    }
    set boxes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] && [$box getBlockVia] ne "NULL"
                    && [dict exists $spread [[$box getBlockVia] getName]]} {
                    lappend boxes $swire $box
                }
            }
        }
    }
    foreach {swire box} $boxes {
        set new [dict get $spread [[$box getBlockVia] getName]]
        lassign [$box getViaXY] x y
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $new $x $y $shape
    }
    set count [expr {[llength $boxes] / 2}]
    puts "V6 arrays spread to [expr {$min_space / double([$block getDbUnitsPerMicron])}] um: $count vias of [dict size $spread] kinds"
}

spread_v6_arrays [expr {round(0.046 * $dbu)}]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage
