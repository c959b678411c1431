# Floorplan and scan check

source flow/lib/common.tcl
set stage $::env(STAGE)
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check: ok $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

read_kit
read_db $out_dir/$stage.odb
set block [ord::get_db_block]

# Apply a deliberate fault, for the test that must fail
if {[info exists ::env(CHECK_EDIT)]} {
  puts "check: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Outline and utilization, without the fill of a final database
lassign [cell_areas] cell_area macro_area
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    set cell_area [expr {$cell_area - [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$level eq "ogu_slice"} {
  set ratio [expr {double([$die dy]) / [$die dx]}]
  if {abs($ratio - $aspect_ratio) > 0.02 * $aspect_ratio} {
    fail "height/width [format %.3f $ratio], planned $aspect_ratio"
  } else {
    pass "height/width [format %.3f $ratio]"
  }
}
if {!$utilization_counts_macros} {
  set utilization [expr {$cell_area / ($core_area - $macro_area)}]
}
if {$utilization < $utilization_range_low || $utilization > $utilization_range_high} {
  fail "utilization [format %.1f [expr {100 * $utilization}]]% outside $utilization_range_low..$utilization_range_high"
} else {
  pass "utilization [format %.1f [expr {100 * $utilization}]]%"
}

# Starting utilization of the slice, as set and as floorplanned. The die is
# snapped to whole track steps, which moves the floorplan by up to about 1.2 points.
if {$level eq "ogu_slice"} {
  if {$core_utilization != 0.54} {
    fail "starting utilization set to $core_utilization, planned 0.54"
  } elseif {$stage eq "2_floorplan" && abs($utilization - $core_utilization) > 0.015} {
    fail "floorplan utilization [format %.1f [expr {100 * $utilization}]]%, planned 54%"
  } else {
    pass "starting utilization set to $core_utilization"
  }
}

# Macro orientation and keep-outs
set halo [ord::microns_to_dbu $macro_halo]
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set name [string map {\\ {}} [$inst getName]]
  set orient [$inst getOrient]
  set expected ""
  foreach {pattern orientations} $macro_orientations {
    if {[regexp $pattern $name]} {
      set expected $orientations
      break
    }
  }
  if {$expected eq ""} {
    fail "macro $name is not in the plan"
  } elseif {$orient ni $expected} {
    fail "macro $name is $orient, planned [join $expected { or }]"
  }
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach other [$block getInsts] {
    set master [$other getMaster]
    if {[$master isBlock] || ![$other isPlaced]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [lindex $keep_out 2] && [lindex $keep_out 0] < [$other_box xMax] &&
        [$other_box yMin] < [lindex $keep_out 3] && [lindex $keep_out 1] < [$other_box yMax]} {
      fail "cell [$other getName] lies within $macro_halo um of macro $name"
      break
    }
  }
}
pass "$macro_count macros checked for orientation and keep-out"

# Channels between blocks stacked in one column
if {[info exists max_column_gap]} {
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box yMax] [$inst getName]]
    }
  }
  foreach lower $blocks {
    foreach upper $blocks {
      if {[lindex $lower 0] == [lindex $upper 0] && [lindex $upper 1] > [lindex $lower 1]} {
        set gap [um [expr {[lindex $upper 1] - [lindex $lower 2]}]]
        if {$gap > $max_column_gap} {
          fail "[lindex $lower 3] and [lindex $upper 3] are $gap um apart, over $max_column_gap"
        } else {
          pass "[lindex $lower 3] and [lindex $upper 3] are $gap um apart"
        }
      }
    }
  }
}

# Pin sides and order
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[lsearch -exact $pin_layers [$layer getName]] < 0} {
    fail "pin $name on [$layer getName], allowed $pin_layers"
  }
  set side ""
  if {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  }
  set expected ""
  foreach {pattern pin_side} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $pin_side
      break
    }
  }
  if {$side ne $expected} {
    fail "pin $name on the [expr {$side eq "" ? "inside" : $side}] side, planned $expected"
  }
  dict set sides $name [list $side [$box yCenter] [$box xCenter]]
}
pass "[dict size $sides] pins checked for side and layer"

