# Mangaia-QEP timing ECO on the routed database

source flow/setup.tcl
source flow/checks.tcl

read_db $build/5_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Time the routed design on its extracted parasitics
proc time_extracted {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Worst slacks and limit violations at both corners. Hold must keep the
# margin that the routing stages aim for, because hold inside the block
# times a few ps worse once the chip times it flat with its neighbours.
set hold_margin 10.0
proc violations {} {
  set counts {}
  foreach corner {slow fast} {
    dict set counts $corner setup [worst_slack -corner $corner -max]
    dict set counts $corner hold [worst_slack -corner $corner -min]
  }
  dict set counts slew [sta::max_slew_violation_count]
  dict set counts capacitance [sta::max_capacitance_violation_count]
  dict set counts fanout [sta::max_fanout_violation_count]
  return $counts
}

proc missed {counts} {
  foreach corner {slow fast} {
    if {[dict get $counts $corner setup] < 0.0 || [dict get $counts $corner hold] < $::hold_margin} {
      return 1
    }
  }
  expr {[dict get $counts slew] + [dict get $counts capacitance] + [dict get $counts fanout] > 0}
}

proc describe {counts} {
  format "setup %.1f/%.1f ps, hold %.1f/%.1f ps (slow/fast), %d slew, %d capacitance, %d fanout" \
    [dict get $counts slow setup] [dict get $counts fast setup] [dict get $counts slow hold] \
    [dict get $counts fast hold] [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]
}

# Cells, masters and places before the repair
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

time_extracted $build/5_2_eco_before.spef
set before [violations]
puts "eco: before, [describe $before]"
set cells_before [snapshot]

set report [open $build/5_2_eco.rpt w]
puts $report "before: [describe $before]"

if {[missed $before]} {
  # Repair on the extracted parasitics, then route what changed
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_hold $hold_margin
  detailed_placement
  check_placement -verbose

  # Destroy the wires of every net on a new, resized or moved cell, so that
  # the router lays them again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  global_connect

  file delete -force $build/5_2_eco_drc.rpt
  detailed_route -output_drc $build/5_2_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set markers 0
  if {[file exists $build/5_2_eco_drc.rpt]} {
    set drc [open $build/5_2_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
  }
  if {$markers} {
    error "eco: $markers routing violations left, listed in $build/5_2_eco_drc.rpt"
  }
  puts "eco: [dict size $touched] nets routed again with no violations"
  puts $report "nets routed again: [dict size $touched]"
  time_extracted $build/5_2_eco_after.spef
} else {
  puts "eco: nothing to repair"
  puts $report "nets routed again: 0"
}

# What the ECO changed, zero included
set added 0
set resized 0
set moved 0
set removed 0
set cells_after [snapshot]
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master x y
  if {[lindex $entry 0] ne $master} {
    incr resized
  } elseif {[lrange $entry 1 2] ne [list $x $y]} {
    incr moved
  }
}
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}
set after [violations]
set changes "$added cells added, $removed removed, $resized resized, $moved moved"
puts $report "changes: $changes"
puts $report "after: [describe $after]"
close $report
puts "eco: $changes"
puts "eco: after, [describe $after]"
if {[missed $after]} {
  puts "eco: violations remain for the sign-off to show"
}

write_db $build/5_2_eco.odb
puts "eco: done"
