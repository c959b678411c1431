# Drop one register from the slice's change list, and add one that the RTL does not change
set reset_changes(ogu_slice) [lrange $reset_changes(ogu_slice) 2 end]
lappend reset_changes(ogu_slice) {u_slice_regs.hit_inc_staged[0]} 0
