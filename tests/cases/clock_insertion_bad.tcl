# Clock faults the insertion check must catch

# Give the trunk buffer that drives slice 0's clock pin a delay of 400 ps, which
# puts its sinks well over the cap on any build
set pins [[get_nets -of_objects [get_pins u_slice0/clk]] connected_pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {[$pin is_leaf] && [get_property $pin direction] eq "output"} {
    set trunk [get_cells -of_objects $pin]
  }
}
$pins finish
puts "bad: slowing [get_full_name $trunk]"
set_assigned_delay -cell -from [get_pins -of_objects $trunk -filter "direction == input"] \
  -to [get_pins -of_objects $trunk -filter "direction == output"] 400

# Cut the clock from one register of slice 3
set pin [lindex [get_pins u_slice3/*/CLK] 0]
puts "bad: cutting [get_full_name $pin]"
disconnect_pin [get_nets -of_objects $pin] $pin
