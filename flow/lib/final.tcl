# Final stage: antennas, fill and the files for sign-off

source flow/lib/common.tcl
read_kit
# Start from the routed database, or from its timing repair where the level has one
set input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "5_route"}]
read_db $out_dir/$input.odb

# Check antennas by the technology rules
check_antennas -verbose

# Fill every empty site, then check the rows
filler_placement $fill_cells
check_placement -verbose

# Write the database, DEF and netlist ahead of extraction, which would drop
# the router's patches
global_connect
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
