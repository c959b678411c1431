# Top floorplan

# Find the four slices by instance name
set block [ord::get_db_block]
set slices {}
for {set index 0} {$index < 4} {incr index} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL"} {
    error "floorplan: slice u_slice$index not found"
  }
  lappend slices $inst
}
set slice_width [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [ord::dbu_to_microns [[[lindex $slices 0] getMaster] getHeight]]

# Size the spine from the top's own cells over the height of two slices
lassign [cell_areas] cell_area macro_area
set column_height [expr {2 * $slice_height + $slice_gap}]
set spine_width [expr {max($spine_min_width, $cell_area / $spine_utilization / $column_height)}]
set spine_width [expr {ceil($spine_width / 1.728) * 1.728}]

# Outline: two slice columns around the spine, the slices flush with the
# core. The slices stand on the 48 nm M4 pitch that place_macro snaps the
# pins to, and the core on whole rows, so the outline leaves room for both.
set column_edge [expr {ceil($core_margin / 0.048) * 0.048}]
set core_rows [expr {ceil(($column_height + 2 * ($column_edge - $core_margin)) / 0.27)}]
set die_width [expr {2 * $core_margin + 2 * $slice_width + $spine_width}]
set die_height [expr {2 * $core_margin + $core_rows * 0.27}]

# A fixed outline, where one is set, gives the spine the width that is left
if {[info exists fixed_die]} {
  lassign $fixed_die die_width die_height
  set spine_width [expr {$die_width - 2 * $core_margin - 2 * $slice_width}]
}
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts "floorplan: top cells [format %.1f $cell_area] um2, slice [format %.3f $slice_width] x [format %.3f $slice_height] um"
puts "floorplan: spine [format %.3f $spine_width] um, die [format %.3f $die_width] x [format %.3f $die_height] um"
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Slices 0 and 1 west in R0, slices 2 and 3 east mirrored, 0 and 2 north.
# Mirroring about the vertical axis keeps every pin's height, so the spine
# sees the same pin order on both sides.
set west_x $core_margin
set east_x [expr {$core_margin + $slice_width + $spine_width}]
set north_y [expr {$column_edge + $slice_height + $slice_gap}]
set south_y $column_edge
set slice_places [list \
  [list $west_x $north_y R0] [list $west_x $south_y R0] \
  [list $east_x $north_y MY] [list $east_x $south_y MY]]
foreach inst $slices place $slice_places {
  lassign $place x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Keep cells out of the channels between the slices of a column
foreach x [list $west_x $east_x] {
  create_blockage -region [list $x [expr {$south_y + $slice_height}] [expr {$x + $slice_width}] $north_y]
}

# Cut the rows around the slices, then add taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid: M1 and M2 rails and M5 and M6 straps in the spine, M7 straps
# over the whole die onto the slices' M6 pins, wide M8 and M9 straps above
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider cut pitches above M6 than pdngen uses by default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join each slice's M6 pins from the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells ogu_slice \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen

# Keep signal wires off M7 over the slices. Such a wire can only turn down
# through the slice's own layers: two routes dropped vias into its
# obstruction at the spine edge. The grid is built first, since pdngen
# would cut its M7 straps at the obstruction.
set m7 [[ord::get_db_tech] findLayer M7]
foreach inst $slices {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Pins at the ends of the spine: clocks, resets, ray and ring north,
# changed cells and scan south
set pin_pitch 0.144
set spine_center [expr {$die_width / 2}]
set pin_groups [list \
  $die_height {clk rst_n ring_clk ring_rst_n ray_valid ray_ready ray_data* ring_in_valid ring_in_data* ring_out_valid ring_out_data*} \
  0 {chg_valid chg_ready chg_data* scan_en scan_in* scan_out*}]
set placed_pins {}
foreach {y patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {[llength $matched] == 0} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  set span [expr {([llength $names] - 1) * $pin_pitch}]
  if {$span > $spine_width - 2 * $macro_halo} {
    error "floorplan: [llength $names] pins do not fit the spine end"
  }
  set x [expr {$spine_center - $span / 2}]
  foreach name $names {
    set track_x [expr {[snap [expr {$x - 0.012}] 0.048] + 0.012}]
    place_pin -pin_name $name -layer $pin_layer -location [list $track_x $y] -pin_size {0.024 0.240} -force_to_die_boundary
    lappend placed_pins $name
    set x [expr {$x + $pin_pitch}]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed_pins} {
    error "floorplan: port [$bterm getName] has no place"
  }
}
