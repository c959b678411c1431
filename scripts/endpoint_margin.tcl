# Setup margin by endpoint

source flow/lib/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set margin [expr {[info exists ::env(MARGIN_PS)] ? $::env(MARGIN_PS) : 76}]
read_stage $stage $mode
estimate_parasitics -placement

# Group the core-clock endpoints under the margin by their start and end
# registers, with bus indices folded
proc fold {name} {
  regsub -all {\[\d+\]} [regsub {/[^/]*$} $name {}] {[*]} name
  return [regsub {\$_.*$} $name {}]
}
set counts [dict create]
set worst [dict create]
set total 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
  set clock [$path_end target_clk]
  if {$clock eq "NULL" || [get_name $clock] ne "clk"} {
    continue
  }
  incr total
  set slack [expr {1e12 * [$path_end slack]}]
  set path [$path_end path]
  set end [get_full_name [$path_end pin]]
  set start [get_full_name [get_property $path_end startpoint]]
  set key "[fold $start] -> [fold $end]"
  dict incr counts $key
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $start $end]
  }
}
puts "margin: $level $stage $mode, $total clk endpoints under $margin ps"
foreach key [lsort -command {apply {{a b} {upvar worst worst; expr {[lindex [dict get $worst $a] 0] < [lindex [dict get $worst $b] 0] ? -1 : 1}}}} [dict keys $counts]] {
  lassign [dict get $worst $key] slack start end
  puts [format "margin: %6.1f ps %5d endpoints  %s  (worst %s -> %s)" $slack [dict get $counts $key] $key $start $end]
}
