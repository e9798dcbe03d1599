# PARASITICS AND CONSTRAINTS
foreach lib $::env(CORNER_LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# CLOCK ARRIVALS
# Every rising-edge register and SRAM clock pin of clk, with its early and late arrival and its kind. Port
# registers are those that an input port reaches or that reach an output port, the scan ports included as the
# sign-off counts them, and the clock, reset and test mode ports aside.
proc report_text {command} {
  sta::redirect_string_begin
  eval $command
  return [sta::redirect_string_end]
}

set skipped {clk pclk rst_n presetn test_mode scan_en}
set inputs [get_ports -filter "direction == input" *]
set outputs [get_ports -filter "direction == output" *]
set port_cells {}
foreach port [concat $inputs $outputs] {
  set name [get_full_name $port]
  set skip 0
  foreach pattern $skipped { if {[string match $pattern $name]} { set skip 1 } }
  if {$skip} continue
  if {[get_property $port direction] eq "input"} {
    foreach pin [get_fanout -from $port -endpoints_only -flat] { dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1 }
  } else {
    foreach pin [get_fanin -to $port -startpoints_only -flat] { dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1 }
  }
}

set out [open $::env(WINDOW_OUTPUT) w]
puts $out "pin\tkind\tearly_ps\tlate_ps"
foreach pin [all_registers -clock [get_clocks clk] -rise_clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} continue
  if {[string match fakeram* $master]} {
    set kind sram
  } elseif {[string match u_passthru.fwd_stage_a* $name] || [string match u_passthru.credit_stage_a* $name]} {
    set kind stage_a
  } elseif {[string match u_passthru.* $name]} {
    set kind stage_b
  } elseif {[string match u_axi_slave.drv_wr_data* $name]} {
    set kind cq_port
  } elseif {[dict exists $port_cells $name]} {
    set kind port
  } else {
    set kind other
  }
  set arrival [report_text [list report_arrival $pin]]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $arrival -> early late]} {
    error "no rising arrival at [get_full_name $pin]: $arrival"
  }
  puts $out "[get_full_name $pin]\t$kind\t$early\t$late"
}
close $out
