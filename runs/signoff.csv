name,figure,value
roughy_irc,bench_cycles_per_chip,19.4999
roughy_irc,bench_latency_cycles,8736
roughy_irc,cell_area_um2,726238
roughy_irc,core_area_um2,6.02707e+06
roughy_irc,die_area_um2,6.13724e+06
roughy_irc,excepted_endpoints,878
roughy_irc,exceptions,22
roughy_irc,hold_slack_ns,0.084394
roughy_irc,max_delays_ns,13.333
roughy_irc,period_ns,13.333
roughy_irc,power_mw,128.021
roughy_irc,setup_slack_ns,1.19282
roughy_irc,synth_cells,50248
roughy_irc,timed_endpoints,75891
roughy_irc,wire_length_um,3.9226e+06
