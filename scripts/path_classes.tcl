# SESSION
# One mode and one corner, with the libraries, netlist, extraction and constraints named in the environment.
foreach name {PATH_LEF_FILES PATH_LIB_FILES PATH_NETLIST PATH_SPEF PATH_SDC PATH_OUT} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
set out $::env(PATH_OUT)
file mkdir $out

# CELLS
# The sign-off's helper leaves the SRAM clock pins out of the mean clock arrival only where it finds the macros as
# blocks in the database. In plain OpenSTA it counts them, and the reference register then moved at FF, so the
# session runs in OpenROAD with the LEFs read.
foreach lef $::env(PATH_LEF_FILES) { read_lef $lef }
foreach name {fakeram_256x128 fakeram7_256x34} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || ![$master isBlock]} { error "$name is not a block in the LEFs read" }
}

# LIBRARIES
# The kit conditions the clock gates' CLK to GCLK arcs on (ENA) + (!ENA * SE), and OpenSTA then stops the clock at
# every gate in shift mode. Each library that holds the condition is read from a copy without it.
foreach lib $::env(PATH_LIB_FILES) {
  if {[string match *.gz $lib]} { read_liberty $lib; continue }
  set file [open $lib]
  set text [read $file]
  close $file
  set condition {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regexp $condition $text]} { read_liberty $lib; continue }
  set copy [open $out/[file tail $lib] w]
  puts -nonewline $copy [regsub -all $condition $text ""]
  close $copy
  read_liberty $out/[file tail $lib]
}

# DESIGN
read_verilog $::env(PATH_NETLIST)
link_design flexen_nie
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# REFERENCE REGISTERS
# The register that each clock's port budgets count from, as the constraints chose it in this session.
set file [open $out/references.tsv w]
foreach variable {core_outside apb_outside} {
  if {![info exists ::$variable]} { error "the constraints set no $variable" }
  set budget [set ::$variable]
  set at [lsearch -exact $budget -reference_pin]
  if {$at < 0} { error "$variable names no reference register: $budget" }
  puts $file "[lindex $budget [expr {[lsearch -exact $budget -clock] + 1}]]\t[get_full_name [lindex $budget $at+1]]"
}
close $file

# WORST PATH TO EACH ENDPOINT
# Text rather than JSON, because JSON keeps four digits, a picosecond at these arrivals.
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -fields {input_pins} -digits 4 \
    > $out/$side.rpt
}

# PATHS FROM THE MACROS
# The read register's worst path starts at the pair select, so the paths that start at a macro are listed apart.
set macros [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $macros] != 16} { error "found [llength $macros] macros, 16 expected" }
report_checks -path_delay max -from $macros -group_path_count 1000000 -endpoint_path_count 1 -fields {input_pins} \
  -digits 4 > $out/max_from_macros.rpt

puts "PATH CLASSES written to $out"
