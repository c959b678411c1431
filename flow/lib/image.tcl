# Shapes for the layout picture

source flow/lib/common.tcl
set stage $::env(STAGE)
read_kit
read_db $out_dir/$stage.odb
set block [ord::get_db_block]

# Write one rectangle a line, in database units: kind, then the box
proc put_box {handle kind box} {
  puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set handle [open $out_dir/$stage.shapes w]
puts $handle "units [$block getDbUnitsPerMicron]"
put_box $handle die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
    set kind buffer
  } else {
    set kind logic
  }
  put_box $handle $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      put_box $handle pin $box
    }
  }
}
close $handle
