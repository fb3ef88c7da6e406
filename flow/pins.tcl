# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Ports of a bus, lowest bit first
proc bus {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

# Spread pins evenly along an edge between two coordinates, taking the
# layers in turn
proc spread {pins edge low high layers} {
  set count [llength $pins]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach pin $pins {
    set along [expr {$low + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $::die_width $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Input stream over the whole west edge on M4 and M6, controls in the middle
set in_data [bus in_tdata 256]
set west_pins [concat [lrange $in_data 0 127] {in_tvalid in_tlast in_tready} [lrange $in_data 128 end]]
spread $west_pins west 0.0 $die_height {M4 M6}

# Output stream on the east edge below the output-buffer macros
set east_top $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] == [$die xMax]} {
    set east_top [expr {min($east_top, double([[$inst getBBox] yMin]) / $dbu - $macro_halo)}]
  }
}
set out_data [bus out_tdata 256]
set east_pins [concat [lrange $out_data 0 127] {out_tvalid out_tlast out_tuser[0] out_tuser[1] out_tready} [lrange $out_data 128 end]]
spread $east_pins east 0.0 $east_top {M4 M6}

# Clocks, resets and scan in the middle of the south edge, core_clk at its
# centre, and the ring east of them
set scan_in [bus scan_in 16]
set scan_out [bus scan_out 16]
set test_west [concat $scan_in {scan_en scan_mode core_rst_n}]
set test_east [concat {ring_clk ring_rst_n} $scan_out]
set test_pitch 0.96
set middle [expr {$die_width / 2}]

# Derivative B keeps the same order east of its south macros, with the
# group centred on the free stretch of edge from the macros' halo
if {[info exists ::env(QEP_FLOORPLAN)] && $::env(QEP_FLOORPLAN) eq "b"} {
  set south_span [expr {$test_pitch * ([llength $test_west] + [llength $test_east] + 4.5) + 0.48 * 66}]
  set south_free 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [$die yMin]} {
      set south_free [expr {max($south_free, double([[$inst getBBox] xMax]) / $dbu + $macro_halo)}]
    }
  }
  set test_width [expr {$test_pitch * ([llength $test_west] + 0.5)}]
  set middle [expr {$south_free + ($die_width - $south_free - $south_span) / 2 + $test_width}]
  set middle [expr {round($middle / $test_pitch) * $test_pitch}]
}
place_pin -pin_name core_clk -layer M5 -location [list $middle 0] -force_to_die_boundary
spread $test_west south [expr {$middle - $test_pitch * ([llength $test_west] + 0.5)}] [expr {$middle - $test_pitch / 2}] {M5}
spread $test_east south [expr {$middle + $test_pitch / 2}] [expr {$middle + $test_pitch * ([llength $test_east] + 0.5)}] {M5}

set ring_pins [concat ring_in_valid [bus ring_in_data 32] ring_out_valid [bus ring_out_data 32]]
set ring_west [expr {$middle + $test_pitch * ([llength $test_east] + 4)}]
spread $ring_pins south $ring_west [expr {$ring_west + 0.48 * [llength $ring_pins]}] {M5}

# Stop on any port left without a place
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$port getBPins]]} {
    error "pins: [$port getName] has no place"
  }
}
puts "pins: [llength [$block getBTerms]] ports placed"
