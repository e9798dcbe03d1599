# PARASITICS AND CONSTRAINTS
foreach lib $::env(CORNER_LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# SLAVE WRITE DATA INTO THE CQ PAIR
# Each register's worst hold and setup slack into the two CQ macros, and the early and late arrival of its clock.
proc report_text {command} {
  sta::redirect_string_begin
  eval $command
  return [sta::redirect_string_end]
}

proc end_slack {text} {
  if {![regexp {\S+\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    error "no slack in: $text"
  }
  return $slack
}

set macros [get_cells {u_mem_banks.u_pair_cq.u_sram_west.u_macro u_mem_banks.u_pair_cq.u_sram_east.u_macro}]
set registers [get_cells -hierarchical u_axi_slave.drv_wr_data*]
if {[llength $registers] != 256 || [llength $macros] != 2} {
  error "found [llength $registers] write data registers and [llength $macros] CQ macros"
}
set out [open $::env(WINDOW_OUTPUT) w]
puts $out "register\tearly_ps\tlate_ps\thold_ps\tsetup_ps"
foreach register $registers {
  set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
  set hold [end_slack [report_text [list report_checks -from $clock_pin -to $macros -path_delay min -format end]]]
  set setup [end_slack [report_text [list report_checks -from $clock_pin -to $macros -path_delay max -format end]]]
  set arrival [report_text [list report_arrival $clock_pin]]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $arrival -> early late]} {
    error "no rising arrival at [get_full_name $clock_pin]: $arrival"
  }
  puts $out "[get_full_name $register]\t$early\t$late\t$hold\t$setup"
}
close $out
