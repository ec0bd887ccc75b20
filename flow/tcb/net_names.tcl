# A Verilog netlist may not give a net and an instance one name, and the
# top's scripted clock buffers (flow/tcb/cts.tcl, flow/tcb/clock_balance.tcl)
# name each output net after its buffer. Every net that shares an
# instance's name gets the suffix _net (with a number if that is taken) on
# the routed database; names change, wires do not.
source flow/common/stage.tcl
open_stage

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] eq "NULL" } {
    continue
  }
  set new ${name}_net
  set index 0
  while { [$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL" } {
    incr index
    set new ${name}_net_$index
  }
  if { ![$net rename $new] } {
    error "net $name could not be renamed to $new"
  }
  incr renamed
}
puts "nets renamed apart from instances of the same name: $renamed"

# none may remain
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    error "net [$net getName] still shares an instance's name"
  }
}

save_stage
