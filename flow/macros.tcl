# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core xMax]) / $dbu}]
set core_height [expr {double([$core yMax]) / $dbu}]

# Rows are cut this far around every macro
set macro_halo 1.08

# Global placement keeps this much room free beyond the halo on each pin
# edge, so that repair can put hold and drive buffers beside the pins
set pin_room 2.0

# Macros of one master under one unit, with the indices of their names.
# Layout names keep the netlist's escapes, as in sram_set\[0\].
proc unit_macros {unit master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master && [string match $unit.* $name]} {
      set indices [lmap {match index} [regexp -all -inline {\[([0-9]+)\\?\]} $name] {set index}]
      lappend found [list $indices $inst]
    }
  }
  if {![llength $found]} {
    error "macros: no $master under $unit"
  }
  lsort -dictionary -index 0 $found
}

# Place macros west to east as facing pairs: the first of each pair is
# mirrored, so that both sets of pins (left edge, M4) face the channel
# between them. Pairs stand back to back. A macro that meets the north
# edge is lowered to the M4 track grid, so that its pins stay on tracks.
proc place_pairs {macros x_start channel y_edge} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set m4_pitch 0.048
  set x $x_start
  foreach {left right} $macros {
    foreach inst [list $left $right] orient {MY R0} {
      set master [$inst getMaster]
      set width [expr {double([$master getWidth]) / $dbu}]
      set height [expr {double([$master getHeight]) / $dbu}]
      set y [expr {$y_edge eq "north" ? $::core_height - $height : 0.0}]
      set y [expr {floor($y / $m4_pitch + 1e-6) * $m4_pitch}]
      set x [expr {round($x * $dbu) / double($dbu)}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width}]
      if {$orient eq "MY"} {
        set x [expr {$x + $channel}]
      }
    }
  }
}

# Column buffer between x = 10 and 115 um: set A flush against the north
# edge, set B against the south edge, banks in order from west to east.
# The first index of a name is the set, the second the bank.
set buffer_west 10.0
set buffer_east 115.0
set sets {}
foreach entry [unit_macros u_cbuf fakeram7_256x32] {
  lassign $entry indices inst
  dict lappend sets [lindex $indices 0] $inst
}
set ram_width [expr {double([[[lindex [dict get $sets 0] 0] getMaster] getWidth]) / $dbu}]
set banks [llength [dict get $sets 0]]
set buffer_channel [expr {($buffer_east - $buffer_west - $banks * $ram_width) / ($banks / 2)}]

# Derivative B fits three macro groups along its 200 um north edge, so its
# column buffer keeps only the channels that the pins and their hold and
# drive buffers need: two halos and two strips of pin room
set plan [expr {[info exists ::env(QEP_FLOORPLAN)] ? $::env(QEP_FLOORPLAN) : ""}]
if {$plan eq "b"} {
  set buffer_west 8.0
  set buffer_channel 7.0
  set buffer_east [expr {$buffer_west + $banks * $ram_width + $banks / 2 * $buffer_channel}]
}
place_pairs [dict get $sets 0] $buffer_west $buffer_channel north
place_pairs [dict get $sets 1] $buffer_west $buffer_channel south
puts [format "macros: column buffer in x = %.1f to %.1f um, channels of %.2f um" \
  $buffer_west $buffer_east $buffer_channel]

# Output buffer: two facing pairs against the north edge, the last macro's
# back on the east edge
set entry_channel 7.0
set entries [lmap entry [unit_macros u_obuf fakeregfile_64x64] {lindex $entry 1}]
set rf_width [expr {double([[[lindex $entries 0] getMaster] getWidth]) / $dbu}]
set entry_block [expr {[llength $entries] * $rf_width + [llength $entries] / 2 * $entry_channel}]
set entry_west [expr {$core_width - $entry_block}]
place_pairs $entries $entry_west $entry_channel north
puts [format "macros: output buffer in x = %.1f to %.1f um" $entry_west $core_width]

# Delay channels: two facing pairs against the north edge, centred on the
# boundary of stages 2 and 3, halfway across the grid between the column
# buffer and the output region
set lane_channel 8.0
set lanes [lmap entry [unit_macros u_dchan fakeregfile_64x64] {lindex $entry 1}]
set lane_block [expr {[llength $lanes] * $rf_width + [llength $lanes] / 2 * $lane_channel}]
if {$plan eq "b"} {
  set lane_channel 7.0
  set lane_block [expr {[llength $lanes] * $rf_width + [llength $lanes] / 2 * $lane_channel}]
}
set lane_west [expr {($buffer_east + $entry_west) / 2 - $lane_block / 2}]
if {$lane_west < $buffer_east || $lane_west + $lane_block > $entry_west} {
  error [format "macros: delay channels of %.2f um do not fit between %.2f and %.2f um" $lane_block \
    $buffer_east $entry_west]
}
place_pairs $lanes $lane_west $lane_channel north
puts [format "macros: delay channels in x = %.1f to %.1f um" $lane_west [expr {$lane_west + $lane_block}]]

# Keep the rows along each pin edge for buffers
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set room [expr {round($pin_room * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set x_high [expr {[$box xMin] - $halo}]
    set x_low [expr {$x_high - $room}]
  } else {
    set x_low [expr {[$box xMax] + $halo}]
    set x_high [expr {$x_low + $room}]
  }
  set blockage [odb::dbBlockage_create $block $x_low [$box yMin] $x_high [$box yMax]]
  $blockage setSoft
}
