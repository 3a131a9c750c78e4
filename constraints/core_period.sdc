# Core clock period of the functional mode (ps). It is set here alone: func.sdc
# clocks core_clk with it, and common.sdc derives the bounds of one core cycle
# (the core_rst_n pin and both crossing directions) from it in every mode.
# 625 ps is the 1.60 GHz grade; the same layout serves the 1.40 GHz grade.
set core_period 625
