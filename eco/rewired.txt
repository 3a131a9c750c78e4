# Pins of the block's own cells that the metal change of release 1.4 moves to another net: instance, pin and net
u_trace_in.err_tkeep$_DFF_P_ D eco_tkeep_error
