# Hand-off views of one level at one corner

source flow/lib/common.tcl
set corner $::env(CORNER)
set view_dir $::env(BUILD_DIR)/handoff/$level
set name ${level}_[string tolower $corner]
file mkdir $view_dir
read_kit $corner
read_db $out_dir/6_final.odb

# Extract the routed wires; the kit has one set of rules for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/$name.spef
read_spef $view_dir/$name.spef
puts "handoff: wrote $view_dir/$name.spef"

# Read the functional constraints with the clock tree built, but leave out
# their driving cells. The model would count a port's driver into every arc,
# and a later set_drive 0 does not remove a driving cell in OpenSTA.
set ::clock_tree_built 1
set skipped 0
rename set_driving_cell project_set_driving_cell
proc set_driving_cell {args} {
  incr ::skipped
}
read_mode func
rename set_driving_cell {}
rename project_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
puts "handoff: left out $skipped driving cell commands"

# Check that no input port is driven
foreach port [all_inputs] {
  if {[get_property $port slew_max] != 0.0} {
    error "handoff: [get_full_name $port] has a slew of [get_property $port slew_max], so it is still driven"
  }
}

# Abstract with whole layers blocked where the level uses them
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "handoff: wrote $view_dir/$level.lef"
}

write_timing_model -library_name $name -cell_name $level $view_dir/$name.lib
puts "handoff: wrote $view_dir/$name.lib"
