# Threshold-voltage share check

source flow/lib/common.tcl
set stage $::env(STAGE)
set slvt_limit 28.0
set failures 0

# Count the cells of each flavour by the master's suffix. Fill, decap and taps
# are left out because they carry no logic, and macros because they have no
# flavour. Tie cells are counted, since they stand in the netlist.
proc flavour_counts {block} {
  global failures
  set counts {SL 0 L 0 R 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      puts "check: FAIL cell [$inst getName] of [$master getName] has no threshold flavour"
      incr failures
      continue
    }
    dict incr counts $flavour
  }
  return $counts
}

# Print one share and hold it to the limit
proc report_share {name counts} {
  global failures slvt_limit
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    puts "check: FAIL $name has no standard cells"
    incr failures
    return
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  set line [format "%s SLVT %d, LVT %d, RVT %d of %d cells, SLVT %.1f%%" $name [dict get $counts SL] \
    [dict get $counts L] [dict get $counts R] $total $share]
  if {$share > $slvt_limit} {
    puts "check: FAIL $line, over $slvt_limit%"
    incr failures
  } else {
    puts "check: ok $line"
  }
}

set database_file $out_dir/$stage.odb
if {![file exists $database_file]} {
  puts "check: vt_share FAIL $level $stage, no database $database_file"
  exit 1
}
puts "check: reading $database_file"
read_db $database_file
set block [ord::get_db_block]

# Apply a deliberate fault, for the test that must fail
if {[info exists ::env(CHECK_EDIT)]} {
  puts "check: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set counts [flavour_counts $block]
report_share $level $counts

# Count the whole design, the top's own cells once and the slice's once per instance
if {$level eq "ogu_top"} {
  set slice_stage [expr {[info exists ::env(SLICE_STAGE)] ? $::env(SLICE_STAGE) : "6_final"}]
  set slice_file $::env(BUILD_DIR)/ogu_slice/$slice_stage.odb
  set slices 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ogu_slice"} {
      incr slices
    }
  }
  if {$slices == 0} {
    puts "check: FAIL the top places no ogu_slice"
    incr failures
  } elseif {![file exists $slice_file]} {
    puts "check: FAIL no slice database $slice_file"
    incr failures
  } else {
    puts "check: reading $slice_file for $slices slices"

    # Read the slice into a second database, since the first holds the top
    set slice_db [odb::dbDatabase_create]
    odb::read_db $slice_db $slice_file
    set slice_counts [flavour_counts [[$slice_db getChip] getBlock]]
    report_share "ogu_slice ($slice_stage)" $slice_counts
    set whole $counts
    dict for {flavour count} $slice_counts {
      dict incr whole $flavour [expr {$slices * $count}]
    }
    report_share "whole design (top once, slice $slices times)" $whole
  }
}

if {$failures > 0} {
  puts "check: vt_share FAIL $level $stage, $failures failures"
  exit 1
}
puts "check: vt_share PASS $level $stage, SLVT at most $slvt_limit% of cells"
