# ============================================================================
# finish.tcl
# Final database, DEF, netlist, parasitics and constraints
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads

read_db $flow_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc

write_db  $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
write_sdc  $flow_dir/6_final.sdc
