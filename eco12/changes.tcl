# Release 1.2 netlist change

# The gates are given as in release 1.1's change list. Every change ORs a new
# term into a register's data pin, so the registers keep their clocks,
# resets and scan connections.

# Slice: a staged write (address 1 to 3) is refused while a load is due,
# and the load's request may rise in a header cycle. The header is decoded
# again from the ring input, as the station's own match does.
set node u_slice_regs.u_node
set eco_gates(ogu_slice) [list \
  [list load_expect_header INVx2_ASAP7_75t_L [list A QN:$node.expect_header] {}] \
  [list load_station_low XNOR2x1_ASAP7_75t_L [list A "input:ring_in_data\[10\]" B "input:slice_id\[0\]"] {}] \
  [list load_station_high XNOR2x1_ASAP7_75t_L [list A "input:ring_in_data\[11\]" B "input:slice_id\[1\]"] {}] \
  [list load_header_take AND5x1_ASAP7_75t_L [list A input:ring_in_valid B gate:load_expect_header \
    C "input:ring_in_data\[12\]" D gate:load_station_low E gate:load_station_high] {}] \
  [list load_address_high OR4x1_ASAP7_75t_L [list A "input:ring_in_data\[9\]" B "input:ring_in_data\[8\]" \
    C "input:ring_in_data\[7\]" D "input:ring_in_data\[6\]"] {}] \
  [list load_address_middle OR4x1_ASAP7_75t_L [list A "input:ring_in_data\[5\]" B "input:ring_in_data\[4\]" \
    C "input:ring_in_data\[3\]" D "input:ring_in_data\[2\]"] {}] \
  [list load_address_upper_zero NOR2x1_ASAP7_75t_L [list A gate:load_address_high B gate:load_address_middle] {}] \
  [list load_address_low OR2x2_ASAP7_75t_L [list A "input:ring_in_data\[0\]" B "input:ring_in_data\[1\]"] {}] \
  [list load_due NOR2x1_ASAP7_75t_L [list A "input:ring_in_data\[14\]" B QN:u_slice_regs.needs_config_sync] {}] \
  [list load_staged_write AND4x1_ASAP7_75t_L [list A "input:ring_in_data\[15\]" B gate:load_address_upper_zero \
    C gate:load_address_low D gate:load_due] {}] \
  [list load_staged_refused AND2x2_ASAP7_75t_L [list A gate:load_header_take B gate:load_staged_write] {}] \
  [list load_taken_error OR2x2_ASAP7_75t_L [list A D:$node.taken_error B gate:load_staged_refused] \
    $node.taken_error] \
  [list load_header_error OR2x2_ASAP7_75t_L [list A "D:ring_out_data\[13\]" B gate:load_staged_refused] \
    "ring_out_data\[13\]"] \
  [list load_request AND4x1_ASAP7_75t_L [list A D:u_slice_regs.taken B QN:u_slice_regs.config_ack_sync \
    C QN:u_slice_regs.taken D gate:load_due] {}] \
  [list load_config_req OR2x2_ASAP7_75t_L [list A D:u_slice_regs.config_req B gate:load_request] \
    u_slice_regs.config_req]]

# Top: the CONTROL reload after a core reset may start in a header cycle.
# The taken register's data pin is the header match with the ring reset.
set eco_gates(ogu_top) [list \
  [list reload_load INVx2_ASAP7_75t_L [list A QN:u_top_regs.load_sync] {}] \
  [list reload_idle AND4x1_ASAP7_75t_L [list A D:u_top_regs.taken B QN:u_top_regs.control_pending \
    C QN:u_top_regs.control_req D QN:u_top_regs.control_ack_sync] {}] \
  [list reload_header AND3x1_ASAP7_75t_L [list A gate:reload_idle B QN:u_top_regs.taken C gate:reload_load] {}] \
  [list reload_pending OR2x2_ASAP7_75t_L [list A D:u_top_regs.control_pending B gate:reload_header] \
    u_top_regs.control_pending]]
