# cavern_mts scan shift mode (ps, fF)

# Clocks
# The shift clock is slow; the bounds of one functional core cycle in
# common.sdc still take the core period.
source [file join [file dirname [info script]] core_period.sdc]
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Scan enable is held high while shifting, so every flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
