# Synthesis at the slow corner

yosys -import

set level $::env(LEVEL)
set out_dir $::env(BUILD_DIR)/$level
source flow/lib/libs.tcl
file mkdir $out_dir/reports

# The top reads the slice as a black box; both map for the core period
set design $level
set synth_blackboxes [dict get {ogu_slice {} ogu_top {ogu_slice}} $level]
set synth_period_ps [expr {[info exists ::env(SYNTH_PERIOD_PS)] ? $::env(SYNTH_PERIOD_PS) : 909}]

# BIST multiplexers, one for each of the six input buses of the nine macros
set bist_mux_count [dict get {ogu_slice 54 ogu_top 0} $level]

# Read cells and macros as black boxes
set liberty_files [concat [kit_liberty SS] $macro_liberty]
foreach file $liberty_files {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# Read the RTL: the package, then each module from its own file by name
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions --no-implicit-memories -y $rtl_dir --libext .sv]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
foreach {name value} [array get ::env PARAM_*] {
  lappend slang_args -G [string range $name 6 end]=$value
}
read_slang {*}$slang_args $rtl_dir/ogu_pkg.sv $rtl_dir/$design.sv
setattr -unset init
hierarchy -check -top $design

# Drop the loop variables that the front end attaches to black-box instances
foreach module $synth_blackboxes {
  set dumped [tee -q -s result.string dump t:$module]
  foreach name [lsort -unique [regexp -all -inline {parameter \\(\S+)} $dumped]] {
    if {![string match parameter* $name]} {
      setparam -unset $name t:$module
    }
  }
}

# Map the BIST multiplexer in front of each macro input to one AOI22 cell
# before the coarse passes see it. ABC would otherwise split it into two
# levels and fold it into the logic before it, and only one gate may stand
# between a register and a macro pin.
if {$bist_mux_count > 0} {
  opt_clean
  select -set bist_muxes t:fakeregfile_* %ci2 t:\$mux %i
  select -assert-count $bist_mux_count @bist_muxes
  techmap -map flow/lib/bist_mux_map.v @bist_muxes
  yosys rename -wire -suffix _bist_mux a:bist_mux
}

# Coarse synthesis, flat
synth -top $design -flatten -run :fine -noabc
synth -top $design -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Share the multiplexers of replicated bits, which see the same inputs
opt_merge -share_all a:bist_mux

# Name each flop after its register so that equivalence matches them
splitnets
yosys rename -wire t:*DFF*

# Map flops to DFFHQN only, which have scan twins
set dont_use_args {}
foreach pattern $dont_use_synth {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_liberty {*}$dont_use_args

opt
setundef -zero

# Map logic for the core period, without the kit's adder cells
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell [lindex $buffer_cell 0]"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach file [kit_liberty SS] {
  lappend liberty_args -liberty $file
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $synth_period_ps

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# Report and write
tee -o $out_dir/reports/synth_check.txt check
tee -q -o $out_dir/reports/synth_stat.json stat -json {*}$liberty_args
tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
