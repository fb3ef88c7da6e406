# Mangaia-QEP global placement

source flow/setup.tcl
source flow/checks.tcl

read_db $build/2_floorplan.odb
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal M2-M7 -clock M4-M7

# Spread the row carry over the grid in pipeline order. Its stage k holds
# the row at cycle 3 + k, so it gets a slice of the grid's width beside
# the cells that work on that cycle, and the row bus ends at the grid's
# west edge. Without the slices the carry gathers at its end, next to the
# output crossbar. The placer keeps every other cell out of a region, so
# each slice is only as tall as its stage needs at the placement density,
# and the regions go once the carry is placed, to leave the clock tree and
# the later stages free.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set carry_stages 16
set grid_west 115.0
set grid_east 225.0

# Derivative B's grid starts in the band between the column buffer's sets,
# beside the row register, and ends at the output region
set plan [expr {[info exists ::env(QEP_FLOORPLAN)] ? $::env(QEP_FLOORPLAN) : ""}]
if {$plan eq "b"} {
  set buffer_box {}
  set entry_west [expr {double([[$block getCoreArea] xMax]) / $dbu}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match u_cbuf.* [$inst getName]] && [[$inst getMaster] isBlock]} {
      lappend buffer_box [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
    }
    if {[string match u_obuf.* [$inst getName]] && [[$inst getMaster] isBlock]} {
      set entry_west [expr {min($entry_west, double([$box xMin]) / $dbu)}]
    }
  }
  set grid_west [expr {([tcl::mathfunc::min {*}$buffer_box] + [tcl::mathfunc::max {*}$buffer_box]) / 2}]
  set grid_east [expr {$entry_west - 11.0}]
}
set slice [expr {($grid_east - $grid_west) / $carry_stages}]
set stage_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_rcarry\.g_stage\\?\[([0-9]+)\\?\]} [$inst getName] -> stage]} {
    dict lappend stage_cells $stage $inst
  }
}
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2.0 / $dbu}]
set regions {}
dict for {stage cells} $stage_cells {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set half_height [expr {$area / 0.6 / $slice / 2.0}]
  set region [odb::dbRegion_create $block row_carry_$stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round(($grid_west + $stage * $slice) * $dbu)}] \
    [expr {round(($middle - $half_height) * $dbu)}] [expr {round(($grid_west + ($stage + 1) * $slice) * $dbu)}] \
    [expr {round(($middle + $half_height) * $dbu)}]
  set group [odb::dbGroup_create $region row_carry_$stage]
  foreach inst $cells {
    $group addInst $inst
  }
  lappend regions $region $group
}
puts [format "global placement: row carry in %d slices of %.2f um by %.1f um" [dict size $stage_cells] $slice \
  [expr {2 * $half_height}]]

# Place for timing, then stitch the chains by the places found
global_placement -timing_driven -density 0.60
foreach {region group} $regions {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
if {[info exists ::env(QEP_SPARES)] && $::env(QEP_SPARES) ne ""} {
  source flow/spares.tcl
}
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
