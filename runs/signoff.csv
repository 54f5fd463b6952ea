name,figure,value
roughy_irc,bench_cycles_per_chip,19.4999
roughy_irc,bench_latency_cycles,8736
roughy_irc,cell_area_um2,720320
roughy_irc,core_area_um2,6.02707e+06
roughy_irc,die_area_um2,6.13724e+06
roughy_irc,excepted_endpoints,878
roughy_irc,exceptions,22
roughy_irc,hold_slack_ns,0.018409
roughy_irc,max_delays_ns,13.333
roughy_irc,period_ns,13.333
roughy_irc,power_mw,127.779
roughy_irc,setup_slack_ns,1.00911
roughy_irc,synth_cells,50248
roughy_irc,timed_endpoints,75891
roughy_irc,wire_length_um,3.6365e+06
roughy_irc_revb,bench_cycles_per_chip,19.4999
roughy_irc_revb,bench_latency_cycles,8736
roughy_irc_revb,cell_area_um2,720346
roughy_irc_revb,core_area_um2,6.02707e+06
roughy_irc_revb,die_area_um2,6.13724e+06
roughy_irc_revb,eco_cells,44
roughy_irc_revb,excepted_endpoints,878
roughy_irc_revb,exceptions,22
roughy_irc_revb,hold_slack_ns,0.018409
roughy_irc_revb,max_delays_ns,13.333
roughy_irc_revb,period_ns,13.333
roughy_irc_revb,power_mw,127.782
roughy_irc_revb,setup_slack_ns,1.00911
roughy_irc_revb,synth_cells,50248
roughy_irc_revb,timed_endpoints,75891
roughy_irc_revb,wire_length_um,3.64021e+06
