# Scan flops

# Replace each DFFHQN by the SDFH of the same drive and flavour. Both have
# only QN, so the functional polarity is unchanged. Each SI is tied back to the
# flop's own QN until the chains are stitched by placement. The kit's
# scan_replace crashes on this platform, so the swap is done in the database.
proc swap_scan_flops {enable_port exclude_patterns} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
      continue
    }
    set excluded 0
    set plain_name [string map {\\ {}} $name]
    foreach pattern $exclude_patterns {
      if {[string match $pattern $plain_name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      lappend kept $plain_name
      continue
    }

    # Record the connections, then rebuild the instance under its own name
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, [llength $kept] kept as synchronizer first stages"
  foreach name $kept {
    puts "scan:   kept $name"
  }
  return $swapped
}
