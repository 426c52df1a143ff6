# Coalinga-CHEST block constraints, modes func and shift (ps, fF)

# Mode: func or shift, from sign-off's mode or the flow
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {[info exists ::chest_mode]} {
  set mode $::chest_mode
}
if {$mode ni {func shift}} {
  error "chest.sdc: unknown mode $mode"
}

# Core clock period in ps: the level's own, from sign-off's mode variables or
# the flow's environment, 889 (the 1.125 GHz grade) when neither sets one
set core_period 889
if {[info exists ::env(CHEST_CLK_PS)]} {
  set core_period $::env(CHEST_CLK_PS)
}
if {[info exists ::CHEST_CLK_PS]} {
  set core_period $::CHEST_CLK_PS
}
if {![string is double -strict $core_period] || $core_period <= 0} {
  error "chest.sdc: core period $core_period is not a positive number of ps"
}

# Clocks
if {$mode eq "func"} {
  set clk_period $core_period
  set hclk_period 2500
} else {
  set clk_period 10000
  set hclk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they get twice the cells' derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# Test mode
if {$mode eq "func"} {
  # Functional mode: scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the reset synchronizers in use
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Shift mode: every flop takes its scan input and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: the synchronized resets held inactive
  set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
# The hand-off views are written without the drivers (SDC_HANDOFF=1), because
# a timing model can count the clock driver's delay into every arc, and the
# top level brings its own drivers.
if {![info exists ::env(SDC_HANDOFF)] || !$::env(SDC_HANDOFF)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
}
set_load 5 [all_outputs]

# Port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]
set hclk_ref [at_mean_arrival hclk]

# Scan ports at the tester's strobe, 40% of the period in every mode
set clk_scan [expr {0.4 * $clk_period}]
set hclk_scan [expr {0.4 * $hclk_period}]
set clk_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_chain_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_ref -min 0 $clk_chains
set_input_delay {*}$clk_ref -max $clk_scan $clk_chains
set_output_delay {*}$clk_ref -min 0 $clk_chain_outs
set_output_delay {*}$clk_ref -max $clk_scan $clk_chain_outs
set_input_delay {*}$hclk_ref -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_ref -max $hclk_scan [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_ref -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_ref -max $hclk_scan [get_ports {scan_out[15]}]
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_ref -min 0 $scan_controls
set_input_delay {*}$clk_ref -max $clk_scan $scan_controls
# The hclk chain's strobe on the scan controls too. In func mode, where they
# are held, a level may leave it out (CHEST_FUNC_SCAN_HCLK 0): scan_mode
# reaches every synchronous reset, so that strobe puts the clk registers'
# reset and enable under the crossing bound, and synthesis then keeps their
# enables as multiplexers instead of clock gates.
set func_scan_hclk 1
if {[info exists ::env(CHEST_FUNC_SCAN_HCLK)]} {
  set func_scan_hclk $::env(CHEST_FUNC_SCAN_HCLK)
}
if {[info exists ::CHEST_FUNC_SCAN_HCLK]} {
  set func_scan_hclk $::CHEST_FUNC_SCAN_HCLK
}
if {$mode ne "func" || $func_scan_hclk} {
  set_input_delay {*}$hclk_ref -min 0 -add_delay $scan_controls
  set_input_delay {*}$hclk_ref -max $hclk_scan -add_delay $scan_controls
}

# Functional ports: the stream and AHB budgets in func, the tester's 40% in shift
if {$mode eq "func"} {
  set pil_budget 355
  set est_budget 310
  set ahb_budget 1250
} else {
  set pil_budget $clk_scan
  set est_budget $clk_scan
  set ahb_budget $hclk_scan
}

# Pilot stream
set_input_delay {*}$clk_ref -min 0 [get_ports {pil_valid pil_data[*] pil_last}]
set_input_delay {*}$clk_ref -max $pil_budget [get_ports {pil_valid pil_data[*] pil_last}]
set_output_delay {*}$clk_ref -min 0 [get_ports pil_ready]
set_output_delay {*}$clk_ref -max $pil_budget [get_ports pil_ready]

# Estimate stream
set_input_delay {*}$clk_ref -min 0 [get_ports est_ready]
set_input_delay {*}$clk_ref -max $est_budget [get_ports est_ready]
set_output_delay {*}$clk_ref -min 0 [get_ports {est_valid est_data[*] est_last}]
set_output_delay {*}$clk_ref -max $est_budget [get_ports {est_valid est_data[*] est_last}]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay {*}$hclk_ref -min 0 $ahb_inputs
set_input_delay {*}$hclk_ref -max $ahb_budget $ahb_inputs
set_output_delay {*}$hclk_ref -min 0 $ahb_outputs
set_output_delay {*}$hclk_ref -max $ahb_budget $ahb_outputs

# Resets
set_input_delay {*}$clk_ref -min 0 [get_ports rst_n]
set_input_delay {*}$clk_ref -max 0 [get_ports rst_n]
set_input_delay {*}$hclk_ref -min 0 [get_ports hrst_n]
set_input_delay {*}$hclk_ref -max 0 [get_ports hrst_n]
# The reset pins are asynchronous and enter each domain through a synchronizer,
# so their wires are bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n hrst_n}] $core_period
# Hold is meaningless for an asynchronous pin: the synchronizer absorbs its timing.
set_false_path -hold -from [get_ports {rst_n hrst_n}]
# ahb_hreadyout also follows hrst_n through one gate, so that the slave is ready
# as soon as the pin falls. That path gets the same bound on top of its output budget.
set_max_delay -ignore_clock_latency -from [get_ports hrst_n] -to [get_ports ahb_hreadyout] [expr {$core_period + $ahb_budget}]

# Clock domain crossings
# clk and hclk are asynchronous. Status crosses to hclk by a toggle handshake with
# its data held until acknowledged, so each wire is bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $core_period
# Hold between unrelated clocks is meaningless: the handshake holds the data.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Configuration crosses to clk by the same handshake, with the same bound.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $core_period
# Hold between unrelated clocks is meaningless here too.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
