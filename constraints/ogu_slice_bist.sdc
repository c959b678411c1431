# Cresset-OGU slice, memory BIST mode

# Core clock period, unless a grade of the design sets its own
if {![info exists core_period]} {
    set core_period 909
}

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan shift off while the BIST runs.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ogu_slice_common.sdc]
