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

# Nets of the frozen 1.3 database, each checked by its driver's type. Each
# was found by its simulated function and proved equal, as a cone, to the
# synthesized net that carries the function. Layout repair rebuilt some
# cones, so some are buffered copies of that net.

# u_farrow: !(write_valid & !to_pending) and !held_busy
set holding_write_n [eco_base_net net27155 BUF]
set held_free       [eco_base_net _086809_ AO32]

# u_cfg write side: write_commit, the two halves of the STATUS decode and
# !(write_strobe[0] & write_data[1])
set write_commit     [eco_base_net net24282 INV]
set status_word_high [eco_base_net _062738_ INV]
set status_word_low  [eco_base_net _022616_ AND2]
set strobe_data_1_n  [eco_base_net _070049_ OR2]

# u_cfg read side: the STATUS read decode and read_value[1] of revision 1,
# which enters the read multiplexer of read_data[1] on pin B2
set read_status  [eco_base_net _042261_ AND3]
set read_value_1 [eco_base_net net26922 BUF]
set read_mux_1   [eco_instance _156033_]
if {[[$read_mux_1 findITerm B2] getNet] ne $read_value_1} {
    error "read_value\[1\] does not enter [$read_mux_1 getName] on B2"
}

# The synchronized clk_cfg reset, high in reset
set cfg_reset [eco_base_net _057579_ INV]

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

# The flag's flip-flop lies in the next group with a free clk_core
# flip-flop, about 25 um away, and the OAI21x1 drives that wire at 81 ps
# against the 70 ps limit, so a buffer beside it takes the wire
set symbol_lost_far [eco_new_net u_farrow.symbol_lost_next_1]
set buffer [eco_spare BUFx4f_ASAP7_75t_L {*}$farrow_place]
eco_connect $buffer A $symbol_lost_next
eco_connect $buffer Y $symbol_lost_far

set symbol_lost_n [eco_new_net u_farrow.symbol_lost_n]
set flop [eco_spare SDFHx1_ASAP7_75t_L {*}$farrow_place clk_core]
eco_connect $flop D $symbol_lost_far
eco_connect $flop QN $symbol_lost_n

# ----------------------------------------------------------------------------
# Repeaters to u_cfg
# ----------------------------------------------------------------------------

# The flip-flop of lost_status is taken first, so that the flag's way is
# known. The QN of SDFHx1 drives only about 20 um under the 70 ps limit, so
# the first repeater stands beside it, and the rest split the way into
# pieces of at most eco_segment on M2 to M4.
set eco_segment 70.0
set status_flop [eco_spare SDFHx1_ASAP7_75t_L {*}$cfg_place clk_cfg]

proc inst_point {inst} {
    lassign [centre $inst] x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

lassign [inst_point $flop] from_x from_y
set net $symbol_lost_n
set buffer [eco_spare BUFx6f_ASAP7_75t_L $from_x $from_y]
set next [eco_new_net u_cfg.symbol_lost_n_1]
eco_connect $buffer A $net
eco_connect $buffer Y $next
set net $next

lassign [inst_point $buffer] from_x from_y
lassign [inst_point $status_flop] to_x to_y
set way [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
set pieces [expr {int(ceil($way / $eco_segment))}]
for {set k 1} {$k < $pieces} {incr k} {
    set x [expr {$from_x + ($to_x - $from_x) * $k / double($pieces)}]
    set y [expr {$from_y + ($to_y - $from_y) * $k / double($pieces)}]
    set buffer [eco_spare BUFx6f_ASAP7_75t_L $x $y]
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

eco_connect $status_flop D $lost_status_next
eco_connect $status_flop QN $lost_status_n

set gate [eco_spare INVx2_ASAP7_75t_L {*}$cfg_place]
eco_connect $gate A $lost_status_n
eco_connect $gate Y $lost_status_q

# The low half of the STATUS decode has no other carrier, and its AND2x2
# already drives eight loads. A branch of 16 um to this group puts them at
# 72 ps against the 70 ps limit, so a buffer among those loads takes it.
set status_word_low_copy [eco_new_net u_cfg.status_word_low]
set buffer [eco_spare BUFx4f_ASAP7_75t_L {*}[net_centre $status_word_low]]
eco_connect $buffer A $status_word_low
eco_connect $buffer Y $status_word_low_copy

# The clear: a committed write to STATUS with strobe 0 and data bit 1
set gate [eco_spare NAND3x1_ASAP7_75t_L {*}$cfg_place]
eco_connect $gate A $write_commit
eco_connect $gate B $status_word_high
eco_connect $gate C $status_word_low_copy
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

# The OR goes in front of the buffer that drives read_value_1, so that the
# net to the multiplexer keeps its wire
set read_buffer [[$read_value_1 getFirstOutput] getInst]
set read_value_1_source [[$read_buffer findITerm A] getNet]
set gate [eco_spare OR2x2_ASAP7_75t_L {*}$cfg_place]
eco_connect $gate A $read_value_1_source
eco_connect $gate B $lost_read
eco_connect $gate Y $read_value_1_new
eco_connect $read_buffer A $read_value_1_new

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
