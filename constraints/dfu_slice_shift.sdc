# ============================================================================
# dfu_slice_shift.sdc : dfu_slice constraints, scan shift mode
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

# Shift holds scan_en high, and every clock gate then passes clk
set_case_analysis 1 [get_ports scan_en]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port budgets, against the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Every port gets 3 ns of the 10 ns shift cycle, as at the top, so a path
# through the top between two slices keeps 4 ns
set inputs [all_inputs -no_clocks]
set_input_delay  {*}$core_clock -max 3000 $inputs
set_input_delay  {*}$core_clock -min 0    $inputs
set_output_delay {*}$core_clock -max 3000 [all_outputs]
set_output_delay {*}$core_clock -min 0    [all_outputs]
