# Release 1.1 netlist change

# Each gate is {name master inputs drives}. The inputs name a pin's net as
# QN:register (the register's inverted output), D:register (the net that fed
# the register's data pin in release 1.0), gate:name (a new gate's output) or
# input:port (the net behind the port's input buffer). A gate that drives a
# register takes over that register's data pin. Registers are named as in
# the RTL, without the suffix that synthesis gives each flop.

# Slice: configuration reset values
# HIT_INC 7 to 9, FREE_INC -3 to -2 and THRESHOLD 8 to 16. Each changed bit
# of a staged register has a synchronous ring reset, so a bit that now resets
# to 1 gets an OR with the reset, and one that now resets to 0 an AND with
# its inverse. The live registers load from the staged ones and have no reset.
set slice_reset ring_rst_sync_n
set eco_gates(ogu_slice) [list \
  [list ring_reset_n INVx2_ASAP7_75t_L [list A QN:$slice_reset] {}]]
foreach {register value} {
  u_slice_regs.hit_inc_staged[1] 0
  u_slice_regs.hit_inc_staged[2] 0
  u_slice_regs.hit_inc_staged[3] 1
  u_slice_regs.free_inc_staged[0] 0
  u_slice_regs.free_inc_staged[1] 1
  u_slice_regs.threshold_staged[3] 0
  u_slice_regs.threshold_staged[4] 1
} {
  set name [string map {u_slice_regs. {} [ _ ] {}} $register]_reset
  if {$value} {
    lappend eco_gates(ogu_slice) [list $name OR2x2_ASAP7_75t_L [list A D:$register B QN:$slice_reset] $register]
  } else {
    lappend eco_gates(ogu_slice) [list $name AND2x2_ASAP7_75t_L [list A D:$register B gate:ring_reset_n] $register]
  }
}

# Top: CONTROL reset value and revision
# RAY_ENABLE now resets to 0. The ID reads revision 1 in bits 7:4, so bit 4
# of a read-data flit is set when the top station answers a read of address
# 0: a data flit (valid, not expected as a header) behind a taken read
# header without error.
set top_reset ring_rst_sync_n
set node u_top_regs.u_node
set eco_gates(ogu_top) [list \
  [list ring_reset_n INVx2_ASAP7_75t_L [list A QN:$top_reset] {}] \
  [list control_ray_enable_reset AND2x2_ASAP7_75t_L \
    [list A D:u_top_regs.control_ray_enable B gate:ring_reset_n] u_top_regs.control_ray_enable] \
  [list id_address_low AND5x1_ASAP7_75t_L \
    [list A QN:$node.reg_addr[0] B QN:$node.reg_addr[1] C QN:$node.reg_addr[2] D QN:$node.reg_addr[3] \
      E QN:$node.reg_addr[4]] {}] \
  [list id_address_high AND5x1_ASAP7_75t_L \
    [list A QN:$node.reg_addr[5] B QN:$node.reg_addr[6] C QN:$node.reg_addr[7] D QN:$node.reg_addr[8] \
      E QN:$node.reg_addr[9]] {}] \
  [list id_read_flit AND4x1_ASAP7_75t_L \
    [list A input:ring_in_valid B QN:$node.expect_header C QN:$node.taken_write D QN:$node.taken_error] {}] \
  [list id_read_n NAND3x1_ASAP7_75t_L \
    [list A gate:id_address_low B gate:id_address_high C gate:id_read_flit] {}] \
  [list id_revision NOR2x1_ASAP7_75t_L [list A gate:id_read_n B QN:$node.taken] {}] \
  [list id_revision_bit OR2x2_ASAP7_75t_L [list A D:$node.out_data[4] B gate:id_revision] $node.out_data[4]]]
