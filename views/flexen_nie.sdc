# Written by make views from the functional constraints, without their driving cells.
# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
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
# Functional mode holds the test bypass of the reset synchronizers off.
set_case_analysis 0 [get_ports test_mode]

# Scan enable is low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_load 4 [all_outputs]

# CLK INTERFACES
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

set passthru_in [get_ports {pt_in_data[*] pt_cr_in[*]}]
set passthru_out [get_ports {pt_out_data[*] pt_cr_out[*]}]
set_input_delay {*}$core_outside -max 500 $passthru_in
set_input_delay {*}$core_outside -min 0 $passthru_in
set_output_delay {*}$core_outside -max 500 $passthru_out
set_output_delay {*}$core_outside -min 0 $passthru_out

set raid_in [get_ports {rc_cmd_valid rc_cmd_data[*] rc_sg_valid rc_sg_data[*] rc_cpl_ready}]
set raid_out [get_ports {rc_cmd_ready rc_sg_ready rc_cpl_valid rc_cpl_data[*]}]
set_input_delay {*}$core_outside -max 400 $raid_in
set_input_delay {*}$core_outside -min 0 $raid_in
set_output_delay {*}$core_outside -max 400 $raid_out
set_output_delay {*}$core_outside -min 0 $raid_out

set axi_in [get_ports -filter "direction == input" {s_axi_* m_axi_*}]
set axi_out [get_ports -filter "direction == output" {s_axi_* m_axi_*}]
set_input_delay {*}$core_outside -max 450 $axi_in
set_input_delay {*}$core_outside -min 0 $axi_in
set_output_delay {*}$core_outside -max 450 $axi_out
set_output_delay {*}$core_outside -min 0 $axi_out

# PCLK INTERFACES
set apb_outside [at_mean_arrival pclk]
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 4000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# TEST PORTS
# Scan ports get half a period on either side. The last chain holds the pclk domain, so its ports are timed
# against pclk.
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 5000 [get_ports {scan_in[23]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[23]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[23]}]

# CROSSINGS
# The APB bridge moves each access across by a req/ack handshake through two-flop synchronizers, and its address,
# direction and write data are held until the handshake ends. Every path between the clocks is bounded to one
# core period and loses its hold check, because the two clocks have no phase relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check from pclk into clk, the clocks being asynchronous.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The ack and the core's reset state return into pclk through synchronizers, bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check from clk into pclk, the clocks being asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Both resets are asynchronous inputs that only their reset synchronizers see in this mode.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# Each raw reset is bounded to one core period, because its edges have no relation to either clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# No hold check from the raw resets, for the same reason.
set_false_path -hold -from [get_ports {rst_n presetn}]
