# Layout settings of cavern_mts, by stage

# Inputs and results
set design cavern_mts
set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [file normalize [setting PLATFORM_DIR $root/build/platform/asap7_m7]]
set netlist      [file normalize [setting NETLIST $root/build/cavern_mts/synth.v]]
set sdc_file     [file normalize [setting SDC_FILE $root/constraints/func.sdc]]
set layout_dir   [file normalize [setting LAYOUT_DIR $root/build/cavern_mts/layout]]
set report_dir   $layout_dir/reports
set threads 4

# Libraries
set site asap7sc7p5t
set site_width 0.054
set vt_flavors {L SL}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_master fakeram_256x128
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL*}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# Outline
# The width is set by two tiers of eight macros side by side. The height sets
# the band of logic between tiers A and B, and gives 62% of the L at RTL freeze
# (box 108,751 um2, 1.10:1). The width is a whole number of sites and the
# height of rows.
set die_width  346.032
set die_height 314.28
set notch_x 173.016
set notch_y 157.28

# Macros
set macro_width 16.72
set macro_height 84.0
set macros_per_tier 8
set macro_halo 1.0
set channel_reach 8.0
set channel_cells {ce_q we_q addr_q wdata_q u_port_gate}
# Tier C starts where the last macro of tier B ends, so the two stand back to
# back. A gap narrower than the M4 spacing between their obstructions breaks
# the rule (20 nm did, with tiers of 171.99 um).
set tiers {
  A {buffer 0 x0 0.0    edge north}
  B {buffer 1 x0 0.0    edge south}
  C {buffer 2 x0 172.996 edge south}
}
set tier_width 173.0

# Output buffer where a port shares its net with logic
set port_buffer_cell BUFx2_ASAP7_75t_L

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins: the span along the west edge, and the start along the others, in um
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Pins on the north and south edges stand on every fourth M5 track, the rows
# on every eighth. At every fourth the 258 row wires came up over tiers B and C
# in 50 um and overflowed M2 where they meet the logic at the tiers' top edge.
set pin_track_step {north 4 south 8}
set pin_groups {
  west  {{92 221} {s_axis_trace_* core_clk core_rst_n scan_*}}
  south {173      {m_axis_row_*}}
  north {70       {ahb_* irq fabric_clk fabric_rst_n}}
}

# Power grid
set rail_width 0.018
set ladder_m5 {width 0.12 spacing 0.072 pitch 6.48 offset 1.0}
set macro_m5  {width 0.12 spacing 0.072 pitch 2.16 offset 0.8}
set mesh_m6   {width 0.288 spacing 0.096 pitch 5.4 offset 1.0}
set mesh_m7   {width 0.544 spacing 0.096 pitch 6.4 offset 1.6}
set stacked_cut_pitch 0.08
set grid_track_limits {M5 0.10 M6 0.20 M7 0.30}

# Scan
set scan_chains 16
set fabric_chain 15
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set sync_first_stage stage1
set sync_second_stage stage2
set scan_stripe 5.4

# Placement
set place_density 0.68
set utilization_target 0.62
set utilization_tolerance 0.005

# Spare cells
# A group stands at every anchor of the grid whose box is clear of the notch
# and of the macros with their halos, 72 groups over the two bands of logic.
# The columns sit half a pitch off the die's west edge and the rows on the
# 24 um lines, so the trace input by the west pins, the row stage just above
# tier C and the notch corner each have a group within 17 um. No column falls
# in a channel between macros, whose port registers (under 2% of the cells)
# reach the groups at the band's edge. At this pitch the three nearest groups
# of 95% of the cells lie within 30 um, and a change of ten gates and a flop
# finds its cells there. Every group holds one of each gate below, its ties
# and a scan flop, about 1% of the block's instances in all. The AOI and OAI
# are the 2-2 forms, which also serve as 2-1 with one input left on its tie.
# Each input is tied to the value that leaves it neutral once a change uses
# the gate's other inputs, high for the AND forms and low for the rest.
# Every cell of a group must lie in the box around its anchor. Legalization
# took none further than 3.4 um across and 2.0 um up or down (run spares_01).
set spare_pitch {21.625 24.0}
set spare_origin {10.8125 0.0}
set spare_box {8.64 6.48}
set spare_cells {
  nand2 NAND2x1_ASAP7_75t_L high
  and2  AND2x2_ASAP7_75t_L  high
  and4  AND4x1_ASAP7_75t_L  high
  aoi22 AOI22x1_ASAP7_75t_L high
  nor2  NOR2x1_ASAP7_75t_L  low
  or2   OR2x2_ASAP7_75t_L   low
  or4   OR4x1_ASAP7_75t_L   low
  oai22 OAI22x1_ASAP7_75t_L low
  xor2  XOR2x1_ASAP7_75t_L  low
  inv   INVx1_ASAP7_75t_L   low
  buf   BUFx2_ASAP7_75t_L   low
  flop  SDFHx1_ASAP7_75t_L  low
}
set spare_ties {tiehi TIEHIx1_ASAP7_75t_L high tielo TIELOx1_ASAP7_75t_L low}
