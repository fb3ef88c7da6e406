# Mangaia-QEP ECO 1: row counts, final database

source flow/setup.tcl
source flow/checks.tcl

set eco $::env(ECO_DIR)
read_db $eco/7_4_shift.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]
set db [ord::get_db]

# Put back every released filler that no new cell covers, under its own
# name, so that the released rows change only where the ECO placed cells
set released {}
set released_file [open $eco/7_1_insert_released.txt]
foreach line [split [string trim [read $released_file]] \n] {
  dict set released [lindex $line 0] [lrange $line 1 end]
}
close $released_file
set new_by_row {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend new_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set restored 0
set covered 0
set filler_file [open $eco/7_1_insert_fillers.txt]
foreach line [split [string trim [read $filler_file]] \n] {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set overlap 0
  if {[dict exists $new_by_row $y]} {
    foreach span [dict get $new_by_row $y] {
      if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
        set overlap 1
        break
      }
    }
  }
  if {$overlap} {
    incr covered
    continue
  }
  set filler [odb::dbInst_create $block $master $name]
  $filler setOrient $orient
  $filler setLocation $x $y
  $filler setPlacementStatus PLACED
  incr restored
}
close $filler_file
puts "eco finish: $restored released fillers put back, $covered covered by new cells"

# Fill the gaps left around the new cells
set fillers {}
foreach flavor $flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement -prefix ECO_FILLER_ $fillers
global_connect
check_placement -verbose
check_macros
check_supplies
check_bands
check_constraints
puts "eco finish: rows filled and supplies connected"

# What the ECO changed against the released layout, fillers aside
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $fillers} {
    continue
  }
  if {![dict exists $released $name]} {
    incr added
    continue
  }
  lassign [dict get $released $name] master x y
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  } elseif {[list {*}[$inst getLocation]] ne [list $x $y]} {
    incr moved
  }
}
set removed 0
dict for {name entry} $released {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set report [open $eco/8_final_changes.rpt w]
puts $report "cells added: $added"
puts $report "released cells resized: $resized, moved: $moved, removed: $removed"
puts $report "released fillers put back: $restored, taken out under new cells: $covered"
foreach {stage file} [list insert $eco/7_1_insert_nets.txt] {
  set nets [llength [split [string trim [read [set handle [open $file]]]] \n]]
  close $handle
  puts $report "nets routed in the insertion: $nets"
}
foreach stage {7_2_route 7_3_func 7_4_shift} {
  set handle [open $eco/$stage.rpt]
  foreach line [split [string trim [read $handle]] \n] {
    puts $report "$stage: $line"
  }
  close $handle
}
close $report
puts "eco finish: $added cells added, released cells resized $resized, moved $moved, removed $removed"
if {$resized || $moved || $removed} {
  error "eco finish: released cells changed"
}

write_db $eco/8_final.odb
write_def $eco/8_final.def
write_verilog -remove_cells $fillers $eco/8_final.v
puts "eco finish: final database written"

# Extract, and time both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/8_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco/8_final.spef
}
set reports $eco/8_final_timing.rpt
report_worst_slack -max > $reports
report_worst_slack -min >> $reports
report_tns -max >> $reports
report_tns -min >> $reports
report_clock_skew >> $reports
report_clock_skew -hold >> $reports
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack >> $reports
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
report_design_area >> $reports

set summary [open $eco/8_final_timing.txt w]
foreach corner {slow fast} {
  set line [format "%s corner: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps, total %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  puts $summary $line
  puts "eco finish: $line"
}
close $summary
puts "eco finish: done"
