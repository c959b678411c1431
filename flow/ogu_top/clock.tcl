# Top clock tree

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
repair_clock_inverters
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $clock_buffer]

# Add a clock buffer at a place in um, driven from one net and driving the
# given pins; return its output net
proc add_clock_buffer {name input_net pins x y} {
  global block buffer_master
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  return $net
}

# Take the slice clock pins off the core clock: they get a trunk of their own
set clock_net [[$block findBTerm clk] getNet]
set slice_pins {}
foreach index {0 1 2 3} {
  set iterm [[$block findInst u_slice$index] findITerm clk]
  lappend slice_pins $iterm
  $iterm disconnect
}

# Upsize the clock gates, which drive the trees of their groups
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Build the tree of the top's own registers, BUFx12 only. The gated groups of
# the spine are up to 118 um tall, so each gate gets a tree of its own.
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_enable {*}$clock_tree_options
set tree_roots {}
foreach iterm [$clock_net getITerms] {
  lappend tree_roots $iterm
}

# Trunk down the middle of the spine: one buffer halfway between the north
# and south slice pins, then one buffer between the two pins of each row,
# so that the four slices see the same wire
lassign [[lindex $slice_pins 0] getAvgXY] found west_x north_y
lassign [[lindex $slice_pins 1] getAvgXY] found west_x south_y
lassign [[lindex $slice_pins 2] getAvgXY] found east_x north_y
set trunk_x [ord::dbu_to_microns [expr {($west_x + $east_x) / 2}]]
set north_y [ord::dbu_to_microns $north_y]
set south_y [ord::dbu_to_microns $south_y]
set trunk_net [add_clock_buffer clkbuf_trunk $clock_net {} $trunk_x [expr {($north_y + $south_y) / 2}]]
add_clock_buffer clkbuf_trunk_north $trunk_net [lmap index {0 2} {lindex $slice_pins $index}] $trunk_x $north_y
add_clock_buffer clkbuf_trunk_south $trunk_net [lmap index {1 3} {lindex $slice_pins $index}] $trunk_x $south_y
detailed_placement

# Mean of the slice's early and late clock tree path at the slow corner,
# from its timing model, in seconds
proc slice_clock_latency {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set text [string range $text [string first {pin("clk")} $text] end]
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> early
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> late
  return [expr {1e-12 * ($early + $late) / 2}]
}

# Mean clock arrival of the top's own registers and of the slice registers
# behind the trunk, midway between early and late at the slow corner
proc clock_means {slice_latency} {
  estimate_parasitics -placement
  set top [lindex [::clock_arrival::measure clk] 2]
  set vertex [lindex [[sta::find_pin u_slice0/clk] vertices] 0]
  set pin [dict get [::clock_arrival::at_vertex $vertex rise 1] clk]
  return [list [dict get $top SS] [expr {[dict get $pin SS] + $slice_latency}]]
}

# Balance the top's registers to the slice registers: delay the top's own
# tree by buffers at its root while that brings the two means closer
set_propagated_clock [all_clocks]
set slice_latency [slice_clock_latency [lindex $block_views 1]_ss.lib]
lassign [clock_means $slice_latency] top_mean slice_mean
lassign [[[lindex $tree_roots 0] getInst] getLocation] root_x root_y
set delay_count 0
set step 0.0
while {$slice_mean - $top_mean > $step / 2} {
  puts [format "clock: top registers %.1f ps, slice registers %.1f ps" [expr {1e12 * $top_mean}] [expr {1e12 * $slice_mean}]]
  set delay_net [add_clock_buffer clkbuf_delay_[incr delay_count] $clock_net {} \
    [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]]
  foreach iterm $tree_roots {
    $iterm disconnect
    $iterm connect $delay_net
  }
  set tree_roots [list [[$block findInst clkbuf_delay_$delay_count] findITerm A]]
  detailed_placement
  lassign [clock_means $slice_latency] next_top_mean slice_mean
  set step [expr {$next_top_mean - $top_mean}]
  if {$step < 1e-12 || $delay_count >= 8} {
    error "clock: the delay buffers do not move the top's registers"
  }
  set top_mean $next_top_mean
}
puts [format "clock: top registers %.1f ps, slice registers %.1f ps, %d delay buffers" \
  [expr {1e12 * $top_mean}] [expr {1e12 * $slice_mean}] $delay_count]
