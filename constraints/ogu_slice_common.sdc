# Cresset-OGU slice, shared constraints

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so their own delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Drive and load at the spine edge. The timing model is written without the
# drivers: a driving cell counts into every arc of the model, and set_drive
# does not remove it, while the top times its own drivers.
if {![info exists ::timing_model] || !$::timing_model} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Core ports
set clk_period [get_property [get_clocks clk] period]
set clk_outside [expr {0.65 * $clk_period}]
set core_inputs [get_ports {upd0_valid upd0_data* upd1_valid upd1_data* chg_ready}]
set core_outputs [get_ports {upd0_ready upd1_ready chg_valid chg_data* slice_busy}]
set core_arrival [at_mean_arrival clk]
set_input_delay {*}$core_arrival -max $clk_outside $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max $clk_outside $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# Ring ports
set ring_period [get_property [get_clocks ring_clk] period]
set ring_outside [expr {0.65 * $ring_period}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set ring_arrival [at_mean_arrival ring_clk]
set_input_delay {*}$ring_arrival -max $ring_outside $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max $ring_outside $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# Scan ports
set_input_delay {*}$core_arrival -max $clk_outside [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]

# Time each chain against its own clock. Chains are stitched per clock, and ring_chains lists
# the scan_in and scan_out bits of those that shift on ring_clk.
set ring_chains {7}
foreach port [get_ports scan_in*] {
    regexp {\[(\d+)\]} [get_full_name $port] -> bit
    if {$bit in $ring_chains} {
        set arrival $ring_arrival
        set outside $ring_outside
    } else {
        set arrival $core_arrival
        set outside $clk_outside
    }
    set_input_delay {*}$arrival -max $outside [get_ports scan_in\[$bit\]]
    set_input_delay {*}$arrival -min 0 [get_ports scan_in\[$bit\]]
    set_output_delay {*}$arrival -max $outside [get_ports scan_out\[$bit\]]
    set_output_delay {*}$arrival -min 0 [get_ports scan_out\[$bit\]]
}

# Bound each raw reset to the core period on its way into its synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The resets are asynchronous at the pins, so they have no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The slice number is tied at the top and read by both clocks, so it is bounded like a reset.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {slice_id*}]
# A tied slice number never changes, so it has no hold check.
set_false_path -hold -from [get_ports {slice_id*}]

# Bound every core to ring crossing to the core period. The handshake data is held from a
# cycle before its request until the acknowledge, and is captured two edges after the request.
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock ring_clk]
# Crossings between the asynchronous clocks have no hold relation.
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock ring_clk]

# Bound every ring to core crossing to the core period too, for the same handshakes.
set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock ring_clk] -to [all_registers -clock clk]
# Crossings between the asynchronous clocks have no hold relation.
set_false_path -hold -from [all_registers -clock ring_clk] -to [all_registers -clock clk]
