# Mangaia-QEP timing ECO on the routed database

source flow/setup.tcl
source flow/checks.tcl

# One mode a session: func repairs the routed database, and shift then
# looks at the scan shift mode on the result. An ECO names its own
# databases and the list of its released cells.
set mode func
if {[info exists ::env(ECO_MODE)]} {
  set mode $::env(ECO_MODE)
}
set sdc [dict get [dict create func $::env(SDC_FUNC) shift constraints/shift.sdc] $mode]
set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
set input [expr {$mode eq "func" ? "$build/5_route.odb" : "$build/5_2_eco.odb"}]
set output $build/5_2_eco.odb
set stage $build/5_2_eco
if {[info exists ::env(ECO_INPUT)]} {
  set input $::env(ECO_INPUT)
  set output $::env(ECO_OUTPUT)
  set stage [file rootname $output]
  set suffix ""
}

read_db $input
set ::clock_tree_built 1
read_constraints $sdc
hold_margin_at_macros
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
puts "eco: $mode mode on $input"

# In an ECO every released cell keeps its master and place. Repair may
# still buffer their nets.
set setup_options {}
set locked {}
if {[info exists ::env(ECO_RELEASED)]} {
  lappend setup_options -skip_cell_moves
  set released_file [open $::env(ECO_RELEASED)]
  set kept 0
  foreach line [split [string trim [read $released_file]] \n] {
    set name [lindex $line 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: released cell $name is missing"
    }
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    incr kept
  }
  close $released_file
  puts "eco: $kept released cells kept as they are"
}

# Time the routed design on its extracted parasitics
proc time_extracted {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Worst slacks and limit violations at both corners. Hold must keep the
# margin that the routing stages aim for.
set hold_margin $routed_hold_margin

# A speed grade can ask for setup slack in hand as well, for the
# difference between this extraction and the sign-off's. The releases ask
# for none.
set setup_margin 0.0
if {[info exists ::env(QEP_ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(QEP_ECO_SETUP_MARGIN)
  lappend setup_options -setup_margin $setup_margin
}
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
    if {[dict get $counts $corner setup] < $::setup_margin || [dict get $counts $corner hold] < $::hold_margin} {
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

time_extracted ${stage}${suffix}_before.spef
set before [violations]
puts "eco: before, [describe $before]"
set cells_before [snapshot]

set report [open ${stage}${suffix}.rpt w]
puts $report "before: [describe $before]"

if {[missed $before]} {
  # Repair on the extracted parasitics, then route what changed
  global_route -start_incremental
  repair_design
  repair_timing -setup {*}$setup_options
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

  set drc_file ${stage}${suffix}_drc.rpt
  file delete -force $drc_file
  detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set markers 0
  if {[file exists $drc_file]} {
    set drc [open $drc_file]
    set markers [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
  }
  if {$markers} {
    error "eco: $markers routing violations left, listed in $drc_file"
  }
  puts "eco: [dict size $touched] nets routed again with no violations"
  puts $report "nets routed again: [dict size $touched]"
  time_extracted ${stage}${suffix}_after.spef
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

# A shift pass with nothing to repair leaves the database as it was
if {[info exists ::env(ECO_RELEASED)]} {
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
if {$output ne $input || [missed $before]} {
  write_db $output
}
puts "eco: done"
