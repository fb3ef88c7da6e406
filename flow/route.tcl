# Mangaia-QEP routing

source flow/setup.tcl
source flow/checks.tcl

# The step is global or detailed, and each reads the database of the one before
set step $::env(ROUTE_STEP)
set ::clock_tree_built 1

if {$step eq "global"} {
  read_db $build/4_cts.odb
  read_constraints $::env(SDC_FUNC)
  hold_margin_at_macros

  # Route on M2 to M7, clocks on M4 and up. M1 holds the cell pins and
  # rails, M8 and M9 the power mesh, and the M7 bands are routing
  # blockages of the floorplan. Keep a quarter of each layer for the
  # detailed router, as the platform does. Without -allow_congestion the
  # router stops on any overflow, so the step fails rather than go on.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -guide_file $build/5_1_grt.guide -congestion_iterations 50 \
    -congestion_report_file $build/5_1_grt_congestion.rpt -verbose
  puts "global route: routed without overflow"

  # Repair on the global routes and update them, hold to the routed margin
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 20
  repair_hold $routed_hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/5_1_grt_congestion.rpt
  check_placement -verbose
  global_connect
  puts "global route: repaired and routed again"

  estimate_parasitics -global_routing
  set reports $build/5_1_grt_timing.rpt
  report_worst_slack -max > $reports
  report_worst_slack -min >> $reports
  report_tns -max >> $reports
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack >> $reports
  report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack >> $reports
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
  report_design_area >> $reports
  puts [format "global route: worst setup slack %.1f ps, worst hold slack %.1f ps, total negative slack %.1f ps" \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]

  write_db $build/5_1_grt.odb
  puts "global route: done"
} elseif {$step eq "detailed"} {
  read_db $build/5_1_grt.odb
  read_constraints $::env(SDC_FUNC)

  # Route in detail on the same layers
  set_routing_layers -signal M2-M7 -clock M4-M7
  file delete -force $build/5_route_drc.rpt
  detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set markers 0
  if {[file exists $build/5_route_drc.rpt]} {
    set report [open $build/5_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
  }
  if {$markers} {
    error "detailed route: $markers violations left, listed in $build/5_route_drc.rpt"
  }
  puts "detailed route: routed with no violations"

  # Stop on any antenna violation. ASAP7's technology LEF states no
  # antenna rules, so there is nothing to repair on this kit.
  set antennas [check_antennas -report_file $build/5_route_antenna.rpt]
  if {$antennas} {
    error "detailed route: $antennas antenna violations, listed in $build/5_route_antenna.rpt"
  }
  puts "detailed route: no antenna violations"

  write_db $build/5_route.odb
  puts "detailed route: done"
} else {
  error "route: ROUTE_STEP must be global or detailed, not $step"
}
