name,figure,value
cavern_mts,bench_chunk_cycles,6224
cavern_mts,cell_area_um2,18024.7
cavern_mts,core_area_um2,108564
cavern_mts,die_area_um2,108751
cavern_mts,excepted_endpoints,380
cavern_mts,exceptions,10
cavern_mts,hold_slack_ns,0.003638
cavern_mts,max_delays_ns,2.714
cavern_mts,period_ns,0.714
cavern_mts,power_mw,234.555
cavern_mts,setup_slack_ns,0.038689
cavern_mts,synth_cells,87702
cavern_mts,timed_endpoints,125554
cavern_mts,wire_length_um,1.53392e+06
