source [file join [file dirname [info script]] flat_link.tcl]

set reports $::env(FLAT_REPORTS)
file mkdir $reports

# path groups by level
set top_cells [get_cells -filter "is_hierarchical == 0" *]
set top_starts [concat $top_cells [all_inputs]]
set top_ends [concat $top_cells [all_outputs]]
set bank_cells {}
foreach block $blocks {
  set cells [get_cells $block/*]
  group_path -name $block -from $cells -to $cells
  lappend bank_cells {*}$cells
}
if {$bank_cells ne ""} {
  group_path -name top_to_bank -from $top_starts -to $bank_cells
  group_path -name bank_to_top -from $bank_cells -to $top_ends
}
group_path -name top -from $top_starts -to $top_ends

# whole design
foreach side {max min} {
  puts "fact worst $side [worst_slack -$side] [total_negative_slack -$side]"
}

# Paths between two banks, and any other path that none of the groups
# above claims, stay in the timer's own groups and are reported as other.
foreach group [sta::path_group_names] {
  if {$group in $blocks} {
    set category inside_bank
  } elseif {$group in {top_to_bank bank_to_top top}} {
    set category $group
  } else {
    set category other
  }
  lappend categories($category) $group
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach end $ends {
      set total [expr {$total + [get_property $end slack]}]
    }
    set worst [lindex [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1] 0]
    if {$worst eq ""} {
      puts "fact group $category [string map {" " _} $group] $side none 0 0"
    } else {
      puts "fact group $category [string map {" " _} $group] $side [get_property $worst slack] $total [llength $ends]"
    }
  }
}

# worst paths, one report for each category
foreach category {inside_bank top_to_bank bank_to_top top other} {
  set file [file join $reports $category.rpt]
  if {![info exists categories($category)]} {
    set output [open $file w]
    puts $output "no paths"
    close $output
    continue
  }
  sta::redirect_file_begin $file
  foreach side {max min} {
    report_checks -path_delay $side -path_group $categories($category) -group_path_count 20 -format end
    report_checks -path_delay $side -path_group $categories($category) -group_path_count 3 \
      -fields {slew cap fanout} -digits 1
  }
  sta::redirect_file_end
}
puts "fact done"
