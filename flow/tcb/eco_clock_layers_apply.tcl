# Routes the clock leaves that flow/tcb/eco_clock_layers.tcl listed again,
# on the clock's own layers, and leaves every other wire as it is. No cell
# changes, so every pin keeps its access. The global router routes only the
# listed nets, and the detailed router joins them to the routed top.
source flow/common/stage.tcl
set ::clock_tree_built 1
open_stage

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

set source [open $::env(CLOCK_LEAVES)]
set names {}
foreach line [split [read $source] "\n"] {
  # one name a line, taken whole, since the names hold escapes
  set name [string trim $line]
  if { $name ne "" } {
    lappend names $name
  }
}
close $source

set count 0
foreach name $names {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "no net $name"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  grt::add_net_to_route $net
  incr count
}
puts "clock leaves that lose their wires: $count"

# The router takes each net's layers from the signal range at the time it
# routes, and only the listed nets are routed here; the range is set back
# before the detailed router, which reads it for every net.
set name [file rootname [file tail $::env(STAGE_OUTPUT)]]
if { $count > 0 } {
  set_routing_layers -signal $::env(CLOCK_LAYERS)
  global_route -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/${name}_grt_congestion.rpt
  apply_routing_layers
  set_routing_layers -clock $::env(CLOCK_LAYERS)

  detailed_route \
    -output_drc $::env(REPORTS_DIR)/${name}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/${name}_maze.log \
    -drc_report_iter_step 1 \
    -verbose 1
}

check_antennas -report_file $::env(REPORTS_DIR)/${name}_antennas.rpt
if { ![design_is_routed] } {
  error "nets are left unrouted"
}

save_stage
