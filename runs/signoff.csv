name,figure,value
orb,bench_cycles,277230
orb,bench_idle_end_ns,25626.7
orb,bench_idle_start_ns,6806.7
orb,bench_keypoint_cycles,287
orb,bench_sustained_cycles,270711
orb,bench_sustained_end_ns,258793
orb,bench_sustained_pixels,249544
orb,bench_sustained_start_ns,4053.8
orb,cell_area_um2,13642.5
orb,core_area_um2,57482.4
orb,die_area_um2,58544.2
orb,excepted_endpoints,9600
orb,exceptions,20
orb,hold_slack_ns,0.004149
orb,max_delays_ns,4.941
orb,period_ns,0.941
orb,power_mw,61.6756
orb,setup_slack_ns,0.028225
orb,synth_cells,85709
orb,throughput_gpix_s,0.979423
orb,timed_endpoints,69053
orb,wire_length_um,594140
