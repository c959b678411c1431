# Scan chains

# Find the clock port behind a flop, through buffers and clock gates
proc scan_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$gate findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Port bits of the chains that shift on ring_clk, from the level's constraints,
# which every grade of the design shares
proc scan_ring_ports {} {
  global design
  set handle [open constraints/${design}_common.sdc]
  set text [read $handle]
  close $handle
  if {![regexp {\nset ring_chains \{([^\}]*)\}} $text -> ports]} {
    error "scan: no ring_chains list in ${design}_common.sdc"
  }
  return $ports
}

# Follow one chain from a scan_in bit: through buffers and inverters to the
# next SI pin, then on from that flop's QN, until a port or a block pin.
# Returns the flops in order, the inversions, and where the chain ends.
proc scan_trace {bit} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set flops {}
  set inversions 0
  set visited {}
  while {1} {
    set ends {}
    set pending [list $net 0]
    while {[llength $pending] > 0} {
      set pending [lassign $pending current parity]
      foreach bterm [$current getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} {
          lappend ends [list port [$bterm getName] $parity]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend ends [list flop $inst $parity]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend pending [[$inst findITerm Y] getNet] $parity
        } elseif {[string match INV* $master]} {
          lappend pending [[$inst findITerm Y] getNet] [expr {1 - $parity}]
        } elseif {[[$inst getMaster] isBlock] && [string match {scan_in*} $pin]} {
          lappend ends [list block "[$inst getName]/$pin" $parity]
        }
      }
    }
    if {[llength $ends] != 1} {
      return [list $flops $inversions "fans out to [llength $ends] scan inputs after [llength $flops] flops"]
    }
    lassign [lindex $ends 0] kind item parity
    incr inversions $parity
    if {$kind ne "flop"} {
      return [list $flops $inversions "$kind $item"]
    }
    if {[dict exists $visited $item]} {
      return [list $flops $inversions "loops back to [$item getName]"]
    }
    dict set visited $item 1
    lappend flops $item
    incr inversions
    set net [[$item findITerm QN] getNet]
  }
}

# Stitch the level's scan flops by placement, one clock a chain, and write
# the chains to scan_chains.txt
proc stitch_scan_chains {chain_count report_file} {
  global buffer_cell
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Group the scan flops by clock port
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_clock $inst]
    if {$clock eq ""} {
      error "scan: no clock port found behind [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend groups $clock [list $inst $x $y]
  }

  # Share the ports out: the ring clock takes the listed bits, the core clock the rest
  set ring_ports {}
  foreach bit [scan_ring_ports] {
    if {$bit < $chain_count} {
      lappend ring_ports $bit
    }
  }
  set ports [dict create ring_clk $ring_ports clk {}]
  for {set bit 0} {$bit < $chain_count} {incr bit} {
    if {$bit ni $ring_ports} {
      dict lappend ports clk $bit
    }
  }
  dict for {clock flops} $groups {
    if {![dict exists $ports $clock] || [llength [dict get $ports $clock]] == 0} {
      error "scan: [llength $flops] flops on $clock but no chain for that clock"
    }
  }

  # Cut each group into strips across the width, equal in count, and run each
  # chain north through the west half of its strip and back south through the
  # east half, so that it starts and ends near the scan pins at the south.
  set chains {}
  dict for {clock bits} $ports {
    if {![dict exists $groups $clock]} {
      error "scan: chains [join $bits {, }] are kept for $clock, which clocks no scan flop"
    }
    set flops [lsort -integer -index 1 [dict get $groups $clock]]
    set count [llength $bits]
    set total [llength $flops]
    if {double($total) / $count > 500} {
      error "scan: $total flops on $clock need more than $count chains"
    }
    set start 0
    for {set index 0} {$index < $count} {incr index} {
      set bit [lindex $bits $index]
      set end [expr {($index + 1) * $total / $count}]
      set strip [lrange $flops $start [expr {$end - 1}]]
      set half [expr {[llength $strip] / 2}]
      set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
      set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
      set order {}
      foreach flop [concat $north $south] {
        lappend order [lindex $flop 0]
      }
      dict set chains $bit [list $clock $order]
      set start $end
    }
  }

  # Free the scan_out ports from the tie that the RTL gave them. A tie that
  # still drives other pins keeps them, under a name that no longer clashes
  # with a port.
  set ties {}
  foreach bit [dict keys $chains] {
    set bterm [$block findBTerm "scan_out\[$bit\]"]
    set net [$bterm getNet]
    $bterm disconnect
    dict set ties [$net getName] $net
  }
  dict for {name net} $ties {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne "NULL" &&
        [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    } elseif {[string match {scan_out\[*} $name]} {
      $net rename [string map {[ _ ] {}} $name]_tie
    }
  }

  # Link each chain: a buffer at scan_in, SI to the previous QN, and at
  # scan_out a buffer, or an inverter where the chain has an odd number of
  # flops. Every SDFH inverts from SI to QN, so every chain then shifts out
  # what it was given.
  set buffer_master [$db findMaster [lindex $buffer_cell 0]]
  set inverter_master [$db findMaster [string map {BUF INV} [lindex $buffer_cell 0]]]
  dict for {bit chain} $chains {
    lassign $chain clock order
    set in_bterm [$block findBTerm "scan_in\[$bit\]"]
    set out_bterm [$block findBTerm "scan_out\[$bit\]"]

    set head [odb::dbNet_create $block scan_head_$bit]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$bit]
    [$buffer findITerm A] connect [$in_bterm getNet]
    [$buffer findITerm Y] connect $head
    set previous $head
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    set master [expr {[llength $order] % 2 ? $inverter_master : $buffer_master}]
    set tail [odb::dbNet_create $block "scan_out\[$bit\]"]
    $out_bterm connect $tail
    set driver [odb::dbInst_create $block $master scan_out_driver_$bit]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $tail

    # Put the port cells at their pins, for the legalizer
    foreach {cell bterm} [list $buffer $in_bterm $driver $out_bterm] {
      set box [$bterm getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [[$cell getMaster] getWidth])}]
      set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [[$cell getMaster] getHeight])}]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
  }

  # Trace each chain from its scan_in bit, and write the chains out
  set handle [open $report_file w]
  puts $handle "# bit clock flops inversions"
  foreach bit [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $bit] clock order
    lassign [scan_trace $bit] flops inversions end
    if {$flops ne $order || $end ne "port scan_out\[$bit\]"} {
      error "scan: chain $bit traces to $end after [llength $flops] flops"
    }
    set length 0
    set previous [lindex $flops 0]
    foreach inst $flops {
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set previous $inst
    }
    puts "scan: chain $bit on $clock, [llength $flops] flops, $inversions inversions,\
      [format %.0f [ord::dbu_to_microns $length]] um from first to last flop"
    puts $handle "chain $bit $clock [llength $flops] $inversions"
    foreach inst $flops {
      puts $handle "  [$inst getName]"
    }
  }
  close $handle
}
