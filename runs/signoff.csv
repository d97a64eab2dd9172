name,figure,value
cardston-func,bench_bist_from_ns,28500
cardston-func,bench_bist_to_ns,68500
cardston-func,bench_capture_from_ns,334245
cardston-func,bench_capture_to_ns,334565
cardston-func,bench_func_from_ns,780500
cardston-func,bench_func_to_ns,793768
cardston-func,bench_locator_latency,29
cardston-func,bench_pixel_interval,2
cardston-func,bench_sample_cycles,1641
cardston-func,bench_sample_cycles_angle0,1641
cardston-func,bench_sample_cycles_angle30,1641
cardston-func,bench_sample_cycles_angle45,1658
cardston-func,bench_sample_cycles_turn60,450
cardston-func,cell_area_um2,1.92863e+06
cardston-func,core_area_um2,5.18718e+06
cardston-func,die_area_um2,9.4864e+06
cardston-func,excepted_endpoints,832
cardston-func,exceptions,43
cardston-func,hold_slack_ns,0.059762
cardston-func,max_delays_ns,8.695
cardston-func,period_ns,8.695
cardston-func,power_mw,151.014
cardston-func,setup_slack_ns,0.126207
cardston-func,synth_cells,92043
cardston-func,timed_endpoints,158219
cardston-func,wire_length_um,7.18431e+06
cardston-shift,bench_bist_from_ns,28500
cardston-shift,bench_bist_to_ns,68500
cardston-shift,bench_capture_from_ns,334245
cardston-shift,bench_capture_to_ns,334565
cardston-shift,bench_func_from_ns,780500
cardston-shift,bench_func_to_ns,793768
cardston-shift,bench_locator_latency,29
cardston-shift,bench_pixel_interval,2
cardston-shift,bench_sample_cycles,1641
cardston-shift,bench_sample_cycles_angle0,1641
cardston-shift,bench_sample_cycles_angle30,1641
cardston-shift,bench_sample_cycles_angle45,1658
cardston-shift,bench_sample_cycles_turn60,450
cardston-shift,cell_area_um2,1.92863e+06
cardston-shift,core_area_um2,5.18718e+06
cardston-shift,die_area_um2,9.4864e+06
cardston-shift,excepted_endpoints,832
cardston-shift,exceptions,43
cardston-shift,hold_slack_ns,0.059762
cardston-shift,max_delays_ns,8.695
cardston-shift,period_ns,8.695
cardston-shift,power_mw,70.7817
cardston-shift,setup_slack_ns,0.126207
cardston-shift,synth_cells,92043
cardston-shift,timed_endpoints,158219
cardston-shift,wire_length_um,7.18431e+06
