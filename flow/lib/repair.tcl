# Setup repair at placement

source flow/lib/common.tcl
read_stage 3_2_resize $repair_mode
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Repair setup, then legalize again
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 80
detailed_placement

# Leave out optimize_mirroring: four placements of the top from one resized
# database came out with three different orientations of a few cells
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_stage 3_place
