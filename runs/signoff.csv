name,figure,value
frc_slice,bench_cycles,10047
frc_slice,bench_quads_per_kcycle,2000
frc_slice,bench_quads_per_kcycle_interleaved,2000
frc_slice,bench_quads_per_kcycle_paired,2000
frc_slice,cell_area_um2,5549.43
frc_slice,core_area_um2,24529.9
frc_slice,die_area_um2,25918.3
frc_slice,excepted_endpoints,0
frc_slice,exceptions,4
frc_slice,hold_slack_ns,0.007824
frc_slice,period_ns,1.11
frc_slice,power_mw,65.8168
frc_slice,setup_slack_ns,0.081244
frc_slice,synth_cells,32146
frc_slice,timed_endpoints,18016
frc_slice,wire_length_um,612854
peel_frc,bench_cycles,10047
peel_frc,bench_quads_per_kcycle,2000
peel_frc,bench_quads_per_kcycle_interleaved,2000
peel_frc,bench_quads_per_kcycle_paired,2000
peel_frc,cell_area_um2,8791.43
peel_frc,core_area_um2,164896
peel_frc,die_area_um2,164896
peel_frc,excepted_endpoints,712
peel_frc,exceptions,12
peel_frc,hold_slack_ns,0.004148
peel_frc,max_delays_ns,11.11
peel_frc,period_ns,1.11
peel_frc,power_mw,304.853
peel_frc,setup_slack_ns,0.020495
peel_frc,synth_cells,35568
peel_frc,timed_endpoints,36869
peel_frc,wire_length_um,2.45806e+06
