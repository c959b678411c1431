# Placed netlist for the shift simulation

source flow/lib/common.tcl
source flow/lib/stitch.tcl
read_kit
read_db $out_dir/$::env(STAGE).odb

# Apply a deliberate fault, for the run that must fail
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  puts "scan_shift: applying $::env(SCAN_EDIT)"
  source $::env(SCAN_EDIT)
}

write_verilog $::env(NETLIST)
