name,figure,value
rob_vault,bench_cycles,9601
rob_vault,bench_head_latency_cycles,11
rob_vault,bench_port_gbps,217.6
rob_vault,bench_vault_gbps,108.8
rob_vault,cell_area_um2,3651.4
rob_vault,core_area_um2,9993.02
rob_vault,die_area_um2,10455.6
rob_vault,excepted_endpoints,0
rob_vault,exceptions,4
rob_vault,hold_slack_ns,0.007944
rob_vault,period_ns,1.176
rob_vault,power_mw,62.2138
rob_vault,setup_slack_ns,0.028973
rob_vault,synth_cells,24345
rob_vault,timed_endpoints,18482
rob_vault,wire_length_um,201734
tanager_rob,bench_cycles,9601
tanager_rob,bench_head_latency_cycles,11
tanager_rob,bench_port_gbps,217.6
tanager_rob,bench_vault_gbps,108.8
tanager_rob,cell_area_um2,10255.7
tanager_rob,core_area_um2,83316.9
tanager_rob,die_area_um2,85276
tanager_rob,excepted_endpoints,490
tanager_rob,exceptions,16
tanager_rob,hold_slack_ns,0.005033
tanager_rob,max_delays_ns,1.176
tanager_rob,period_ns,1.176
tanager_rob,power_mw,291.336
tanager_rob,setup_slack_ns,0.00907
tanager_rob,synth_cells,44302
tanager_rob,timed_endpoints,74154
tanager_rob,wire_length_um,550952
