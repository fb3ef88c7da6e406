# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets of every cell and macro
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the M7 bands, which the grid must leave empty
set m7 [[ord::get_db_tech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands] < 2} {
  error "pdn: expected M7 bands from the floorplan, found [llength $bands]"
}

# Centre three pairs of M7 straps between each two bands, at the bands'
# pitch. One pair a gap dropped 5.7% at the output-buffer macros (run
# signoff-1), and the kit allows M7 no wider than 0.544 um.
set m7_width 0.544
set m7_spacing 0.544
set m7_pairs 3
set pair_span [expr {2 * $m7_width + $m7_spacing}]
set group_span [expr {$m7_pairs * $pair_span + ($m7_pairs - 1) * $m7_spacing}]
set band_pitch [expr {double([lindex $bands 1 0] - [lindex $bands 0 0]) / $dbu}]
set gap_centre [expr {double([lindex $bands 0 1] + [lindex $bands 1 0]) / 2 / $dbu}]
set m7_offset [expr {$gap_centre - $group_span / 2}]
while {$m7_offset - $band_pitch > 0} {
  set m7_offset [expr {$m7_offset - $band_pitch}]
}

# Core grid: rails on M1 and M2, straps on M5 and M6 over the macros too,
# M7 between the bands, and a mesh on M8 and M9 whose M9 straps are pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps every 2.7 um give each macro's M4 pins twice the V4 and V5
# cuts that a 5.4 um pitch gave, which left 12 mV inside the delay-channel
# macros (run signoff-2).
set m5_offset 0.3

# At derivative B's width that offset puts a pair of M5 straps 0.04 um
# from the east edge, where their vias meet the M4 and M6 pins (run b-2).
# Centre the straps instead, so that both edges keep over a micron.
if {[info exists ::env(QEP_FLOORPLAN)] && $::env(QEP_FLOORPLAN) eq "b"} {
  set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set pair [expr {2 * 0.12 + 0.072}]
  set m5_offset [expr {($width - floor(($width - $pair - 2.0) / 2.7) * 2.7 - $pair) / 2}]
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
for {set pair 0} {$pair < $m7_pairs} {incr pair} {
  set offset [expr {$m7_offset + $pair * ($pair_span + $m7_spacing)}]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $band_pitch -offset $offset
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the spacing rules of V6 and V8, so set
# their cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: join their M4 supply pins to the M5 straps that cross them
define_pdn_grid -name macros -macro -cells {fakeram7_256x32 fakeregfile_64x64} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
puts [format "pdn: %d pairs of M7 straps every %.2f um from %.2f um, between the bands" $m7_pairs $band_pitch $m7_offset]
