name,figure,value
navelwort_trc,bench_trace_drain_pct,100
navelwort_trc,cell_area_um2,19008.5
navelwort_trc,core_area_um2,38820.1
navelwort_trc,die_area_um2,41264.9
navelwort_trc,excepted_endpoints,244
navelwort_trc,exceptions,30
navelwort_trc,hold_slack_ns,0.002884
navelwort_trc,max_delays_ns,12.25
navelwort_trc,period_ns,1
navelwort_trc,power_mw,119.896
navelwort_trc,setup_slack_ns,0.013121
navelwort_trc,synth_cells,122402
navelwort_trc,timed_endpoints,81153
navelwort_trc,wire_length_um,1.02743e+06
