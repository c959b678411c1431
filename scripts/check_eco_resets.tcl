# Reset values changed by the ECO

# Compare the synchronous reset value of every register in the synthesis of
# release 1.0 and of the patched RTL, and hold the registers that differ to
# the list that the ECO's netlist change covers
lassign $argv level released patched
source eco/changes.tcl
if {[info exists ::env(CHECK_EDIT)]} {
  puts "check: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# Return each register's reset value, from the flop names that synthesis gives
proc reset_values {file} {
  if {![file exists $file]} {
    puts "check: eco_resets FAIL $file is missing"
    exit 1
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set values {}
  foreach {match register value} [regexp -all -inline {\\(\S+)\$_SDFFC?E?_[PN]{2}([01])[PN]?_ } $text] {
    dict set values $register $value
  }
  return $values
}
set before [reset_values $released]
set after [reset_values $patched]
puts "eco_resets: $level has [dict size $before] registers with a synchronous reset in release 1.0, [dict size $after] in 1.1"
if {[dict size $before] == 0 || [lsort [dict keys $before]] ne [lsort [dict keys $after]]} {
  puts "check: eco_resets FAIL the two syntheses do not have the same reset registers"
  exit 1
}

# Registers whose reset value changed
set changed {}
dict for {register value} $after {
  if {[dict get $before $register] ne $value} {
    dict set changed $register $value
    puts "eco_resets: $register resets to $value, was [dict get $before $register]"
  }
}

# Each must be in the change list with its new value, and nothing else
set listed [dict create {*}$reset_changes($level)]
set failures 0
dict for {register value} $changed {
  if {![dict exists $listed $register] || [dict get $listed $register] ne $value} {
    puts "check: eco_resets FAIL $register now resets to $value, which the change list does not cover"
    incr failures
  }
}
dict for {register value} $listed {
  if {![dict exists $changed $register]} {
    puts "check: eco_resets FAIL the change list sets $register to $value, which the RTL does not change"
    incr failures
  }
}
if {$failures > 0} {
  exit 1
}
puts "check: eco_resets PASS $level: [dict size $changed] reset values changed, each in the change list"
