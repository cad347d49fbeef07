name,figure,value
eupheme_rxde,bench_engine_gbps,172.63
eupheme_rxde,bench_ingress_gbps,400
eupheme_rxde,bench_jumbo_gbps,218.01
eupheme_rxde,bench_latency_ns,18.01
eupheme_rxde,bench_parked_gbps,400
eupheme_rxde,bench_single_conn_gbps,165.09
eupheme_rxde,cell_area_um2,22085.4
eupheme_rxde,core_area_um2,71791.3
eupheme_rxde,die_area_um2,72960.8
eupheme_rxde,excepted_endpoints,2576
eupheme_rxde,exceptions,14
eupheme_rxde,hold_slack_ns,0.009607
eupheme_rxde,max_delays_ns,1.989
eupheme_rxde,period_ns,0.709
eupheme_rxde,power_mw,290.416
eupheme_rxde,setup_slack_ns,0.012535
eupheme_rxde,synth_cells,127010
eupheme_rxde,timed_endpoints,144762
eupheme_rxde,wire_length_um,1.78293e+06
