# ---------------------------------------------------------------
# synth.tcl  gatesyn script for pbuf at the slow corner
# ---------------------------------------------------------------
# Run as: gatesyn synth.tcl OUT_DIR
# Inputs from the make include: SYNTH_TOP, SYNTH_FILES, SYNTH_SDC,
# SYNTH_THREADS and PLATFORM_DIR.

set out_dir [lindex $argv 0]
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------
# LVT comes first: it sets the units and gives the flops and clock
# buffers. SLVT follows for late paths. The macros come last, since
# their views are in ns and pF.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
read_lef [list $lef_dir/fakeram_256x128.lef $lef_dir/fakeram_256x64.lef $lef_dir/fakeregfile_64x64.lef]
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# ---------------------------------------------------------------
# Cells
# ---------------------------------------------------------------
# The platform's bar on the weakest drives stays. Its bar on scan flops
# and clock gates is lifted: the clock_gate wrapper instantiates ICG
# cells, and the scan swap in layout needs the SDFH cells. DFFHQx4 is
# barred because it has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# ---------------------------------------------------------------
# Registers
# ---------------------------------------------------------------
# Registers keep the names and polarity of the RTL, so that the
# equivalence and register checks at sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------
set_reset_inputs {rst_n qrst_n}
read_rtl -top $::env(SYNTH_TOP) $::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# gatesyn keeps no margin of its own for what layout loses. A late
# derate 5% over the layout's leaves that room; it is synthesis only.
set_timing_derate -late 1.10

synthesize -stages $out_dir/stages

# ---------------------------------------------------------------
# Results
# ---------------------------------------------------------------
write_netlist $out_dir/$::env(SYNTH_TOP).v
report_results            > $out_dir/results.txt
report_cell_usage         > $out_dir/cells.txt
report_design_area        > $out_dir/area.txt
report_estimate           > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_memories           > $out_dir/memories.txt
write_register_record $out_dir/registers.tsv
