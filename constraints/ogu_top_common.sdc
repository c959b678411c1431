# Cresset-OGU top, shared constraints

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load at the die edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Count the port budgets from the top's own registers. Flat timing names the
# reference pins that the top's sign-off chose, because there the slice
# registers would join the mean and move every port budget.
proc port_arrival {clock} {
    if {[info exists ::top_reference_pin($clock)]} {
        return [list -clock $clock -reference_pin [get_pins $::top_reference_pin($clock)]]
    }
    return [at_mean_arrival $clock]
}
set clk_period [get_property [get_clocks clk] period]
set core_arrival [port_arrival clk]
set ring_period [get_property [get_clocks ring_clk] period]
set ring_arrival [port_arrival ring_clk]

# Ray port
set ray_outside [expr {$sdc_mode eq "shift" ? 0.40 * $clk_period : 360}]
set ray_inputs [get_ports {ray_valid ray_data*}]
set_input_delay {*}$core_arrival -max $ray_outside $ray_inputs
set_input_delay {*}$core_arrival -min 0 $ray_inputs
set_output_delay {*}$core_arrival -max $ray_outside [get_ports ray_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports ray_ready]

# Changed-cell port
set chg_outside [expr {$sdc_mode eq "shift" ? 0.40 * $clk_period : 450}]
set chg_outputs [get_ports {chg_valid chg_data*}]
set_input_delay {*}$core_arrival -max $chg_outside [get_ports chg_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports chg_ready]
set_output_delay {*}$core_arrival -max $chg_outside $chg_outputs
set_output_delay {*}$core_arrival -min 0 $chg_outputs

# Ring ports
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_arrival -max 4000 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max 4000 $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# Scan ports
set scan_outside [expr {$sdc_mode eq "shift" ? 4500 : 0.40 * $clk_period}]
set_input_delay {*}$core_arrival -max $scan_outside [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]

# Time each chain against its own clock. Chains are stitched per clock, and ring_chains lists
# the scan_in and scan_out bits of those that shift on ring_clk.
set ring_chains {6 14 22 30 38}
foreach port [get_ports scan_in*] {
    regexp {\[(\d+)\]} [get_full_name $port] -> bit
    if {$bit in $ring_chains} {
        set arrival $ring_arrival
        set outside [expr {$sdc_mode eq "shift" ? 4500 : 0.40 * $ring_period}]
    } else {
        set arrival $core_arrival
        set outside $scan_outside
    }
    set_input_delay {*}$arrival -max $outside [get_ports scan_in\[$bit\]]
    set_input_delay {*}$arrival -min 0 [get_ports scan_in\[$bit\]]
    set_output_delay {*}$arrival -max $outside [get_ports scan_out\[$bit\]]
    set_output_delay {*}$arrival -min 0 [get_ports scan_out\[$bit\]]
}

# Bound each raw reset to the core period on its way into the synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The resets are asynchronous at the pins, so they have no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Take the registers of one clock alone. Each slice has both clocks, so the slices stay out of
# the crossing bounds below, and their synchronous ports keep ordinary setup and hold checks.
proc registers_of {clock other} {
    set skip [dict create]
    foreach cell [all_registers -clock $other] { dict set skip [get_full_name $cell] 1 }
    set found {}
    foreach cell [all_registers -clock $clock] {
        if {![dict exists $skip [get_full_name $cell]]} { lappend found $cell }
    }
    return $found
}
set core_registers [registers_of clk ring_clk]
set ring_registers [registers_of ring_clk clk]

# Bound every core to ring crossing to the core period. The handshake data is held from a
# cycle before its request until the acknowledge, and is captured two edges after the request.
set_max_delay $core_period -ignore_clock_latency -from $core_registers -to $ring_registers
# Crossings between the asynchronous clocks have no hold relation.
set_false_path -hold -from $core_registers -to $ring_registers

# Bound every ring to core crossing to the core period too, for the same handshakes.
set_max_delay $core_period -ignore_clock_latency -from $ring_registers -to $core_registers
# Crossings between the asynchronous clocks have no hold relation.
set_false_path -hold -from $ring_registers -to $core_registers
