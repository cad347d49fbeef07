name,figure,value
eupheme_rxde,bench_engine_gbps,176.81
eupheme_rxde,bench_ingress_gbps,400
eupheme_rxde,bench_jumbo_gbps,218.01
eupheme_rxde,bench_latency_ns,18.01
eupheme_rxde,bench_parked_gbps,400
eupheme_rxde,bench_single_conn_gbps,165.09
eupheme_rxde,cell_area_um2,22024.5
eupheme_rxde,core_area_um2,71791.3
eupheme_rxde,die_area_um2,72960.8
eupheme_rxde,excepted_endpoints,47086
eupheme_rxde,exceptions,19
eupheme_rxde,hold_slack_ns,0.007945
eupheme_rxde,max_delays_ns,17.597
eupheme_rxde,period_ns,0.709
eupheme_rxde,power_mw,289.855
eupheme_rxde,setup_slack_ns,0.013585
eupheme_rxde,synth_cells,127314
eupheme_rxde,timed_endpoints,167313
eupheme_rxde,wire_length_um,1.77254e+06
