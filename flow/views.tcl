# ============================================================================
# views.tcl
# Abstract and timing model of one corner
# ============================================================================

# One corner a session: with several loaded, a view takes the slow corner's
# clock-to-output and hides hold at the top.
set corners [list $::env(VIEW_CORNER)]
source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads

read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $flow_dir/views.sdc
read_spef $flow_dir/6_final.spef

file mkdir $flow_dir/views
write_timing_model $flow_dir/views/${design}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef $flow_dir/views/$design.lef
    source flow/pin_list.tcl
}
