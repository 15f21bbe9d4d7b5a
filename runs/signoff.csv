name,figure,value
mesh_bridge,bench_read_cycles_per_line,2
mesh_bridge,bench_read_request_latency_cycles,5
mesh_bridge,bench_write_cycles_per_line,2
mesh_bridge,cell_area_um2,18157
mesh_bridge,core_area_um2,62239.1
mesh_bridge,die_area_um2,64945.2
mesh_bridge,excepted_endpoints,216
mesh_bridge,exceptions,14
mesh_bridge,hold_slack_ns,0.002835
mesh_bridge,max_delays_ns,0.943
mesh_bridge,period_ns,0.943
mesh_bridge,power_mw,234.283
mesh_bridge,setup_slack_ns,0.005567
mesh_bridge,synth_cells,107808
mesh_bridge,timed_endpoints,94754
mesh_bridge,wire_length_um,1.04237e+06
mesh_bridge_b0,bench_read_cycles_per_line,2
mesh_bridge_b0,bench_read_request_latency_cycles,5
mesh_bridge_b0,bench_write_cycles_per_line,2
mesh_bridge_b0,cell_area_um2,18157
mesh_bridge_b0,core_area_um2,62239.1
mesh_bridge_b0,die_area_um2,64945.2
mesh_bridge_b0,excepted_endpoints,216
mesh_bridge_b0,exceptions,14
mesh_bridge_b0,hold_slack_ns,0.002835
mesh_bridge_b0,max_delays_ns,0.943
mesh_bridge_b0,period_ns,0.943
mesh_bridge_b0,power_mw,234.283
mesh_bridge_b0,setup_slack_ns,0.005567
mesh_bridge_b0,synth_cells,107808
mesh_bridge_b0,timed_endpoints,94758
mesh_bridge_b0,wire_length_um,1.04248e+06
