# Flow checks

# Read constraints and stop on any name that matches nothing
proc read_constraints {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  if {[regexp -line {^.*(not found|does nothing).*$} $messages line]} {
    error "constraints: $file names an object that does not exist: $line"
  }
}

# Stop on unconstrained endpoints, unclocked registers and loops. The
# timer also lists endpoints that only set_max_delay bounds, such as the
# reset synchronizers' inputs, so each listed endpoint is looked up again
# and counts only if no path reaches it.
proc check_constraints {} {
  with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops
  }
  set problems {}
  set listing ""
  foreach line [split $messages \n] {
    if {[regexp {^Warning: There are [0-9]+ (.*)\.$} $line -> listing]} {
      continue
    }
    set item [string trim $line]
    if {$item eq ""} {
      continue
    }
    if {[string match "unconstrained endpoints" $listing]} {
      with_output_to_variable paths {
        report_checks -to [get_pins $item] -format end
      }
      if {![string match "*No paths found*" $paths]} {
        continue
      }
    }
    lappend problems "$listing: $item"
  }
  foreach problem $problems {
    puts "constraints: $problem"
  }
  if {[llength $problems]} {
    error "constraints: [llength $problems] endpoints, registers or loops are not constrained"
  }
  puts "checks: every endpoint is constrained"
}

# Stop on a macro that is unplaced, turned, off the grid, outside the core
# or on top of another macro
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macros: $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macros: $name is turned to [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "macros: $name lies off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros: $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "checks: [llength $macros] macros fixed, unturned, on the grid and apart"
}

# Stop on a supply pin without its net, and on a grid that misses a pin
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        incr open
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "checks: every supply pin is on its net and both grids are whole"
}

# Stop on any wire, via or strap of the block inside an M7 band
proc check_bands {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  set found 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via_layers {}
          if {[$shape getBlockVia] ne "NULL"} {
            set via [$shape getBlockVia]
            lappend via_layers [$via getTopLayer] [$via getBottomLayer]
          } elseif {[$shape getTechVia] ne "NULL"} {
            set via [$shape getTechVia]
            lappend via_layers [$via getTopLayer] [$via getBottomLayer]
          }
          if {$layer ni $via_layers} {
            continue
          }
        } elseif {[$shape getTechLayer] ne $layer} {
          continue
        }
        foreach band $bands {
          lassign $band low high
          if {[$shape xMin] < $high && [$shape xMax] > $low} {
            incr found
          }
        }
      }
    }
  }
  if {$found} {
    error "bands: $found supply shapes reach into the M7 bands"
  }
  puts "checks: [llength $bands] M7 bands are free of supply shapes"
}
