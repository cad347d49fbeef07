name,figure,value
eupheme_rxde,bench_engine_gbps,172.63
eupheme_rxde,bench_ingress_gbps,400
eupheme_rxde,bench_jumbo_gbps,218.01
eupheme_rxde,bench_latency_ns,18.01
eupheme_rxde,bench_parked_gbps,400
eupheme_rxde,bench_single_conn_gbps,165.09
eupheme_rxde,cell_area_um2,21786.3
eupheme_rxde,core_area_um2,71274.6
eupheme_rxde,die_area_um2,72439.9
eupheme_rxde,excepted_endpoints,2568
eupheme_rxde,exceptions,14
eupheme_rxde,hold_slack_ns,0.009943
eupheme_rxde,max_delays_ns,1.989
eupheme_rxde,period_ns,0.709
eupheme_rxde,power_mw,290.916
eupheme_rxde,setup_slack_ns,0.021573
eupheme_rxde,synth_cells,121399
eupheme_rxde,timed_endpoints,144758
eupheme_rxde,wire_length_um,1.77751e+06
