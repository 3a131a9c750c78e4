run,stage,sort_block,cells,cells_without_buffers_and_ties,flops,clock_gates,slvt_percent,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,record
synth_01,synthesis,16,87665,87387,29858,391,3.5,47404,0,0,,,,synth_01.rst
synth_01_sb8,synthesis,8,55524,55289,20136,350,2.9,42491,0,0,,,,synth_01.rst
place_01,placement,16,96347,,29858,391,6.1,,64.0,0,,0 (trial route),,place_01.rst
route_01,final (GDS),16,105555,,29858,391,4.9,,39.5,0,3.7,0,0,route_01.rst
route_02,final (GDS),16,114247,,29858,391,5.8,,0.7,0,5.3,0,0,route_02.rst
