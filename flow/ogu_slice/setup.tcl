# Slice settings

set design ogu_slice

# Constraints by mode
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set modes {func shift bist}

# Repair in bist mode: with the BIST select free it times every functional
# path as well as the select's own fanout to the macro inputs.
set repair_mode bist

# Floorplan
set core_utilization 0.54
set aspect_ratio 1.5
set core_margin 1.08
set macro_halo 2.0

# Layers
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set pin_layer M4
set supply_pin_layer M6

# Placement
set place_density 0.62

# Clock tree: BUFx12 only, a BUFx12 below each clock gate, and the gate
# sizes that balance the gated registers to the others
set clock_buffer BUFx12_ASAP7_75t_L
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_gate_sizes {1 2 3 4 5}
set clock_tree_options {-macro_clustering_size 8 -macro_clustering_max_diameter 30}

# Routing: share of each signal layer's capacity held back in global routing
set route_adjustment 0.25

# Repair after the tree: hold and setup margins in ps for the flat timing at
# the top and the routed wires, and the utilization that repair may reach
set hold_margin 15
set repair_setup_margin 10
set max_utilization 80

# Repair on the routed database: margins in ps over the flow's extraction,
# for the difference to sign-off's and to flat timing across both levels
set eco_setup_margin 10
set eco_hold_margin 10

# Scan: the synchronizers' first stages stay plain flops
set scan_exclude {{*.meta$*} {*.meta\[*} {*reset_sync.stage\[0\]*}}

# Hardened blocks read as LEF and Liberty
set block_views {}

# Paths reported by name: the bank update cycle from macro read data to the
# write register, and the BIST compare on the same read data
set report_paths {
  "bank update path" {-through g_bank*u_grid_ram.u_macro/rdata_out* -to g_bank*.ram_wdata*/D}
  "BIST compare path" {-through g_bank*u_grid_ram.u_macro/rdata_out* -to u_mbist.*/D}
}

# Targets held by the floorplan check
set utilization_counts_macros 1
set utilization_range_low 0.50
set utilization_range_high 0.64
set macro_orientations {
  {^g_bank\[[0246]\]\.u_grid_ram\.u_macro$} {MY}
  {^g_bank\[[1357]\]\.u_grid_ram\.u_macro$} {R0}
  {^u_list_ram\.u_macro$} {MY}
}
set pin_layers [list $pin_layer]
set pin_sides {* east}
set pin_order {
  {ring_* rst_n slice_id* slice_busy}
  {upd0_*}
  {clk}
  {upd1_*}
  {chg_*}
  {scan_*}
}
set pin_order_axis 1
set top_supply_layer M6
set top_signal_layer M6
set handle [open rtl/ogu_pkg.sv]
regexp {SLICE_SCAN_CHAINS = (\d+)} [read $handle] -> scan_chains
close $handle
