# ============================================================================
# func.sdc
# Functional mode constraints, in ps and fF
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 666.7 [get_ports clk]
create_clock -name hclk -period 2500  [get_ports hclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The register file has only a typical view, so its own delays carry twice the
# design's derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Mode
# ============================================================================

# Scan shift is off in this mode; the shift mode times the chains.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4 [get_ports -filter "direction == output" pl*]
set_load 8 [get_ports -filter "direction == output" {st_* sp* ahb_* scan_out*}]

# ============================================================================
# Port budgets, mean clock arrival
# ============================================================================

source /opt/signoff/sdc.tcl
set mesh_edge   [at_mean_arrival clk]
set config_edge [at_mean_arrival hclk]

# Plane links, north
set plane_inputs  [get_ports -filter "direction == input"  pl*]
set plane_outputs [get_ports -filter "direction == output" pl*]
set_input_delay  {*}$mesh_edge -max 250 $plane_inputs
set_input_delay  {*}$mesh_edge -min 0   $plane_inputs
set_output_delay {*}$mesh_edge -max 250 $plane_outputs
set_output_delay {*}$mesh_edge -min 0   $plane_outputs

# Store port, west
set store_inputs  [get_ports -filter "direction == input"  st_*]
set store_outputs [get_ports -filter "direction == output" st_*]
set_input_delay  {*}$mesh_edge -max 330 $store_inputs
set_input_delay  {*}$mesh_edge -min 0   $store_inputs
set_output_delay {*}$mesh_edge -max 300 $store_outputs
set_output_delay {*}$mesh_edge -min 0   $store_outputs

# Scratchpad write ports, south
set scratch_inputs  [get_ports -filter "direction == input"  sp*]
set scratch_outputs [get_ports -filter "direction == output" sp*]
set_input_delay  {*}$mesh_edge -max 330 $scratch_inputs
set_input_delay  {*}$mesh_edge -min 0   $scratch_inputs
set_output_delay {*}$mesh_edge -max 360 $scratch_outputs
set_output_delay {*}$mesh_edge -min 0   $scratch_outputs

# Configuration, AHB-Lite, east
set ahb_inputs  [get_ports -filter "direction == input"  ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$config_edge -max 1100 $ahb_inputs
set_input_delay  {*}$config_edge -min 0    $ahb_inputs
set_output_delay {*}$config_edge -max 1100 $ahb_outputs
set_output_delay {*}$config_edge -min 0    $ahb_outputs

# Resets, released synchronously by the chip's reset controller
set_input_delay {*}$mesh_edge   -max 200  [get_ports rst_n]
set_input_delay {*}$mesh_edge   -min 0    [get_ports rst_n]
set_input_delay {*}$config_edge -max 1100 [get_ports hresetn]
set_input_delay {*}$config_edge -min 0    [get_ports hresetn]

# Scan, idle in this mode; the last chain holds the hclk flops
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set config_scan_in  [get_ports scan_in\[$last_chain\]]
set config_scan_out [get_ports scan_out\[$last_chain\]]
set mesh_scan_in    [delete_from_list [get_ports scan_in*]  $config_scan_in]
set mesh_scan_out   [delete_from_list [get_ports scan_out*] $config_scan_out]
set_input_delay  {*}$mesh_edge   -max 100 $mesh_scan_in
set_input_delay  {*}$mesh_edge   -min 0   $mesh_scan_in
set_output_delay {*}$mesh_edge   -max 100 $mesh_scan_out
set_output_delay {*}$mesh_edge   -min 0   $mesh_scan_out
set_input_delay  {*}$config_edge -max 100 $config_scan_in
set_input_delay  {*}$config_edge -min 0   $config_scan_in
set_output_delay {*}$config_edge -max 100 $config_scan_out
set_output_delay {*}$config_edge -min 0   $config_scan_out

# ============================================================================
# Clock-domain crossings
# ============================================================================

# Configuration snapshots and status cross clk and hclk under a toggle
# handshake: the data stay still until the toggle has passed a two-stage
# synchronizer, so each path between the clocks is bounded by one mesh period
# from the clock sources instead of being timed to an edge.
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
# The same bound for status returning into clk.
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hresetn reaches the mesh domain only through a two-stage synchronizer, and
# its arrival already holds the AHB budget of 1.1 ns, so its bound is one hclk
# period instead of one mesh period.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning; the handshake keeps the data stable.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
# Hold is left out the other way for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
