# Slice views for the top

source flow/lib/common.tcl
set corner $::env(CORNER)
set name ogu_slice_[string tolower $corner]
set stage $::env(STAGE)
read_kit $corner
read_db $out_dir/$stage.odb

# Once the tree is built, the model carries its insertion delay, so that the
# top can balance its own registers to the slice's. A routed stage is timed
# on extracted wires.
if {$stage ni {2_floorplan 3_1_global 3_2_resize 3_place}} {
  set ::clock_tree_built 1
}
set ::timing_model 1
read_mode func
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
if {$stage in {5_route 6_final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  read_spef $out_dir/$name.spef
} else {
  estimate_parasitics -placement
}

# Time the ports from their pins, which the constraints leave undriven here
set_drive 0 [all_inputs]

# Abstract with whole layers blocked where the slice uses them, and the
# timing model of this session's one corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/ogu_slice.lef
}
write_timing_model -library_name $name -cell_name ogu_slice $out_dir/$name.lib

# Before the tree the slice's clocks are single unbuffered nets, and the model
# would carry their delay (over 2 ns) as insertion delay. Both levels are timed
# with ideal clocks until the tree is built, so drop the clock tree path arcs.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set file $out_dir/$name.lib
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pattern {\n\s*timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*\}}
  set removed [regsub -all $pattern $text {} text]
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  puts "abstract: removed $removed clock tree path arcs"
}
