name,figure,value
orb,bench_cycles,276975
orb,bench_idle_end_ns,25626.7
orb,bench_idle_start_ns,6806.7
orb,bench_keypoint_cycles,287
orb,bench_sustained_cycles,270434
orb,bench_sustained_end_ns,258532
orb,bench_sustained_pixels,249544
orb,bench_sustained_start_ns,4053.8
orb,cell_area_um2,17260
orb,core_area_um2,63665.7
orb,die_area_um2,64782.9
orb,excepted_endpoints,10284
orb,exceptions,20
orb,hold_slack_ns,0.003537
orb,max_delays_ns,4.941
orb,period_ns,0.941
orb,power_mw,81.7937
orb,setup_slack_ns,0.010943
orb,synth_cells,105742
orb,throughput_gpix_s,0.980426
orb,timed_endpoints,90380
orb,wire_length_um,738333
