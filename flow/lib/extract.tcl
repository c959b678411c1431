# Parasitics of a routed stage

source flow/lib/common.tcl
set stage $::env(STAGE)
read_kit
read_db $out_dir/$stage.odb

# Extract in a session of its own, since extraction drops the router's
# patches from the database it reads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$stage.spef
