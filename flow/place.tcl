# Mangaia-QEP placement repair

source flow/setup.tcl
source flow/checks.tcl

read_db $build/3_1_gpl.odb
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Buffer the ports and split the tie cells' fanout
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L

# Mend slew, capacitance and fanout, scan_en's tree among them
repair_design
puts "place: design repaired"

# Repair setup with both corners loaded. Hold waits for the clock tree,
# which schedules the macro clocks early for their input hold.
repair_timing -setup
puts "place: setup repaired"

detailed_placement
improve_placement
check_placement -verbose
global_connect
check_macros
check_supplies
check_constraints

# Report at the slow corner with placement parasitics
estimate_parasitics -placement
set reports $build/3_place_timing.rpt
report_worst_slack -max > $reports
report_tns -max >> $reports
report_checks -path_delay max -corner slow -format end -group_path_count 1 >> $reports
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} >> $reports
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
report_design_area >> $reports

# Count cells by threshold flavor, for the SLVT limit
set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor]
      && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr flavors $flavor
  }
}
set cells 0
foreach count [dict values $flavors] {
  incr cells $count
}
set shares {}
foreach flavor {R L SL} {
  set count [expr {[dict exists $flavors $flavor] ? [dict get $flavors $flavor] : 0}]
  lappend shares [format "%sVT %d (%.1f%%)" $flavor $count [expr {100.0 * $count / $cells}]]
}
set summary [open $build/3_place_cells.txt w]
puts $summary [join $shares \n]
close $summary
puts "place: [join $shares {, }]"
puts [format "place: worst slack %.1f ps, total negative slack %.1f ps" [worst_slack -max] [total_negative_slack -max]]

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
puts "place: done"
