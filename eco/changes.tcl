# Release 1.1 netlist change

# Each gate is {name master inputs drives}. The inputs name a pin's net as
# QN:register (the register's inverted output), D:register (the net that fed
# the register's data pin in release 1.0), gate:name (a new gate's output) or
# input:port (the net behind the port's input buffer). A gate that drives a
# register takes over that register's data pin. Registers are named as in
# the RTL, without the suffix that synthesis gives each flop.

# Registers whose synchronous ring reset value changes, with the new value.
# A bit that now resets to 1 gets an OR with the reset, and one that now
# resets to 0 an AND with its inverse, ahead of its data pin.
proc reset_gates {reset changes} {
  set gates [list [list ring_reset_n INVx2_ASAP7_75t_L [list A QN:$reset] {}]]
  foreach {register value} $changes {
    set name [string map {[ _ ] {}} [regsub {^[^.]+\.} $register {}]]_reset
    if {$value} {
      lappend gates [list $name OR2x2_ASAP7_75t_L [list A D:$register B QN:$reset] $register]
    } else {
      lappend gates [list $name AND2x2_ASAP7_75t_L [list A D:$register B gate:ring_reset_n] $register]
    }
  }
  return $gates
}

# Slice: configuration reset values
# HIT_INC 7 to 9, FREE_INC -3 to -2 and THRESHOLD 8 to 16, in the staged
# registers. The live registers load from them and have no reset.
set reset_changes(ogu_slice) {
  u_slice_regs.hit_inc_staged[1] 0
  u_slice_regs.hit_inc_staged[2] 0
  u_slice_regs.hit_inc_staged[3] 1
  u_slice_regs.free_inc_staged[0] 0
  u_slice_regs.free_inc_staged[1] 1
  u_slice_regs.threshold_staged[3] 0
  u_slice_regs.threshold_staged[4] 1
}
set eco_gates(ogu_slice) [reset_gates ring_rst_sync_n $reset_changes(ogu_slice)]

# Top: CONTROL reset value and revision
# RAY_ENABLE now resets to 0. The ID reads revision 1 in bits 7:4, so bit 4
# of a read-data flit is set when the top station answers a read of address
# 0: a data flit (valid, not expected as a header) behind a taken read
# header without error.
set reset_changes(ogu_top) {
  u_top_regs.control_ray_enable 0
}
# Synthesis names a flop after the highest net that it drives, so the top
# station's registers are found as u_top_regs.taken, u_top_regs.reg_addr and
# slice_ring_in_data (its output flit), and the rest inside u_top_regs.u_node.
set node u_top_regs.u_node
set address_low {}
set address_high {}
foreach pin {A B C D E} low {0 1 2 3 4} high {5 6 7 8 9} {
  lappend address_low $pin "QN:u_top_regs.reg_addr\[$low\]"
  lappend address_high $pin "QN:u_top_regs.reg_addr\[$high\]"
}
set eco_gates(ogu_top) [concat [reset_gates ring_rst_sync_n $reset_changes(ogu_top)] [list \
  [list id_address_low AND5x1_ASAP7_75t_L $address_low {}] \
  [list id_address_high AND5x1_ASAP7_75t_L $address_high {}] \
  [list id_read_flit AND4x1_ASAP7_75t_L \
    [list A input:ring_in_valid B QN:$node.expect_header C QN:$node.taken_write D QN:$node.taken_error] {}] \
  [list id_read_n NAND3x1_ASAP7_75t_L [list A gate:id_address_low B gate:id_address_high C gate:id_read_flit] {}] \
  [list id_revision NOR2x1_ASAP7_75t_L [list A gate:id_read_n B QN:u_top_regs.taken] {}] \
  [list id_revision_bit OR2x2_ASAP7_75t_L [list A "D:slice_ring_in_data\[4\]" B gate:id_revision] "slice_ring_in_data\[4\]"]]]
