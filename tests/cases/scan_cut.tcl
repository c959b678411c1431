# Scan faults the shift simulation must catch

# Cut chain 2 halfway, so that one SI is left without a driver
lassign [scan_trace 2] flops
set flop [lindex $flops [expr {[llength $flops] / 2}]]
puts "scan_shift: cutting chain 2 at [$flop getName]"
[$flop findITerm SI] disconnect

# Turn the port driver of chain 5, so that the chain shifts out inverted
set driver [[ord::get_db_block] findInst scan_out_driver_5]
set name [[$driver getMaster] getName]
set swapped [expr {[string match INV* $name] ? [string map {INV BUF} $name] : [string map {BUF INV} $name]}]
puts "scan_shift: turning scan_out_driver_5 from $name to $swapped"
$driver swapMaster [[ord::get_db] findMaster $swapped]
