# ECO final stage: antennas, fill of the freed sites and the files for sign-off

source flow/lib/common.tcl
read_kit
read_db $out_dir/5_route.odb

# Check antennas by the technology rules
check_antennas -verbose

# Fill the sites that the new cells left free, under names of their own so
# that no fill of the start database seems to move
set fill_prefix ECO_FILL_
if {[info exists ::env(ECO_FILL_PREFIX)]} {
  set fill_prefix $::env(ECO_FILL_PREFIX)
}
filler_placement -prefix $fill_prefix $fill_cells
check_placement -verbose

# Write the database, DEF and netlist ahead of extraction, which would drop
# the router's patches
global_connect
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
