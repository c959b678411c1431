# Shared OpenROAD steps

set level $::env(LEVEL)
set out_dir $::env(BUILD_DIR)/$level
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)
source flow/lib/libs.tcl
source flow/$level/setup.tcl

# Read the kit at one corner (SS unless given), with any hardened blocks
proc read_kit {{corner SS}} {
  global tech_lef cell_lef macro_lef macro_liberty block_views
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lef $macro_lef] {
    read_lef $lef
  }
  foreach file [concat [kit_liberty $corner] $macro_liberty] {
    read_liberty $file
  }
  foreach {lef liberty_prefix} $block_views {
    read_lef $lef
    read_liberty ${liberty_prefix}_[string tolower $corner].lib
  }
}

# Read one mode's constraints and the wire model
proc read_mode {mode} {
  global sdc_dir design dont_use_place
  set_dont_use $dont_use_place
  read_sdc $sdc_dir/${design}_$mode.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  # Estimate clock wires on M5, since the tree is routed there and the kit's
  # default clock resistance is nearly three times M5's.
  set_wire_rc -clock -layer M5
}

proc read_stage {name {mode func}} {
  global out_dir
  read_kit
  read_db $out_dir/$name.odb
  read_mode $mode
}

# Connect the supplies of cells added by the stage, then save
proc write_stage {name} {
  global out_dir
  global_connect
  write_db $out_dir/$name.odb
}

# Area of the standard cells and of the macros, in um2
proc cell_areas {} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Snap a length in um down to a pitch
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
