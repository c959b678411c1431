# Top settings

set design ogu_top

# Constraints by mode
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set modes {func shift bist}

# Repair in bist mode: with the BIST select free it times every functional
# path as well as the select's own fanout to the macro inputs.
set repair_mode bist

# Floorplan
set spine_utilization 0.50
set spine_min_width 21.6
set slice_gap 4.32
set core_margin 1.08
set macro_halo 2.16

# Layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layer M5
set supply_pin_layer M9

# Placement
set place_density 0.60

# Clock tree: BUFx12 only, clock gates upsized to drive their trees
set clock_buffer BUFx12_ASAP7_75t_L
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_tree_options {-macro_clustering_size 8 -macro_clustering_max_diameter 30}

# Routing: share of each signal layer's capacity held back in global routing
set route_adjustment 0.25

# Repair after the tree: hold and setup margins in ps, and the utilization
# that repair may reach. The slices count as macros in the core, so the top
# stands at 92% with its spine half full. A margin of 30 ps ran out of hold
# buffers (RSZ-0060 after 3,692).
set hold_margin 15
set repair_setup_margin 15
set max_utilization 97

# Repair on the routed database: margins in ps over the flow's extraction,
# for the difference to sign-off's and to flat timing across both levels
set eco_setup_margin 10
set eco_hold_margin 10

# Scan: the synchronizers' first stages stay plain flops
set scan_exclude {{*.meta$*} {*.meta\[*} {*reset_sync.stage\[0\]*}}

# Hardened blocks read as LEF and Liberty, the corner appended to the Liberty name
set block_views [list $::env(BUILD_DIR)/ogu_slice/ogu_slice.lef $::env(BUILD_DIR)/ogu_slice/ogu_slice]

# Paths reported by name: the mid-spine registers into the slice lanes
set report_paths {
  "spine to slice update lane" {-to u_slice*/upd*}
}

# Targets held by the floorplan check
# The top is held by the area its own cells have beside the slices
set utilization_counts_macros 0
set max_column_gap 10.0
set utilization_range_low 0.30
set utilization_range_high 0.70
set macro_orientations {
  {^u_slice[01]$} {R0}
  {^u_slice[23]$} {MY}
}
set pin_layers [list $pin_layer]
set pin_sides {
  clk north ring_clk north rst_n north ring_rst_n north ray_* north ring_* north
  chg_* south scan_* south
}
set pin_order {}
set pin_order_axis 0
set top_supply_layer M9
set top_signal_layer M7
set handle [open rtl/ogu_pkg.sv]
regexp {TOP_SCAN_CHAINS = (\d+)} [read $handle] -> scan_chains
close $handle
