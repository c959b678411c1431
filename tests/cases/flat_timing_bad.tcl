# Flat timing faults the check must catch

# Find the cell that drives a pin's net
proc driver_of {pin} {
  set pins [[get_nets -of_objects $pin] connected_pin_iterator]
  set driver ""
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [get_property $other direction] eq "output"} {
      set driver [get_cells -of_objects $other]
    }
  }
  $pins finish
  return $driver
}

# Delay the first lane's valid by 600 ps on its way into slice 0
set driver [driver_of [get_pins u_slice0/upd0_valid]]
set net [get_nets -of_objects [get_pins u_slice0/upd0_valid]]
set pins [$net connected_pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {[$pin is_leaf] && [get_property $pin direction] eq "input"} {
    set_assigned_delay -net -from [get_pins -of_objects $driver -filter "direction == output"] -to $pin 600
  }
}
$pins finish

# Slow a clock buffer of slice 1 by 250 ps, so that the registers behind it miss hold
foreach clock_pin [get_pins u_slice1/*/CLK] {
  set buffer [driver_of $clock_pin]
  if {[string match BUF* [get_property $buffer ref_name]]} {
    break
  }
}
puts "bad: slowing [get_full_name $buffer]"
set_assigned_delay -cell -from [get_pins -of_objects $buffer -filter "direction == input"] \
  -to [get_pins -of_objects $buffer -filter "direction == output"] 250

# Reconnect one register's clock pin in slice 2, which drops the parasitics of its net
set pin [lindex [get_pins u_slice2/*/CLK] 0]
set net [get_nets -of_objects $pin]
puts "bad: reconnecting [get_full_name $pin]"
disconnect_pin $net $pin
connect_pin $net $pin
