# ---------------------------------------------------------------
# pbuf.sdc  Clocks, port budgets and crossings by mode
# ---------------------------------------------------------------

# SIGNOFF_MODE selects func or shift. Without it the layout flow gets
# the functional clocks with scan_en left free, so that placement and
# repair see both the capture and the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "pbuf.sdc: unknown mode $mode"
}

# ---------------------------------------------------------------
# Clocks (ps)
# ---------------------------------------------------------------
if {$mode eq "shift"} {
    set clk_period  10000
    set qclk_period 10000
} else {
    # The core period of the level: 943 ps, or that of a speed grade
    # given as PBUF_CLK_PERIOD_PS (870 ps for pbuf_hs)
    set clk_period  943
    if {[info exists ::env(PBUF_CLK_PERIOD_PS)] && $::env(PBUF_CLK_PERIOD_PS) ne ""} {
        set clk_period $::env(PBUF_CLK_PERIOD_PS)
    }
    set qclk_period 1250
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name qclk -period $qclk_period [get_ports qclk]

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -setup 38 [get_clocks qclk]
set_clock_uncertainty -hold  8  [get_clocks {clk qclk}]

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------
if {$mode eq "func"} {
    # Functional mode holds the scan enable low, so only capture paths are timed
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode holds the scan enable high, so only the chains are timed
    set_case_analysis 1 [get_ports scan_en]
}

# ---------------------------------------------------------------
# Drivers and loads (fF)
# ---------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------
# The layout flow reads a copy of this file from its own folder.
if {[info exists ::env(PBUF_ROOT)]} {
    source $::env(PBUF_ROOT)/constraints/ocv.sdc
} else {
    source [file join [file dirname [info script]] ocv.sdc]
}

# ---------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers once the
# tree is built, and from the ideal clock before it.
source /opt/signoff/sdc.tcl
set clk_ref  [at_mean_arrival clk]
set qclk_ref [at_mean_arrival qclk]

if {$mode eq "shift"} {
    set link_budget  [expr {0.4 * $clk_period}]
    set axi_budget   [expr {0.4 * $clk_period}]
    set queue_budget [expr {0.4 * $qclk_period}]
} else {
    set link_budget  380
    set axi_budget   470
    set queue_budget 560
}
set clk_test_budget  [expr {0.4 * $clk_period}]
set qclk_test_budget [expr {0.4 * $qclk_period}]

# Link streams, west edge
set link_in  [get_ports {lrx_* ltx_*} -filter "direction == input"]
set link_out [get_ports {lrx_* ltx_*} -filter "direction == output"]
set_input_delay  {*}$clk_ref -max $link_budget $link_in
set_input_delay  {*}$clk_ref -min 0            $link_in
set_output_delay {*}$clk_ref -max $link_budget $link_out
set_output_delay {*}$clk_ref -min 0            $link_out

# Host bus master, east edge
set axi_in  [get_ports m_axi_* -filter "direction == input"]
set axi_out [get_ports m_axi_* -filter "direction == output"]
set_input_delay  {*}$clk_ref -max $axi_budget $axi_in
set_input_delay  {*}$clk_ref -min 0           $axi_in
set_output_delay {*}$clk_ref -max $axi_budget $axi_out
set_output_delay {*}$clk_ref -min 0           $axi_out

# Queue engine, north edge
set queue_in  [get_ports {qdesc_* qcpl_*} -filter "direction == input"]
set queue_out [get_ports {qdesc_* qcpl_*} -filter "direction == output"]
set_input_delay  {*}$qclk_ref -max $queue_budget $queue_in
set_input_delay  {*}$qclk_ref -min 0             $queue_in
set_output_delay {*}$qclk_ref -max $queue_budget $queue_out
set_output_delay {*}$qclk_ref -min 0             $queue_out

# Resets, south-west corner
set_input_delay {*}$clk_ref  -max $clk_test_budget  [get_ports rst_n]
set_input_delay {*}$clk_ref  -min 0                 [get_ports rst_n]
set_input_delay {*}$qclk_ref -max $qclk_test_budget [get_ports qrst_n]
set_input_delay {*}$qclk_ref -min 0                 [get_ports qrst_n]

# Scan, south edge: chains 0 to 14 shift on clk, chain 15 on qclk
set clk_scan      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set qclk_scan     [get_ports {scan_in[15]}]
set clk_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set qclk_scan_out [get_ports {scan_out[15]}]
set_input_delay  {*}$clk_ref  -max $clk_test_budget  $clk_scan
set_input_delay  {*}$clk_ref  -min 0                 $clk_scan
set_input_delay  {*}$qclk_ref -max $qclk_test_budget $qclk_scan
set_input_delay  {*}$qclk_ref -min 0                 $qclk_scan
set_output_delay {*}$clk_ref  -max $clk_test_budget  $clk_scan_out
set_output_delay {*}$clk_ref  -min 0                 $clk_scan_out
set_output_delay {*}$qclk_ref -max $qclk_test_budget $qclk_scan_out
set_output_delay {*}$qclk_ref -min 0                 $qclk_scan_out

# scan_en, on clk like all chains but one
set_input_delay {*}$clk_ref -max $clk_test_budget [get_ports scan_en]
set_input_delay {*}$clk_ref -min 0                [get_ports scan_en]

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------
# clk and qclk are asynchronous and meet only inside the two-clock
# queues, where each Gray pointer bit enters the first stage of a
# two-flop synchronizer. These paths are bounded to one core period of
# the mode, so that all bits of a pointer settle within one capture edge.
set crossing_bound $clk_period
set sync_inputs [get_pins *.first_stage*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $sync_inputs
# A synchronizer samples at any phase of its input, so no hold check
set_false_path -hold -to $sync_inputs

# Each reset also clears the other domain's half of both queues, through
# that domain's reset synchronizer. Those paths cross clocks and get the
# same bound; the reset's own domain keeps its recovery and removal checks.
# A speed grade may bound the queue reset's crossing in function mode by
# the period of its own clock instead (PBUF_QRST_CROSSING_PS, 1250 ps for
# pbuf_hs), since at a shorter core period the bound, which counts from
# the queue clock's mean arrival and the port's budget, leaves too little
# for the wire from the reset pin to the queues. Shift mode keeps 10 ns.
set qrst_crossing_bound $crossing_bound
if {$mode ne "shift" && [info exists ::env(PBUF_QRST_CROSSING_PS)] && $::env(PBUF_QRST_CROSSING_PS) ne ""} {
    set qrst_crossing_bound $::env(PBUF_QRST_CROSSING_PS)
}
#
# From ECO 3 on (PBUF_RESET_EXCEPTIONS = synchronizers) the exceptions
# name only the synchronizers that their reason gives: the clear pins of
# each side's reset synchronizer of the other domain's pin. Behind each,
# the other domain's registers see the reset through two more clocked
# stages, whose first stage has the bound of every synchronizer input.
# Every other path of a reset into the other clock is timed, so that a
# register that the asynchronous edge still reached would show. Releases
# 1.0 to 1.5 keep the bound on every path of each reset into the other
# clock, with which they were signed off.
if {[info exists ::env(PBUF_RESET_EXCEPTIONS)] && $::env(PBUF_RESET_EXCEPTIONS) eq "synchronizers"} {
    set rst_n_receivers  [get_pins {u_cpl_queue.u_read_peer_reset.*/RESETN u_desc_queue.u_write_peer_reset.*/RESETN}]
    set qrst_n_receivers [get_pins {u_cpl_queue.u_write_peer_reset.*/RESETN u_desc_queue.u_read_peer_reset.*/RESETN}]
    set_max_delay $crossing_bound      -ignore_clock_latency -from [get_ports rst_n]  -to $rst_n_receivers
    set_max_delay $qrst_crossing_bound -ignore_clock_latency -from [get_ports qrst_n] -to $qrst_n_receivers
    # Removal into the other domain is absorbed by its synchronizer
    set_false_path -hold -from [get_ports rst_n]  -to $rst_n_receivers
    set_false_path -hold -from [get_ports qrst_n] -to $qrst_n_receivers
} else {
    set_max_delay $crossing_bound      -ignore_clock_latency -from [get_ports rst_n]  -to [get_clocks qclk]
    set_max_delay $qrst_crossing_bound -ignore_clock_latency -from [get_ports qrst_n] -to [get_clocks clk]
    # Removal into the other domain is absorbed by its synchronizer
    set_false_path -hold -from [get_ports rst_n]  -to [get_clocks qclk]
    set_false_path -hold -from [get_ports qrst_n] -to [get_clocks clk]
}

if {$mode eq "flow"} {
    # scan_en changes only in shift mode, where both clocks run at 10 ns,
    # so its paths get ten core cycles while the layout flow times both
    # modes at once.
    set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path -hold  9  -from [get_ports scan_en] -to [get_clocks clk]
    # While scan_en is free it reaches the qclk flops as a clk input. It
    # is static whenever the clocks run, so a bound of one shift period
    # stands in for a check between the two clocks.
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks qclk]
    # Hold between asynchronous clocks has no meaning for a static input
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks qclk]
}
