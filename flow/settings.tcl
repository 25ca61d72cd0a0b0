# ============================================================================
# settings.tcl
# Flow settings of the Mistelbach-NI block, by stage
# ============================================================================

set design         mistelbach_ni
set platform_dir   $::env(PLATFORM_DIR)
set flow_dir       $::env(FLOW_DIR)
set threads        $::env(PNR_THREADS)

# Revision A, or B with the east strip ceded
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "A"}]

# ============================================================================
# Floorplan
# ============================================================================

set site_name       asap7sc7p5t
set row_height      0.27
set site_width      0.054

# Die margin on every side, kept free of supply straps for the pins
set edge_margin     2.16

# Bands from south to north, in rows. The macro band holds two register
# files on the 2.16 um macro grid; the output and link bands are sized from
# their cells at the placed and repaired trial.
set output_band_rows  40
set macro_band_rows   256
set link_band_rows    260

# Columns from west to east; "control" holds trackers, path table and clock
# root in two halves of a column's width. Widths are multiples of the 0.432 um
# macro grid.
set column_order    {0 1 2 3 4 control 9 5 6 7 8}
set column_width    35.856
set control_width   71.712
set east_strip      69.984

set core_height [expr {($output_band_rows + $macro_band_rows + $link_band_rows) * $row_height}]
set core_width  [expr {10 * $column_width + $control_width}]
if {$revision eq "A"} {
    set core_width [expr {$core_width + $east_strip}]
}
set die_width  [expr {$core_width + 2 * $edge_margin}]
set die_height [expr {$core_height + 2 * $edge_margin}]

# West edge of each column inside the core
set column_x {}
set x 0.0
foreach column $column_order {
    dict set column_x $column $x
    set x [expr {$x + ($column eq "control" ? $control_width : $column_width)}]
}
set revision_b_width $x

set output_band_top [expr {$output_band_rows * $row_height}]
set macro_band_top  [expr {($output_band_rows + $macro_band_rows) * $row_height}]

# ============================================================================
# Macros
# ============================================================================

# Back of a macro to its column edge; facing pins keep a channel of rows
set macro_edge_gap   0.27
set macro_halo       0.5
set narrow_channel   14.0
set macro_width      8.36
set macro_height     33.6

# Macro origins snap to rows and M4 tracks in y, sites and M5 tracks in x.
# Unmirrored macros sit half an M5 pitch off that grid, so that no M5 track
# crosses their pins and the router reaches them on M4 alone, as it does the
# mirrored ones; a via down to those pins breaks M4 spacing to the supply bars.
set macro_grid_x     0.432
set macro_grid_y     2.16
set macro_r0_offset  0.024

# ============================================================================
# Pins
# ============================================================================

set north_layers     {M3 M5 M7}
set south_layers     {M3 M5}
set west_store_layer M4
set west_scan_layer  M6
set east_layers      {M4 M6}

# Store port pins over the upper part of the west edge
set store_pin_low    0.40

# ============================================================================
# Taps and power grid
# ============================================================================

set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25

set rail_width       0.018
set rail_pitch       0.54

# M5 and M7 straps repeat with the macro columns, measured from the west edge
# of column 0. M5 has seven pairs a column, with a pair about 0.8 um inside
# each end of the rows between a column's register files, where their clock
# buffers sit. M7 has a pair over the middle of each register file.
set m5_width         0.12
set m5_spacing       0.072
set m5_pitch         [expr {$column_width / 7}]
set m5_offset        5.108
set m6_width         0.288
set m6_spacing       0.096
set m6_pitch         5.4
set m6_offset        0.513
set m7_width         0.544
set m7_spacing       0.32
set m7_pitch         [expr {$column_width / 4}]
set m7_offset        4.18
set m6_m7_cut_pitch  {0.08 0.08}

# Register file straps, four pairs centred on the outline
set macro_m5_width   0.216
set macro_m5_spacing 0.072
set macro_m5_pitch   1.92
set macro_m5_offset  1.2

# ============================================================================
# Scan
# ============================================================================

set scan_flop_map    {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set chain_limit      600

# ============================================================================
# Placement
# ============================================================================

set place_density    0.62
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2p67DC* ICGx4DC* ICGx5p33DC* ICGx6p67DC* ICGx8DC*}
set hold_cells       {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_margin     0
set hold_margin      5
set port_buffer_cell BUFx2_ASAP7_75t_R
set wns_bar          -33

# ============================================================================
# Clock tree
# ============================================================================

set clock_buffers    {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_max_skew   25
set clock_wire_layer M5
set macro_clock_lead 60
set macro_clock_buffer BUFx8_ASAP7_75t_SL
set macro_buffer_delay 50
set macro_tap_moves  1
set branch_late_limit 15
set port_late_limit  20

# Revisions that take the branch gate moves of the tree as one set, and the
# threshold voltage of their branch gates. Revision A closed with single
# moves and the gates that repair chose.
set port_moves_together {B}
set branch_gate_flavor  {B SL}
set hold_buffer_percent 40

# Hold cell of the input port chains, with its delay at the fast and slow
# corners and the setup slack that a port keeps
set port_delay_cell    HB4xp67_ASAP7_75t_R
set port_delay_fast    35
set port_delay_slow    85
set port_delay_reserve 60

# ============================================================================
# Routing
# ============================================================================

set signal_layers    M2-M7
set clock_layers     M4-M7
set layer_adjustments {M2 0.5 M3 0.35 M4 0.3 M5 0.25 M6 0.2 M7 0.2}
set route_iterations 64
set fill_cells       {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# ============================================================================
# ECO
# ============================================================================

# The routed database gets a repair round when extracted slack falls below
# the floor. Sign-off read setup 2.1 ps lower than the flow on run A13. On
# run A12 it read hold 6.1 ps lower: 4.3 ps because the flow's session loads
# both corners, so that port budgets at the fast corner count from the slow
# corner's reference register, and 3.1 ps from its own extraction.
set eco_setup_floor  3
set eco_setup_margin 5
set eco_hold_floor   8
set eco_hold_margin  8

# Hold repair may size a port buffer into a delay cell, which then drives the
# port's wire with a slow edge (run B7: st_header[25] -11.4 ps). Revisions
# listed here hold their port buffers through it. Revision A closed without.
set eco_held_port_buffers {B}
