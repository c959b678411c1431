# Pin check against a reference top

set candidate_file $::env(PINS_DB)
set reference_file $::env(PINS_REFERENCE)
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

# Read each database into its own session object, which holds its own
# technology and masters, so no LEF is read
foreach role {candidate reference} file [list $candidate_file $reference_file] {
  if {![file isfile $file]} {
    puts "check: FAIL $role database $file is missing"
    puts "check: pins FAIL"
    exit 1
  }
  set db($role) [odb::dbDatabase_create]
  if {[catch {odb::read_db $db($role) $file} message] || [$db($role) getChip] eq "NULL"} {
    puts "check: FAIL $role database $file could not be read: $message"
    puts "check: pins FAIL"
    exit 1
  }
  set blocks($role) [[$db($role) getChip] getBlock]
  puts "check: $role [$blocks($role) getName] from $file"
}

# Apply a deliberate fault to the candidate, for the test that must fail
set block $blocks(candidate)
set tech [$db(candidate) getTech]
if {[info exists ::env(CHECK_EDIT)]} {
  puts "check: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# Units and outline
foreach role {candidate reference} {
  set units($role) [$blocks($role) getDbUnitsPerMicron]
  set die [$blocks($role) getDieArea]
  set outline($role) [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
if {$units(candidate) != $units(reference)} {
  fail "database units $units(candidate) per um, reference $units(reference)"
}
if {$outline(candidate) ne $outline(reference)} {
  fail "die area ($outline(candidate)), reference ($outline(reference))"
} else {
  puts "check: ok die area ($outline(candidate)) in DBU at $units(candidate) per um"
}

# Collect each pin's direction and shapes, as layer and box in DBU
proc pin_table {block} {
  set table [dict create]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set table [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
  }
  return $table
}

set pins(candidate) [pin_table $blocks(candidate)]
set pins(reference) [pin_table $blocks(reference)]
puts "check: [dict size $pins(candidate)] pins against [dict size $pins(reference)] in the reference"

# Compare pin by pin
set equal 0
foreach name [lsort -dictionary [dict keys $pins(reference)]] {
  if {![dict exists $pins(candidate) $name]} {
    fail "pin $name is missing"
    continue
  }
  lassign [dict get $pins(candidate) $name] direction shapes
  lassign [dict get $pins(reference) $name] reference_direction reference_shapes
  set same 1
  if {$direction ne $reference_direction} {
    fail "pin $name is $direction, reference $reference_direction"
    set same 0
  }
  if {[llength $shapes] != [llength $reference_shapes]} {
    fail "pin $name has [llength $shapes] shapes, reference [llength $reference_shapes]"
    set same 0
  } else {
    foreach shape $shapes reference_shape $reference_shapes {
      set layer [lindex $shape 0]
      set box [lrange $shape 1 end]
      set reference_layer [lindex $reference_shape 0]
      set reference_box [lrange $reference_shape 1 end]
      if {$layer ne $reference_layer} {
        fail "pin $name on $layer, reference $reference_layer"
        set same 0
      }
      if {$box ne $reference_box} {
        set offset [list [expr {[lindex $box 0] - [lindex $reference_box 0]}] \
          [expr {[lindex $box 1] - [lindex $reference_box 1]}]]
        fail "pin $name at ($box), reference ($reference_box), moved by ($offset)"
        set same 0
      }
    }
  }
  incr equal $same
}
foreach name [lsort -dictionary [dict keys $pins(candidate)]] {
  if {![dict exists $pins(reference) $name]} {
    fail "pin $name is not in the reference"
  }
}

if {$failures > 0} {
  puts "check: pins FAIL $failures differences, $equal of [dict size $pins(reference)] pins equal"
  exit 1
}
puts "check: pins PASS $equal of [dict size $pins(reference)] pins and the die area equal"
