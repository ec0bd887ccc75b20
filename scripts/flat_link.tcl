source $::env(PLATFORM_DIR)/platform.tcl
suppress_msg 1212

# one corner a session, so that no view borrows another corner's delays
set corner $::env(FLAT_CORNER)
foreach library [concat $lib_files($corner) $::env(MACRO_LIBS)] {
  read_liberty $library
}

# The bank's own netlist stands in for its Liberty view, which is not read,
# so its module links in place of a black box.
sta::redirect_string_begin
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BANK_NETLIST)
set failed [catch {link_design $::env(TOP_DESIGN)} message]
sta::redirect_string_end
if {$failed} {
  puts "fact error link $message"
  exit 1
}
puts "fact linked $::env(TOP_DESIGN)"

# levels
set blocks {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  set name [get_full_name $cell]
  puts "fact block $name [get_property $cell ref_name] [llength [get_cells $name/*]]"
  if {[get_property $cell ref_name] eq $::env(BANK_DESIGN)} {
    lappend blocks $name
  }
}

# Physical cells (taps, end caps) have no Liberty view and no signal pin,
# so they link as empty black boxes. Any other black box is an unlinked
# instance.
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} {
    set reference [get_property $cell ref_name]
    set pins [llength [get_pins -quiet -of_objects $cell]]
    dict incr boxes "$reference $pins"
    if {$pins > 0 && ![info exists unlinked($reference)]} {
      set unlinked($reference) [get_full_name $cell]
    }
  }
}
if {[info exists boxes]} {
  dict for {key count} $boxes {
    lassign $key reference pins
    set example [expr {[info exists unlinked($reference)] ? $unlinked($reference) : "-"}]
    puts "fact blackbox $reference $pins $count $example"
  }
}

# parasitics, the bank's once for each instance
# The top's file must come first and no timing may run between the reads.
# Otherwise the timer keeps the top's nets apart from the banks' halves of
# the same nets, and the wire inside a bank behind each of its pins is lost.
sta::redirect_string_begin
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
foreach block $blocks {
  read_spef -path $block $::env(BANK_SPEF)
}
set spef_messages [sta::redirect_string_end]
set warnings [regexp -all -line {^Warning} $spef_messages]
puts "fact spef_warnings $warnings [lindex [split [string trim $spef_messages] "\n"] 0]"

# Drivers whose net reaches no load (the tree builder's dummy loads) are
# left out of the count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set kind none
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set kind unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set kind partial
  } elseif {[regexp {^ (\S+)$} $line -> name] && $kind ne "none"} {
    set scope top
    foreach block $blocks {
      if {[string first "$block/" $name] == 0} {
        set scope $block
      }
    }
    if {$scope eq "top" && $::env(TOP_SPEF) eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [$pin net]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      continue
    }
    dict incr missing "$scope $kind"
    if {![info exists example_of($scope,$kind)]} {
      set example_of($scope,$kind) $name
    }
  }
}
set scopes $blocks
if {$::env(TOP_SPEF) ne ""} {
  set scopes [concat top $blocks]
}
foreach scope $scopes {
  foreach kind {unannotated partial} {
    set count [expr {[info exists missing] && [dict exists $missing "$scope $kind"] ? [dict get $missing "$scope $kind"] : 0}]
    set example [expr {$count ? $example_of($scope,$kind) : "-"}]
    puts "fact parasitics $scope $kind $count $example"
  }
}

# The SDC takes its port budgets from the mean clock arrival over the
# built trees of both levels.
set clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(FLAT_SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
set_propagated_clock [all_clocks]
set warnings [regexp -all -line {^Warning} $sdc_messages]
puts "fact constrained $warnings [lindex [split [string trim $sdc_messages] "\n"] 0]"
