# Global placement

source flow/lib/common.tcl
read_stage 2_floorplan $repair_mode

# Route estimates on the level's layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Buffer the ports, so that every switching port has a driver of its own
remove_buffers
buffer_ports -inputs -outputs

# Place timing and routability driven
global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# Stitch the scan chains by placement
source flow/lib/stitch.tcl
stitch_scan_chains $scan_chains $out_dir/scan_chains.txt
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_stage 3_1_global
