# Mangaia-QEP global placement

source flow/setup.tcl
source flow/checks.tcl

read_db $build/2_floorplan.odb
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal M2-M7 -clock M4-M7

# Place for timing, then stitch the chains by the places found
global_placement -timing_driven -density 0.60
source flow/scan_stitch.tcl
check_constraints

# Time the stitched placement, before any repair
estimate_parasitics -placement
set reports $build/3_1_gpl_timing.rpt
report_worst_slack -max > $reports
report_tns -max >> $reports
report_checks -path_delay max -corner slow -format end -group_path_count 1 >> $reports
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack >> $reports
puts [format "global placement: worst slack %.1f ps, total negative slack %.1f ps" [worst_slack -max] [total_negative_slack -max]]

write_db $build/3_1_gpl.odb
write_def $build/3_1_gpl.def
write_verilog $build/3_1_gpl.v
puts "global placement: done"