# Pin groups in their planned order along the edge
set previous ""
foreach group $pin_order {
  set positions {}
  dict for {name place} $sides {
    foreach pattern $group {
      if {[string match $pattern $name]} {
        lappend positions [lindex $place $pin_order_axis]
      }
    }
  }
  if {[llength $positions] == 0} {
    fail "no pin matches group $group"
    continue
  }
  set low [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  if {$previous ne "" && $high >= $previous} {
    fail "pin group {$group} is not after the group before it"
  }
  set previous $low
}
pass "pin groups in order: [llength $pin_order] groups"

# Supply wires: nothing above the level's top supply layer
set tech [[ord::get_db] getTech]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        incr high_wires
      }
    }
  }
}
if {$high_wires > 0} {
  fail "$high_wires supply wires above $top_supply_layer"
} else {
  pass "supply wires at or below $top_supply_layer"
}

# Signal layers planned for routing
if {[lindex $signal_layers 1] ne $top_signal_layer} {
  fail "signals routed up to [lindex $signal_layers 1], planned $top_signal_layer"
} else {
  pass "signals routed up to $top_signal_layer"
}

# Scan flops: every flop but the synchronizer first stages, in chains of at most 500
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      fail "scan flop [$inst getName] has no scan enable"
    }
  } elseif {[string match DFF* $master]} {
    lappend plain_flops [string map {\\ {}} [$inst getName]]
  }
}
foreach name $plain_flops {
  set allowed 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    fail "flop $name is not a scan flop"
  }
}
# Chains are stitched once an SI no longer loops to its own QN
source flow/lib/stitch.tcl
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] &&
      [[$inst findITerm SI] getNet] ne [[$inst findITerm QN] getNet]} {
    set stitched 1
    break
  }
}
if {!$stitched} {

  # Before stitching, the flops that each chain would hold
  set longest [expr {int(ceil(double($scan_flops) / $scan_chains))}]
  if {$longest > 500} {
    fail "$scan_flops scan flops in $scan_chains chains need $longest per chain, over 500"
  } else {
    pass "$scan_flops scan flops, at most $longest per chain in $scan_chains chains"
  }
} else {

  # Chains once stitched: traced from scan_in to scan_out, at most 500 flops
  # and one clock each, not inverting, balanced within 2% for each clock
  set ring_ports [scan_ring_ports]
  set chained 0
  set lengths {}
  for {set bit 0} {$bit < $scan_chains} {incr bit} {
    lassign [scan_trace $bit] flops inversions end
    set length [llength $flops]
    incr chained $length
    if {$end ne "port scan_out\[$bit\]"} {
      fail "scan chain $bit ends at $end after $length flops"
      continue
    }
    set clocks {}
    foreach inst $flops {
      dict set clocks [scan_clock $inst] 1
    }
    set clocks [dict keys $clocks]
    if {[llength $clocks] != 1} {
      fail "scan chain $bit mixes the clocks [join $clocks {, }]"
    } elseif {($clocks eq "ring_clk") != ($bit in $ring_ports)} {
      fail "scan chain $bit shifts on $clocks, but the constraints time it on the other clock"
    }
    if {$length > 500} {
      fail "scan chain $bit holds $length flops, over 500"
    }
    if {$inversions % 2} {
      fail "scan chain $bit inverts ($inversions inversions)"
    }
    dict lappend lengths [lindex $clocks 0] $length
  }
  if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are in chains"
  }
  dict for {clock counts} $lengths {
    set shortest [tcl::mathfunc::min {*}$counts]
    set longest [tcl::mathfunc::max {*}$counts]
    if {$longest - $shortest > 0.02 * $longest} {
      fail "scan chains on $clock hold $shortest to $longest flops, more than 2% apart"
    } else {
      pass "scan chains on $clock: [llength $counts], of $shortest to $longest flops"
    }
  }
}

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: floorplan and scan targets met"
