# Mangaia-QEP floorplan

source flow/setup.tcl
source flow/checks.tcl

read_verilog $build/1_synth.v
link_design qep
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap the flops first, so that the outline counts the scan netlist. The
# swap makes new instances, so the constraints are read after it.
source flow/scan_swap.tcl
read_constraints $::env(SDC_FUNC)

# Keep the cells that the RTL instantiates, such as the clock gates and the
# reset bypass, exactly as written
set kept 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [regexp {(^|\.)u_[a-z0-9_]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "floorplan: $kept instantiated cells kept as written"

# Measure cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size a 2.5:1 core at 52% utilization, at least 100 um tall. The height
# is a whole number of rows and the width a whole number of sites.
# The outline is frozen at RTL freeze from the measured area of commit d363adc.
set frozen_outline {283.500 113.400}

# Derivative B takes its own outline of the same area at 1.25:1
if {[info exists ::env(QEP_OUTLINE)] && $::env(QEP_OUTLINE) ne ""} {
  set frozen_outline $::env(QEP_OUTLINE)
}
set row_height 0.270
set site_width 0.054
if {[llength $frozen_outline]} {
  lassign $frozen_outline width height
} else {
  set core_area [expr {($cell_area + $macro_area) / 0.52}]
  set height [expr {max(100.0, sqrt($core_area / 2.5))}]
  set height [expr {round($height / $row_height) * $row_height}]
  set width [expr {round(2.5 * $height / $site_width) * $site_width}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: core %.3f by %.3f um, utilization %.1f%%" $width $height $utilization]

# Make the core the whole die, so that macros and pins meet its edges
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

source flow/macros.tcl
check_macros

# Cut rows around the macros and place taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Reserve a third of the M7 tracks for the chip's buses, as full-height
# bands of whole tracks at one pitch. A pitch near 240 tracks (15 um) leaves
# each gap between bands room for a pair of M7 supply straps.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_tracks [lsort -integer [$m7_grid getGridX]]
set m7_pitch [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set track_count [llength $m7_tracks]
set band_count [expr {max(1, round($track_count / 240.0))}]
set band_period [expr {$track_count / $band_count}]
set band_tracks [expr {int(ceil($track_count / 3.0 / $band_count))}]
set first_period [expr {($track_count - $band_count * $band_period) / 2}]
set reserved 0
for {set band 0} {$band < $band_count} {incr band} {
  set first [expr {$first_period + $band * $band_period + ($band_period - $band_tracks) / 2}]
  set last [expr {$first + $band_tracks - 1}]
  set x_low [expr {[lindex $m7_tracks $first] - $m7_pitch / 2}]
  set x_high [expr {[lindex $m7_tracks $last] + $m7_pitch / 2}]
  odb::dbObstruction_create $block $m7 $x_low 0 $x_high [expr {round($height * $dbu)}]
  incr reserved $band_tracks
}
puts [format "floorplan: %d M7 bands of %d tracks every %d tracks, %d of %d tracks reserved (%.1f%%)" \
  $band_count $band_tracks $band_period $reserved $track_count [expr {100.0 * $reserved / $track_count}]]

source flow/pins.tcl
source flow/pdn.tcl
check_supplies
check_bands

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
puts "floorplan: done"
