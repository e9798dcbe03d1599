# The parasitics are read before the constraints, so that the register nearest the mean is chosen on the arrivals
# that the timing uses. They are the hand-off SPEF, so that the SDC's figures are those that an integrator reads.
source $::env(FLOW_DIR)/view_session.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# MEAN ARRIVAL BY CLOCK
# The port budgets count from the register that at_mean_arrival gives. The timer takes its late arrival for setup
# and its early arrival for hold, on inputs and outputs alike.
set table [open $::env(ARRIVAL_OUTPUT).new w]
puts $table "clock\tmean_ps\tearly_ps\tlate_ps\tregister"
foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
  set mean [mean_clock_arrival $clock]
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { error "clock_arrival: $clock has no built tree" }
  set pin [lindex $words $at+1]
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set early [expr {[get_property $pin arrival_min_rise] - $edge}]
  set late [expr {[get_property $pin arrival_max_rise] - $edge}]
  if {!($early > 0 && $late >= $early && abs(($early + $late) / 2 - $mean) < 0.1 * $mean)} {
    error "clock_arrival: $clock reads early $early and late $late ps at [get_full_name $pin], against a mean of $mean ps"
  }
  puts $table [format "%s\t%.3f\t%.3f\t%.3f\t%s" $clock $mean $early $late [get_full_name $pin]]
}
close $table
file rename -force $::env(ARRIVAL_OUTPUT).new $::env(ARRIVAL_OUTPUT)
