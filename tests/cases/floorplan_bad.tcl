# Floorplan faults the check must catch

# Turn a grid macro so that its pins face away from its channel
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

# Move the clock pin to the north edge
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name clk -layer M5 -location [list [ord::dbu_to_microns [$die xCenter]] [ord::dbu_to_microns [$die yMax]]] \
  -pin_size {0.024 0.240} -force_to_die_boundary

# Start the slice fuller than planned
set core_utilization 0.60
