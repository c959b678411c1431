# Floorplan stage

source flow/lib/common.tcl
source flow/lib/scan.tcl

# Read the netlist
read_kit
read_verilog $out_dir/1_synth.v
link_design $design
read_mode func

# Swap to scan flops first, so that the core is sized with them
swap_scan_flops scan_en $scan_exclude

# Level floorplan: outline, macros, blockages, taps, grid, pins
source flow/$level/floorplan.tcl
global_connect

# Report
report_design_area
write_stage 2_floorplan
