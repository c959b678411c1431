# Threshold-voltage fault the check must catch

# Swap LVT and RVT cells to their SLVT twins until SLVT holds 35% of the cells
set database [ord::get_db]
set candidates {}
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  incr total
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } elseif {[regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} {
    lappend candidates $inst $twin
  }
}
set needed [expr {int(ceil(0.35 * $total)) - $slvt}]
set swapped 0
foreach {inst twin} $candidates {
  if {$swapped >= $needed} {
    break
  }
  set master [$database findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "check: swapped $swapped cells to SLVT"
