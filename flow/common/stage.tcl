source $::env(PLATFORM_DIR)/platform.tcl

set corners {slow}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}

proc open_stage {} {
  global tech_lef cell_lefs corners lib_files platform_dir
  source $platform_dir/liberty_suppressions.tcl

  # a hardened block has a view of its own at each corner
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $lib_files($corner) {
      read_liberty -corner $corner $file
    }
    foreach file $::env(MACRO_LIBS) {
      set view [string map [list _slow.lib _$corner.lib] $file]
      read_liberty -corner $corner [expr {[file exists $view] ? $view : $file}]
    }
  }

  set input $::env(STAGE_INPUT)
  if {[file extension $input] eq ".v"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_verilog $input
    link_design $::env(DESIGN_NAME)
    apply_platform
  } else {
    read_db $input
    apply_platform
    apply_routing_layers
    if {[info exists ::env(CLOCK_LAYERS)]} {
      set_routing_layers -clock $::env(CLOCK_LAYERS)
    }
  }

  # a constraint that names nothing stops the stage
  sta::redirect_string_begin
  read_sdc $::env(DESIGN_SDC)
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {STA-0366|not found} $messages]} {
    error "the constraints name objects that are not in the design"
  }
}

proc save_stage {} {
  write_db $::env(STAGE_OUTPUT)
}

proc report_stage {name} {
  sta::redirect_file_begin $::env(REPORTS_DIR)/$name.rpt
  report_design_area
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 20 -format end
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
  puts [read [open $::env(REPORTS_DIR)/$name.rpt]]
}
