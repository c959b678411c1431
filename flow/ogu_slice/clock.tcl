# Slice clock tree

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
repair_clock_inverters
set block [ord::get_db_block]

# Take the macro clock pins off the clock until the tree is built. The tree
# builder would give the nine macros a shallow tree of their own, clocked
# over 100 ps ahead of the registers, and hold repair would pay for it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macro_clocks $inst [[[$inst findITerm rclk] getNet] getName]
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}

# Size the clock gates up while the tree is built. The tree builder balances
# its tree against the delay that it finds below each gate, and a small gate
# driving its whole register group would have it delay every register.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Build the register tree of BUFx12 only, for both clocks and no gated net
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -clk_nets {clk ring_clk} -sink_clustering_enable {*}$clock_tree_options

# Hang each macro on a buffer of its own, fed through one buffer from the
# root net of the register tree. The macros are then clocked a little ahead of
# the registers, which gives their outputs more of the cycle and their inputs,
# with 50 ps of hold, fewer hold buffers, and the register tree carries no
# macro load.
set buffer_master [[ord::get_db] findMaster $clock_buffer]

# Add a clock buffer at a place in database units, driven from a net;
# return its output net
proc add_clock_buffer {name input_net x y} {
  global block buffer_master
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  return $net
}
# Shared buffer at the centre of the macro clock pins
set macro_x 0
set macro_y 0
foreach {inst net_name} $macro_clocks {
  lassign [[$inst findITerm rclk] getAvgXY] found pin_x pin_y
  incr macro_x $pin_x
  incr macro_y $pin_y
}
set macro_count [expr {[llength $macro_clocks] / 2}]
set root_net [$block findNet [lindex $macro_clocks 1]_regs]
set macro_net [add_clock_buffer clkbuf_macro $root_net \
  [expr {$macro_x / $macro_count}] [expr {$macro_y / $macro_count}]]
# One buffer at each macro's clock pins
set index 0
foreach {inst net_name} $macro_clocks {
  lassign [[$inst findITerm rclk] getAvgXY] found pin_x pin_y
  set pin_net [add_clock_buffer clkbuf_macro_[incr index] $macro_net $pin_x $pin_y]
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $pin_net
  }
}
detailed_placement

# Drive each gated register group from one BUFx12 at its centre. A gate
# driving its 15 to 32 registers alone gave up to 103 ps of clock slew at
# the typical corner, against 60. A group spread wider than split_span (the
# configuration registers, read by every bank) is cut along its longer side
# into parts with a buffer each, since one buffer there still gave 90 ps.
set split_span [ord::microns_to_dbu 30]
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set parts [expr {max(1, int(ceil(double(max($span_x, $span_y)) / $split_span)))}]
  set loads [lsort -integer -index $axis $loads]
  set part_size [expr {int(ceil(double([llength $loads]) / $parts))}]
  if {$parts > 1} {
    puts "clock: [$inst getName] drives [llength $loads] registers over\
      [format %.1f [expr {[ord::dbu_to_microns [expr {max($span_x, $span_y)}]]}]] um, split into $parts parts"
  }
  for {set first 0} {$first < [llength $loads]} {incr first $part_size} {
    set part [lrange $loads $first [expr {$first + $part_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $part {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set buffer_net [add_clock_buffer clkbuf_gate_[incr gate_count] $gated_net \
      [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
    foreach load $part {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $buffer_net
    }
  }
}
detailed_placement

# Mean late arrival at the slow corner over a list of pins, in seconds
proc mean_late_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set worst 0.0
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
      if {[lindex $key 1] eq "SS" && [lindex $key 2] eq "rise"} {
        set worst [expr {max($worst, $time)}]
      }
    }
    set total [expr {$total + $worst}]
  }
  return [expr {$total / [llength $pins]}]
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Name the clock port at the root of a clock pin's tree
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Size each clock gate so that its registers' mean arrival, one buffer below
# it, comes nearest to that of the registers on the leaves of its clock's tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach root {clk ring_clk} {
  set leaf_pins {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_${root}_regs [$inst getName]] || [string match clkbuf_*__f_${root}_regs [$inst getName]]} {
      lappend leaf_pins {*}[load_pins [[$inst findITerm Y] getNet]]
    }
  }
  set target [mean_late_arrival $leaf_pins]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [clock_root [$inst findITerm CLK]] ne $root} {
      continue
    }
    set pins {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins {*}[load_pins [[[$iterm getInst] findITerm Y] getNet]]
      }
    }
    set best_error 1.0
    foreach size $clock_gate_sizes {
      set master [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_L]
      $inst swapMaster $master
      set error [expr {abs([mean_late_arrival $pins] - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best_master $master
      }
    }
    $inst swapMaster $best_master
  }
  puts [format "clock: gates of %s sized to its leaf registers' mean of %.1f ps" $root [expr {1e12 * $target}]]
}
