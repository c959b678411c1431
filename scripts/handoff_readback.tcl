# Readback of one level's hand-off views

set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/handoff"}]
set corners {SS TT FF}
set failures {}
set started [clock seconds]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

proc fail {message} {
  puts "readback: FAIL $message"
  lappend ::failures $message
}

proc progress {message} {
  puts [format "readback: %3d s %s" [expr {[clock seconds] - $::started}] $message]
}

# Run one read, and record a failure if the tool raises an error
proc step {label script} {
  if {[catch {uplevel #0 $script} message]} {
    fail "$label: $message"
    return 0
  }
  return 1
}

proc finish {} {
  if {[llength $::failures]} {
    puts "check: handoff_readback FAIL $::level: [llength $::failures] failures, first: [lindex $::failures 0]"
    exit 1
  }
  puts "check: handoff_readback PASS $::level, [expr {[clock seconds] - $::started}] s"
  exit 0
}

proc view {name} {
  return $::view_dir/$::level/$name
}

# Check that every file is there before reading any
set files [list [view $level.lef] [view $level.v]]
foreach corner $corners {
  lappend files [view ${level}_[string tolower $corner].lib] [view ${level}_[string tolower $corner].spef]
}
if {$level eq "ogu_top"} {
  lappend files $view_dir/ogu_slice/ogu_slice.lef $view_dir/ogu_slice/ogu_slice_ss.lib
}
foreach file $files {
  if {![file readable $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
if {[llength $failures]} {
  finish
}

# Read the kit, with the slice's hand-off views at the top
set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source flow/lib/libs.tcl
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lef [concat [list $tech_lef] $cell_lef $macro_lef] {
  read_lef $lef
}
foreach file [concat [kit_liberty SS] $macro_liberty] {
  read_liberty $file
}
if {$level eq "ogu_top"} {
  step "slice abstract" [list read_lef $view_dir/ogu_slice/ogu_slice.lef]
  step "slice model" [list read_liberty $view_dir/ogu_slice/ogu_slice_ss.lib]
}
progress "read the kit"

# Abstract: one block with its pins and obstructions
set lef_pins {}
set lef_supplies {}
if {[step "abstract" [list read_lef [view $level.lef]]]} {
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail "abstract: [view $level.lef] has no macro $level"
  } else {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend lef_supplies [$mterm getName]
      } else {
        lappend lef_pins [$mterm getName]
      }
    }
    set obstructions [llength [$master getObstructions]]
    puts [format "readback: %s.lef: macro %s, %.3f x %.3f um, class %s, %d signal pins, %d supply pins, %d obstructions" \
      $level $level [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
      [$master getType] [llength $lef_pins] [llength $lef_supplies] $obstructions]
    if {![llength $lef_pins] || ![llength $lef_supplies] || !$obstructions} {
      fail "abstract: $level lacks signal pins, supply pins or obstructions"
    }
  }
}

# Timing models: one cell with the abstract's pins, and timing arcs, at each corner
foreach corner $corners {
  set name ${level}_[string tolower $corner]
  if {![step "model $corner" [list read_liberty [view $name.lib]]]} {
    continue
  }
  set library [sta::find_liberty $name]
  if {$library eq "NULL"} {
    fail "model $corner: [view $name.lib] has no library $name"
    continue
  }
  set cells [get_lib_cells -quiet $name/*]
  set pins {}
  set buses 0
  foreach pin [get_lib_pins -quiet $name/$level/*] {
    if {[sta::LibertyPort_is_bus $pin]} {
      incr buses
    } else {
      lappend pins [get_property $pin name]
    }
  }
  set arcs [llength [concat {*}[get_timing_edges -of_objects [get_lib_cells -quiet $name/$level]]]]
  puts [format "readback: %s.lib: library %s, %d cells, %d pins, %d buses, %d timing arc sets" $name $name \
    [llength $cells] [llength $pins] $buses $arcs]
  if {[llength $cells] != 1 || !$arcs} {
    fail "model $corner: [llength $cells] cells and $arcs timing arc sets, where one cell with arcs is needed"
  }
  set lef_all [concat $lef_pins $lef_supplies]
  set missing [lmap pin $lef_all {expr {$pin in $pins ? [continue] : $pin}}]
  set extra [lmap pin $pins {expr {$pin in $lef_all ? [continue] : $pin}}]
  if {[llength $missing] || [llength $extra]} {
    fail "model $corner: pins differ from the abstract, missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
  }
}
progress "read the abstract and the models"

# Netlist: linked on the kit's cells, with its ports matching the abstract
if {[step "netlist" [list read_verilog [view $level.v]]] && [step "link" [list link_design $level]]} {
  set block [ord::get_db_block]
  set ports [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
  }]
  set insts [$block getInsts]
  set pins 0
  set physical 0
  foreach inst $insts {
    incr pins [llength [$inst getITerms]]
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      incr physical
    }
  }
  set nets [$block getNets]
  puts [format "readback: %s.v: %d cells (%d of them fill, tap and end cells), %d pins, %d nets, %d ports" $level \
    [llength $insts] $physical $pins [llength $nets] [llength $ports]]
  set missing [lmap pin $lef_pins {expr {$pin in $ports ? [continue] : $pin}}]
  set extra [lmap pin $ports {expr {$pin in $lef_pins ? [continue] : $pin}}]
  if {![llength $insts] || [llength $missing] || [llength $extra]} {
    fail "netlist: [llength $insts] cells, ports differ from the abstract, missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
  }

  # Parasitics of each corner, on every driven net
  foreach corner $corners {
    set file [view ${level}_[string tolower $corner].spef]
    if {![step "parasitics $corner" [list read_spef -name $corner $file]]} {
      continue
    }
    set handle [open $file]
    set spef_nets 0
    while {[gets $handle line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        incr spef_nets
      }
    }
    close $handle
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated {}
    set section ""
    foreach line [split $annotation \n] {
      if {[regexp {Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
        set section [expr {$partial eq "" ? "none" : "partial"}]
        set found($section) $count
        continue
      }
      set name [string trim $line]
      if {$name eq "" || $section eq ""} {
        continue
      }
      set pin [sta::find_pin $name]
      if {$section eq "partial" || $pin eq "NULL" || [$pin net] ne "NULL"} {
        lappend unannotated $name
      }
    }
    if {![info exists found(none)] || ![info exists found(partial)]} {
      fail "parasitics $corner: the annotation report could not be read"
      continue
    }
    puts [format "readback: %s_%s.spef: %d parasitic nets, %d driven nets without parasitics" $level \
      [string tolower $corner] $spef_nets [llength $unannotated]]
    if {!$spef_nets || [llength $unannotated]} {
      fail "parasitics $corner: $spef_nets nets in the file, [llength $unannotated] driven nets without, first [lrange $unannotated 0 4]"
    }
    unset found
  }
}
progress "read the netlist and parasitics"
finish
