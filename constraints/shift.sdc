# CLOCKS
# Both clocks shift at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so they carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]

# MODE
# Shift mode selects the scan inputs of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_n presetn}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CLK INTERFACES
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set core_in [get_ports -filter "direction == input" {pt_* rc_* s_axi_* m_axi_*}]
set core_out [get_ports -filter "direction == output" {pt_* rc_* s_axi_* m_axi_*}]
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 2000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 2000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# PCLK INTERFACES
# The last chain holds the pclk domain.
set apb_outside [at_mean_arrival pclk]
set apb_in [get_ports -filter "direction == input" {apb_* scan_in[23]}]
set apb_out [get_ports -filter "direction == output" {apb_* scan_out[23]}]
set_input_delay {*}$apb_outside -max 2000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 2000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out
