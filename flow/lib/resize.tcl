# Electrical repair after global placement

# Repair in shift mode, where scan_en and the BIST select are free. Under the
# functional mode's case analysis the resizer skips those nets as constants,
# and their thousands of loads would stay unbuffered.
source flow/lib/common.tcl
read_stage 3_1_global shift
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Repair slew, capacitance, fanout and tie fanout
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]

# Legalize; keep the database of a failure
if {[catch {detailed_placement} message]} {
  write_stage 3_2_resize_failed
  error $message
}
check_placement -verbose
write_stage 3_2_resize
