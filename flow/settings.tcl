# ==============================================================================
# settings.tcl            Physical plan figures, by stage of the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set plan(utilization)       0.54       ;# cells and macros over the core
set plan(utilization_band)  0.01
set plan(aspect)            1.5        ;# core width over core height
set plan(core_margin)       2.16       ;# 8 rows, 40 sites
set plan(macro_master)      fakeram7_256x256

# West to east along the north edge: each pair faces its pins into its channel.
set plan(macro_row) {
  u_raw_line0   MY
  u_raw_line1   R0
  u_raw_line2   MY
  u_raw_line3   R0
  u_white_line0 MY
  u_white_line1 R0
}
set plan(macro_halo)        2.0        ;# rows and cells kept off each macro edge

# Channel contents used for its minimum width: two word registers of a macro
# pair, at the density that the placer reaches there.
set plan(channel_bits)      512
set plan(channel_density)   0.70
set plan(channel_layers)    {M5 M7}    ;# vertical layers free for the cascade bus

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Edge of each port group; DMA ports sit at the mouth of the white channel and
# the south group is centred.
set plan(pin_edges) {
  s_raw_*      left
  m_bayer_*    right
  s_prev_*     top
  m_white_*    top
  reg_*        bottom
  clk_*        bottom
  rst_*        bottom
  scan_*       bottom
}
set plan(pin_layer_horizontal) M4
set plan(pin_layer_vertical)   M5
set plan(south_pin_span)       0.5     ;# share of the south edge for its group

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set plan(supply_pin_layers) {M8 M9}
# Every layer from M5 up carries both rails at one 5.4 um pitch, and each
# layer lands on the next, so no via stack skips a layer. The widths and the
# pitch follow from the 2% drop budget (doc/specification.rst, power grid).
# M7 matches M6's width, so that the V6 arrays are bars as wide as the strap.
set plan(strap_m5)    {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
set plan(strap_m6)    {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set plan(strap_m7)    {width 0.288 spacing 2.412 pitch 5.4  offset 1.128}
set plan(strap_m8)    {width 1.6   spacing 1.1   pitch 5.4  offset 1.000}
set plan(strap_m9)    {width 1.6   spacing 1.1   pitch 5.4  offset 1.000}
set plan(cut_pitch_m6_m7) {0.08 0.08}
set plan(cut_pitch_m7_m8) {0.114 0.114}
set plan(cut_pitch_m8_m9) {0.114 0.114}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set plan(place_density)    0.62
set plan(setup_goal_ps)    -46         ;# worst setup slack after placement
set plan(scan_chains)      8
set plan(scan_enable_fanout) 16        ;# pins a buffer of the scan-enable tree drives
set plan(scan_enable_buffer) BUFx4f_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# SLVT clock buffers and gates: the LVT tree's shortest branch alone was
# 381 ps against the 350 ps limit (runs/cts-slvt-gates.rst).
set plan(clock_vt)         SL
set plan(clock_buffers)    {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set plan(clock_root)       BUFx12_ASAP7_75t_SL
set plan(free_clock_root)  BUFx16f_ASAP7_75t_SL
# Gate size by the number of clock pins that it drives before the tree.
set plan(gate_sizes)       {3 x1 8 x2 1000000 x3}
# The root gate drives the whole gated tree: an ICGx2 there gave 93 ps of
# slew and a slow first buffer (runs/cts-closure.rst).
set plan(root_gate)        ICGx5
set plan(clock_cluster_diameter) 20  ;# um, leaf clusters
set plan(gate_group_sinks)  16         ;# flops a gate or matched stage drives
set plan(gate_group_span)   20         ;# um, width plus height of its group
set plan(stage_buffer)      BUFx4f_ASAP7_75t_SL
set plan(leaf_buffer)       BUFx8_ASAP7_75t_SL   ;# the tree's own sink buffer
set plan(leaf_buffer_large) BUFx12_ASAP7_75t_SL
set plan(leaf_delay_most_ps) 50         ;# SS, placement parasitics
set plan(root_match_ps)     13         ;# half a root stage
set plan(root_match_most)   6
set plan(clock_wire_layer) M5
set plan(skew_ps)          80
set plan(insertion_ps)     350
set plan(hold_margin_ps)   25
set plan(hold_buffer_percent) 40       ;# of the instances, per repair
set plan(macro_legal_reach) 80         ;# um, more than half a macro's height

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set plan(signal_layers)    {M2 M7}    ;# M1 holds only the cells' own pins
set plan(clock_layers)     {M4 M7}
# Global-route capacity offered on M2 and M3; M4 to M7 keep 0.25 (flow/grt.tcl).
set plan(grt_adjust_m2)    0.6
set plan(grt_adjust_m3)    0.45
set plan(slew_margin_percent) 10      ;# below the slew limit, global-route repair
