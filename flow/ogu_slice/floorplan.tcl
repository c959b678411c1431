# Slice floorplan

# Size the core from the cell and macro area after the scan swap
lassign [cell_areas] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]

# A fixed outline, where one is set, takes the place of the sizing below
if {[info exists fixed_die]} {
  lassign $fixed_die die_width die_height
} else {
  # Keep the die width on a common multiple of the vertical track pitches
  # (M1, M3, M5, M7) and the site, so that a mirrored copy stays on track,
  # and the height on whole multiples of the row and M4 pitches. Of the two
  # widths next to the ideal one, take the one nearer the target utilization.
  set best_error 1.0
  foreach steps [list [expr {floor(($core_width + 2 * $core_margin) / 1.728)}] \
      [expr {ceil(($core_width + 2 * $core_margin) / 1.728)}]] {
    set width [expr {$steps * 1.728}]
    set height [expr {round($width * $aspect_ratio / 2.16) * 2.16}]
    set utilization [expr {($cell_area + $macro_area) / (($width - 2 * $core_margin) * ($height - 2 * $core_margin))}]
    if {abs($utilization - $core_utilization) < $best_error} {
      set best_error [expr {abs($utilization - $core_utilization)}]
      set die_width $width
      set die_height $height
    }
  }
}
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, height/width [format %.3f [expr {$die_height / $die_width}]]"
puts "floorplan: utilization [format %.3f [expr {($cell_area + $macro_area) / (($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin))}]]"
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Find the macros by their wrappers' instance names
set block [ord::get_db_block]
set grid_macros [lrepeat 8 NULL]
set list_macro NULL
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_bank\[(\d)\]\.u_grid_ram\.u_macro$} $name -> bank]} {
    lset grid_macros $bank $inst
  } elseif {$name eq "u_list_ram.u_macro"} {
    set list_macro $inst
  } else {
    error "floorplan: macro $name has no place in the plan"
  }
}
if {"NULL" in $grid_macros || $list_macro eq "NULL"} {
  error "floorplan: a grid or list macro is missing"
}
set macro_width [ord::dbu_to_microns [[[lindex $grid_macros 0] getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[[lindex $grid_macros 0] getMaster] getHeight]]

# Split the core width into four macro columns, two channels and an east band
lassign $core_box core_left core_bottom core_right core_top
set free_width [expr {$core_right - $core_left - 4 * $macro_width}]
set channel_width [snap [expr {0.3 * $free_width}] 0.432]

# Place each row as two pairs facing into a channel, west to east: pins
# east, channel, pins west, back to back with pins east, channel, pins west.
# Every channel then serves two banks, and the east band next to the spine
# pins keeps the port, crossbar and list logic free of macro pins.
set column_x [list $core_left \
  [expr {$core_left + $macro_width + $channel_width}] \
  [expr {$core_left + 2 * $macro_width + $channel_width}] \
  [expr {$core_left + 3 * $macro_width + 2 * $channel_width}]]
set column_orient {MY R0 MY R0}

# Row heights on the 48 nm M4 pitch that place_macro snaps the pins to
set row_y [list [snap [expr {$core_top - $macro_height}] 0.048] [expr {[snap $core_bottom 0.048] + 0.048}]]
for {set bank 0} {$bank < 8} {incr bank} {
  set column [expr {$bank % 4}]
  set row [expr {$bank / 4}]
  set inst [lindex $grid_macros $bank]
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $column_x $column] [lindex $row_y $row]] \
    -orientation [lindex $column_orient $column]
}

# Place the list macro in the east band, pins east towards the changed-cell
# port, centred on that port group, with room for the port logic beside it
set east_band [expr {$free_width - 2 * $channel_width}]
set list_height [ord::dbu_to_microns [[$list_macro getMaster] getHeight]]
set list_x [snap [expr {$core_right - $macro_width - 0.6 * ($east_band - $macro_width)}] 0.432]
set list_y [snap [expr {0.33 * $die_height - $list_height / 2}] 0.27]
place_macro -macro_name [$list_macro getName] -location [list $list_x $list_y] -orientation MY

# Cut the rows around macros, then add taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid: M1 and M2 rails, M5 and M6 straps, M6 straps as the block pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Strap each macro's M4 rails on M5 at the core pitch
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_names \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

# Pins on the spine-facing edge, north to south: ring and resets, clock and
# update lanes around the middle, changed cells below, scan at the south end.
# The groups are centred at fixed fractions of the height, and the order is
# the same in every copy because mirroring keeps y.
set pin_pitch 0.384
set pin_groups [list \
  0.88 {ring_clk ring_rst_n rst_n slice_id* slice_busy ring_in_valid ring_in_data* ring_out_valid ring_out_data*} \
  0.55 {upd0_valid upd0_ready upd0_data*} \
  0.50 {clk} \
  0.45 {upd1_valid upd1_ready upd1_data*} \
  0.30 {chg_valid chg_ready chg_data*} \
  0.08 {scan_en scan_in* scan_out*}]
set placed_pins {}
foreach {fraction patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {[llength $matched] == 0} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  set top [expr {$fraction * $die_height + ([llength $names] - 1) * $pin_pitch / 2}]
  foreach name $names {
    set y [expr {[snap [expr {$top - 0.012}] 0.048] + 0.012}]
    place_pin -pin_name $name -layer $pin_layer -location [list $die_width $y] -pin_size {0.240 0.024} -force_to_die_boundary
    lappend placed_pins $name
    set top [expr {$top - $pin_pitch}]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed_pins} {
    error "floorplan: port [$bterm getName] has no place"
  }
}
