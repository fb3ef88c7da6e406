# Mangaia-QEP final database

source flow/setup.tcl
source flow/checks.tcl

read_db $build/5_2_eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# Fill every gap in the rows, with fillers of each threshold flavor so
# that the implants stay whole. Decap cells are left out, because placed
# after routing they can break spacing to the wires.
set fillers {}
foreach flavor $flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose
check_macros
check_supplies
check_bands
check_constraints
puts "finish: rows filled and supplies connected"

# Write the database before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fillers $build/6_final.v
puts "finish: final database written"

# Extract with the platform's rules. They have one model, so both corners
# read the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

# Report timing at both corners
set reports $build/6_final_timing.rpt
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

set summary [open $build/6_final_timing.txt w]
foreach corner {slow fast} {
  set line [format "%s corner: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps, total %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  puts $summary $line
  puts "finish: $line"
}
close $summary
puts "finish: done"
