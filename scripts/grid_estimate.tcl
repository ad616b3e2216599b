# Static drop of the top's supply grid at the PDN stage (its DEF), with only the lanes and memories drawing current,
# so that a grid can be judged before placement. Each instance draws the power that POWERS lists (a file
# of "instance watts" lines, made from a sign-off run's power/instances.tsv and the fixed shares); the grid
# is fed over the top's own supply pins. Writes each rail's voltages to OUT/NET.voltage.csv and prints the
# worst drop of each rail with its instance.
source flow/config.tcl
set_thread_count $::env(THREADS)
read_physical_views
foreach memory $::env(MEMORIES) {
  read_liberty $platform_dir/lib/NLDM/$memory.lib
}
foreach block_lib $::env(BLOCK_LIBS) {
  read_liberty [string map [list CORNER TT] $block_lib]
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# LAYER RESISTANCE
# Ohms a square and a cut, as RES gives them (layer ohms ...).
foreach {layer ohms} $::env(RES) {
  [$tech findLayer $layer] setResistance $ohms
}

# CURRENT
set source [open $::env(POWERS)]
set drawn 0
foreach line [split [read $source] "\n"] {
  if {[llength $line] != 2} { continue }
  lassign $line name watts
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # The DEF keeps the netlist's escaped brackets in instance names.
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    puts "FAIL grid estimate: no instance $name"
    exit 1
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  incr drawn
}
close $source
puts "grid estimate: $drawn instances draw current"

set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
file mkdir $::env(OUT)
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(OUT)/$net.voltage.csv
}
