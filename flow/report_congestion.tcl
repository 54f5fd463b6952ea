# ----------------------------------------------------------------------------
# report_congestion.tcl : trial global route of a placed stage
# ----------------------------------------------------------------------------

read_db $::env(LAYOUT_DB)

set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2

global_route -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion
