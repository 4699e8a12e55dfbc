name,figure,value
rob_vault,bench_cycles,9559
rob_vault,bench_head_latency_cycles,11
rob_vault,bench_port_gbps,217.6
rob_vault,bench_vault_gbps,108.8
rob_vault,cell_area_um2,3648.43
rob_vault,core_area_um2,9993.02
rob_vault,die_area_um2,10455.6
rob_vault,excepted_endpoints,0
rob_vault,exceptions,4
rob_vault,hold_slack_ns,0.007496
rob_vault,period_ns,1.176
rob_vault,power_mw,62.1249
rob_vault,setup_slack_ns,0.069596
rob_vault,synth_cells,24345
rob_vault,timed_endpoints,18484
rob_vault,wire_length_um,195947
