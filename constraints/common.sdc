# Ports, derates and clock crossings, read by every mode after its clocks

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macro has a typical view only, so its own delays take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Port budgets count from the mean clock arrival at the registers. Before the
# clock tree this is the plain clock edge.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]

# Trace input (west)
set trace_in [get_ports -filter "direction == input" s_axis_trace_*]
set_input_delay {*}$core_edge -max 290 $trace_in
set_input_delay {*}$core_edge -min 0 $trace_in
set_output_delay {*}$core_edge -max 320 [get_ports s_axis_trace_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_trace_tready]

# Row output (south)
set row_out [get_ports -filter "direction == output" m_axis_row_*]
set_output_delay {*}$core_edge -max 320 $row_out
set_output_delay {*}$core_edge -min 0 $row_out
set_input_delay {*}$core_edge -max 290 [get_ports m_axis_row_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_row_tready]

# Register access and interrupt (north)
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" {ahb_* irq}]
set_input_delay {*}$fabric_edge -max 1000 $ahb_in
set_input_delay {*}$fabric_edge -min 0 $ahb_in
set_output_delay {*}$fabric_edge -max 1000 $ahb_out
set_output_delay {*}$fabric_edge -min 0 $ahb_out

# Scan chains take the budgets of their clock's own interface.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 290 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 320 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$fabric_edge -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_edge -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[15]}]

# Reset pins
# core_rst_n is asynchronous and reaches only u_core_reset_sync. The bound keeps
# its first stage within one core cycle of the pin.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Hold against an asynchronous pin has no meaning, and the synchronizer covers it.
set_false_path -hold -from [get_ports core_rst_n]
# fabric_rst_n is asynchronous and reaches only u_fabric_reset_sync. The bound
# keeps its first stage within one fabric cycle of the pin.
set_max_delay 2000 -ignore_clock_latency -from [get_ports fabric_rst_n]
# Hold against an asynchronous pin has no meaning, and the synchronizer covers it.
set_false_path -hold -from [get_ports fabric_rst_n]

# Crossings between core_clk and fabric_clk
# Every crossing lands in u_cdc, on a synchronizer's first stage or on a
# held-data register that is read only after its handshake has passed two
# synchronizer stages. One core cycle bounds the wire either way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Hold between asynchronous clocks has no meaning, and the handshakes cover it.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Configuration and request bits from the register side, bounded like the other direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning, and the handshakes cover it.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
