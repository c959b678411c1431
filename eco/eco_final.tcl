# Release 1.1 final stage: antennas, fill of the freed sites and the files for sign-off

source flow/lib/common.tcl
read_kit
read_db $out_dir/5_route.odb

# Check antennas by the technology rules
check_antennas -verbose

# Fill the sites that the new cells left free, under names of their own so
# that no fill of release 1.0 seems to move
filler_placement -prefix ECO_FILL_ $fill_cells
check_placement -verbose

# Write the database, DEF and netlist ahead of extraction, which would drop
# the router's patches
global_connect
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
