# ============================================================================
# symbol_lost.tcl
# STATUS.symbol_lost and layout revision 2 on spare cells
# ============================================================================

# The change may route on M2 to M4, the layers that reach the cell pins
# from above and cross the block in both directions
set eco_layers M2-M4

# ----------------------------------------------------------------------------
# Existing nets that carry the needed functions
# ----------------------------------------------------------------------------

# u_farrow: !(write_valid & !to_pending) and !held_busy
set holding_write_n [eco_trace {u_farrow.held_size[1][1]} D {{AO21 A2} {OA21 A1}} INV]
set held_free       [eco_trace {u_farrow.pending_carrier[2]} D {{AO21 A2} {OR2 A} {OA21 A2}} AO32]

# u_cfg write side: write_commit and the two halves of the STATUS decode,
# and !(write_strobe[0] & write_data[1])
set write_commit     [eco_trace u_cfg.map_refused D {{AO32 A2} {INV A} {AND4 B}} OA21]
set status_word_high [eco_trace u_cfg.map_refused D {{AO32 A2} {INV A} {AND4 C}} INV]
set status_word_low  [eco_trace u_cfg.map_refused D {{AO32 A2} {INV A} {AND4 D}} AND2]
set strobe_data_1_n  [eco_trace {u_cfg.g_carrier[0].size_q[0]} D {{AOI21 A2} {OA21 B}} OR2]

# u_cfg read side: the STATUS read decode and read_value[1] of revision 1
set read_status  [eco_trace {u_cfg.read_data[0]} D {{AO22 B2} {OR4 D} {AO331 C} {AO222 C1}} AND3]
set read_value_1 [eco_trace {u_cfg.read_data[1]} D {{AO22 B2}} AO21]
set read_mux_1   [eco_driver [[[eco_instance {u_cfg.read_data[1]}] findITerm D] getNet]]

# The synchronized clk_cfg reset, high in reset
set cfg_reset [eco_trace {u_cfg.g_carrier[3].u_gate.u_cell} ENA {{AO21 B}} INV]

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

proc net_centre {net} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
        incr count
    }
    return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

set farrow_place [net_centre $held_free]
set cfg_place    [net_centre $read_value_1]

# ----------------------------------------------------------------------------
# Loss event beside u_farrow
# ----------------------------------------------------------------------------

# lost_now = write_valid & !to_holding & !to_pending
set lost_now [eco_new_net u_farrow.lost_now]
set gate [eco_spare NOR2x1_ASAP7_75t_L {*}$farrow_place]
eco_connect $gate A $holding_write_n
eco_connect $gate B $held_free
eco_connect $gate Y $lost_now

set lost_delay_n [eco_new_net u_farrow.lost_delay_n]
set flop [eco_spare SDFHx1_ASAP7_75t_L {*}$farrow_place clk_core]
eco_connect $flop D $lost_now
eco_connect $flop QN $lost_delay_n

# symbol_lost holds the event for two clk_core cycles, so that a clk_cfg
# edge samples it
set symbol_lost_next [eco_new_net u_farrow.symbol_lost_next]
set gate [eco_spare OAI21x1_ASAP7_75t_L {*}$farrow_place]
eco_connect $gate A1 $holding_write_n
eco_connect $gate A2 $held_free
eco_connect $gate B $lost_delay_n
eco_connect $gate Y $symbol_lost_next

set symbol_lost_n [eco_new_net u_farrow.symbol_lost_n]
set flop [eco_spare SDFHx1_ASAP7_75t_L {*}$farrow_place clk_core]
eco_connect $flop D $symbol_lost_next
eco_connect $flop QN $symbol_lost_n

# ----------------------------------------------------------------------------
# Repeaters to u_cfg
# ----------------------------------------------------------------------------

# Evenly spaced on the way, each taken from the group nearest its point
set repeaters {BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set net $symbol_lost_n
set count [llength $repeaters]
for {set k 0} {$k < $count} {incr k} {
    set share [expr {($k + 0.5) / $count}]
    set x [expr {[lindex $farrow_place 0] + ([lindex $cfg_place 0] - [lindex $farrow_place 0]) * $share}]
    set y [expr {[lindex $farrow_place 1] + ([lindex $cfg_place 1] - [lindex $farrow_place 1]) * $share}]
    set buffer [eco_spare [lindex $repeaters $k] $x $y]
    set next [eco_new_net u_cfg.symbol_lost_n_[expr {$k + 1}]]
    eco_connect $buffer A $net
    eco_connect $buffer Y $next
    set net $next
}
set cfg_symbol_lost_n $net

# ----------------------------------------------------------------------------
# STATUS.symbol_lost in u_cfg
# ----------------------------------------------------------------------------

set lost_status_next [eco_new_net u_cfg.lost_status_next]
set lost_status_n    [eco_new_net u_cfg.lost_status_n]
set lost_status_q    [eco_new_net u_cfg.lost_status_q]
set status_write_n   [eco_new_net u_cfg.status_write_n]
set lost_hold_n      [eco_new_net u_cfg.lost_hold_n]
set lost_read        [eco_new_net u_cfg.lost_read]
set read_value_1_new [eco_new_net u_cfg.read_value_1]

set flop [eco_spare SDFHx1_ASAP7_75t_L {*}$cfg_place clk_cfg]
eco_connect $flop D $lost_status_next
eco_connect $flop QN $lost_status_n

set gate [eco_spare INVx2_ASAP7_75t_L {*}$cfg_place]
eco_connect $gate A $lost_status_n
eco_connect $gate Y $lost_status_q

# The clear: a committed write to STATUS with strobe 0 and data bit 1
set gate [eco_spare NAND3x1_ASAP7_75t_L {*}$cfg_place]
eco_connect $gate A $write_commit
eco_connect $gate B $status_word_high
eco_connect $gate C $status_word_low
eco_connect $gate Y $status_write_n

# The bit holds unless cleared, a loss sets it, and the reset wins
set gate [eco_spare OAI21x1_ASAP7_75t_L {*}$cfg_place]
eco_connect $gate A1 $status_write_n
eco_connect $gate A2 $strobe_data_1_n
eco_connect $gate B $lost_status_q
eco_connect $gate Y $lost_hold_n

set gate [eco_spare AOI21x1_ASAP7_75t_L {*}$cfg_place]
eco_connect $gate A1 $cfg_symbol_lost_n
eco_connect $gate A2 $lost_hold_n
eco_connect $gate B $cfg_reset
eco_connect $gate Y $lost_status_next

# Read value of STATUS bit 1
set gate [eco_spare AND2x2_ASAP7_75t_L {*}$cfg_place]
eco_connect $gate A $read_status
eco_connect $gate B $lost_status_q
eco_connect $gate Y $lost_read

set gate [eco_spare OR2x2_ASAP7_75t_L {*}$cfg_place]
eco_connect $gate A $read_value_1
eco_connect $gate B $lost_read
eco_connect $gate Y $read_value_1_new
eco_connect $read_mux_1 B2 $read_value_1_new

# ----------------------------------------------------------------------------
# Layout revision 0x0002
# ----------------------------------------------------------------------------

# Bit 0 moves to its low tie and bit 1 to its high tie
foreach {from from_pin to to_pin} {
    {u_cfg.u_revision.g_bit[0].u_high} H {u_cfg.u_revision.g_bit[0].u_low} L
    {u_cfg.u_revision.g_bit[1].u_low} L {u_cfg.u_revision.g_bit[1].u_high} H
} {
    if {[eco_move_loads $from $from_pin $to $to_pin] < 1} {
        error "$from drives no load"
    }
}
