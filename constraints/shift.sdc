# ============================================================================
# shift.sdc
# Scan shift mode constraints, in ps and fF
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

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

# Shift selects the scan inputs of every flop and opens every clock gate
# through its test enable.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4 [get_ports -filter "direction == output" pl*]
set_load 8 [get_ports -filter "direction == output" {st_* sp* ahb_* scan_out*}]

# ============================================================================
# Ports, mean clock arrival
# ============================================================================

source /opt/signoff/sdc.tcl
set mesh_edge   [at_mean_arrival clk]
set config_edge [at_mean_arrival hclk]

# Tester budgets, a fifth of the shift period
set last_chain      [expr {[llength [get_ports scan_in*]] - 1}]
set config_inputs   [get_ports -filter "direction == input"  [list ahb_* hresetn scan_in\[$last_chain\]]]
set config_outputs  [get_ports -filter "direction == output" [list ahb_* scan_out\[$last_chain\]]]
set mesh_inputs     [delete_from_list [all_inputs -no_clocks] [concat $config_inputs [get_ports scan_en]]]
set mesh_outputs    [delete_from_list [all_outputs] $config_outputs]
set_input_delay  {*}$mesh_edge   -max 2000 $mesh_inputs
set_input_delay  {*}$mesh_edge   -min 0    $mesh_inputs
set_output_delay {*}$mesh_edge   -max 2000 $mesh_outputs
set_output_delay {*}$mesh_edge   -min 0    $mesh_outputs
set_input_delay  {*}$config_edge -max 2000 $config_inputs
set_input_delay  {*}$config_edge -min 0    $config_inputs
set_output_delay {*}$config_edge -max 2000 $config_outputs
set_output_delay {*}$config_edge -min 0    $config_outputs

# ============================================================================
# Clock-domain crossings
# ============================================================================

# No chain mixes the clocks, so a path between them is a functional crossing
# that shift does not use; it keeps the bound of one shift period from the
# clock sources instead of a timed edge.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
# The same bound from hclk into clk.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning in shift either.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
# Hold is left out the other way for the same reason.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
