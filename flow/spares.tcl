# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cells of a group, west to east in one row. A tie cell holds every input
# low, and every output is left open.
set spare_kinds {
  tie TIELOx1_ASAP7_75t_R
  inv INVx2_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  or2 OR2x2_ASAP7_75t_R
  ao21 AO21x1_ASAP7_75t_R
  oa21 OA21x2_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}
set group_width 0
foreach {kind master_name} $spare_kinds {
  incr group_width [[$db findMaster $master_name] getWidth]
}

# Aim at one spare gate or flop for every hundred logic cells
set logic_cells 0
set keepouts {}
set margin [expr {round(3.0 * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  } elseif {![string match TAPCELL* [$master getName]]} {
    incr logic_cells
  }
}
set target [expr {round($logic_cells / 100.0 / ([llength $spare_kinds] / 2 - 1))}]

# Check that a group at x, y stands clear of the macros and their halos
proc group_clear {x y} {
  global core keepouts group_width dbu
  set row_height [expr {round(0.27 * $dbu)}]
  if {$x < [$core xMin] || $x + $group_width > [$core xMax]} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x_low y_low x_high y_high
    if {$x < $x_high && $x + $group_width > $x_low && $y < $y_high && $y + $row_height > $y_low} {
      return 0
    }
  }
  return 1
}

# Slide a blocked group along its row, a site at a time west then east,
# to the nearest clear place within reach, so that narrow strips such as
# the input channel beside the column buffer get a group too (run b-3).
# A slid group keeps a whole pitch from every other group.
proc slide {x y reach others} {
  global dbu
  set site [expr {round(0.054 * $dbu)}]
  for {set shift $site} {$shift <= $reach} {incr shift $site} {
    foreach candidate [list [expr {$x - $shift}] [expr {$x + $shift}]] {
      if {![group_clear $candidate $y]} {
        continue
      }
      set apart 1
      foreach point $others {
        if {hypot($candidate - [lindex $point 0], $y - [lindex $point 1]) < 2 * $reach} {
          set apart 0
          break
        }
      }
      if {$apart} {
        return $candidate
      }
    }
  }
  return ""
}

# Grid points whose group stands clear of the macros, halos and pin room,
# with the blocked ones slid where they can be
proc spare_points {pitch} {
  global core keepouts group_width dbu
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  set columns [expr {max(1, round(double($width) / $dbu / $pitch))}]
  set rows [expr {max(1, round(double($height) / $dbu / $pitch))}]
  set row_height [expr {round(0.27 * $dbu)}]
  set nodes {}
  set fixed {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * $width / $columns) - $group_width / 2}]
      set y [expr {[$core yMin] + round(($row + 0.5) * $height / $rows)}]
      set y [expr {$y - $y % $row_height}]
      lappend nodes [list $x $y]
      if {[group_clear $x $y]} {
        lappend fixed [list $x $y]
      }
    }
  }
  set points {}
  set slid {}
  foreach node $nodes {
    lassign $node x y
    if {[group_clear $x $y]} {
      lappend points $node
      continue
    }
    set moved [slide $x $y [expr {round($pitch * $dbu / 2)}] [concat $fixed $slid]]
    if {$moved ne ""} {
      lappend points [list $moved $y]
      lappend slid [list $moved $y]
    }
  }
  return $points
}

# Shrink the pitch until the grid holds enough groups
set pitch 40.0
while {[llength [set points [spare_points $pitch]]] < $target} {
  set pitch [expr {$pitch - 0.25}]
}

# List the pitch ahead of the groups, for the spares check
set report [open $build/spares.txt w]
puts $report [format "pitch %.2f" $pitch]

# Place each group at its point, gates marked against repair. The flops
# stay unmarked, because a marked flop stops the tree builder, and take
# core_clk as any register does, so that the tree gives each a nearby leaf.
set clock_net [[$block findBTerm core_clk] getNet]
set spare_area 0.0
set group 0
foreach point $points {
  lassign $point x y
  set prefix [format "spare_%02d" $group]
  puts $report [format "group %s %.3f %.3f" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set low ""
  foreach {kind master_name} $spare_kinds {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $report "  ${prefix}_$kind $master_name"
    if {$kind eq "tie"} {
      set low [odb::dbNet_create $block ${prefix}_low]
      [$inst findITerm L] connect $low
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $low
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  incr group
}
close $report
global_connect
puts [format "spares: %d groups of %d cells on a %.2f um grid for %d logic cells, %.1f um2" $group \
  [expr {[llength $spare_kinds] / 2}] $pitch $logic_cells $spare_area]
