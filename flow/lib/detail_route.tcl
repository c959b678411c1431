# Detailed route stage

source flow/lib/common.tcl
read_kit
read_db $out_dir/5_1_grt.odb

# Route within the level's layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1

# Keep what the router left, markers and all, for the repair stage
write_stage 5_route_drt
