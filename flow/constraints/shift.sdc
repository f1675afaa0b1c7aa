# ------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints (ps, fF)
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift mode: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Shift mode: the reset synchronizers are bypassed from the pins
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------
# Port electrical environment
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 4 [all_inputs]

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical view, so they take 10%
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# The tester drives and samples every port at 100 MHz. It is given 40%
# of the period on each side (4 ns), which ordinary tester skew meets,
# and the block keeps 2 ns for any port path, far more than it needs.
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

set core_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set core_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid s_axis_tready}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] scan_in[15]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq scan_out[15]}]

# ------------------------------------------------------------------
# clk: stream and scan chains 0 to 14
# ------------------------------------------------------------------

set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# ------------------------------------------------------------------
# pclk: APB, interrupt and scan chain 15
# ------------------------------------------------------------------

set_input_delay  {*}$apb_clock -max 4000 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

# rst_n is asynchronous. With the synchronizer bypassed it reaches the
# first reset register directly, bounded by one clk period and with no
# hold check, as in functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous, bounded by one pclk period like rst_n.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------
# clk and pclk crossings
# ------------------------------------------------------------------

# The tester runs clk and pclk from separate pins, so they stay
# asynchronous here. No chain changes clock, and the functional
# crossings keep the bound of one clk period with no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Crossings from pclk into the core take the same bound and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
