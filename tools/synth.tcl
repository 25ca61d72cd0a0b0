# ============================================================================
# synth.tcl
# gatesyn synthesis of the flat design
# ============================================================================
#
# gatesyn tools/synth.tcl OUT_FOLDER TOP SDC RTL_FILE..
# PLATFORM_DIR and SYNTH_THREADS come from tools/tools.mk.

lassign $argv out_folder top sdc_file
set rtl_files [lrange $argv 3 end]
set platform  $::env(PLATFORM_DIR)

# ============================================================================
# Libraries, slow corner
# ============================================================================

foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

set_thread_count $::env(SYNTH_THREADS)

# ============================================================================
# Cells
# ============================================================================

# DFFHQx4 has no scan twin, and the scan swap after the floorplan needs one for
# every flop. The smallest cells are left out against pin crowding.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
    ICG*
}
unset_dont_use {ICGx1_ASAP7_75t_R}

# ============================================================================
# Registers and clock gates
# ============================================================================

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $rtl_files

# Leaf gates below the branch gates; their test enable is joined to scan_en
# with the scan swap. The scratchpad output registers keep their enable
# multiplexers: a leaf gate would clock these port registers a gate's delay
# after the mean arrival that the port budgets count from.
set_clock_gating -cells ICGx1_ASAP7_75t_R -except {g_slice*.u_slice.u_output.out_payload_q*}

read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated branch and local gates stay as written.
set_dont_touch [get_cells *u_icg]

# ============================================================================
# Build and write
# ============================================================================

synthesize

report_results                > $out_folder/results.txt
report_cell_usage             > $out_folder/cell_usage.txt
report_estimate -path_count 4 > $out_folder/estimate.txt
report_checks -path_count 20  > $out_folder/checks.txt

write_netlist $out_folder/$top.v
