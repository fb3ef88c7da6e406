# Mangaia-QEP ECO 1: row counts, repair and route

source flow/setup.tcl
source flow/checks.tcl

set eco $::env(ECO_DIR)
read_db $eco/7_1_insert.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Every released cell, and every net that no new cell is on, stays as it
# is, so that repair works on the new logic and its nets alone. Global
# routes time the released nets worse than their wires do.
set released {}
set released_file [open $eco/7_1_insert_released.txt]
foreach line [split [string trim [read $released_file]] \n] {
  dict set released [lindex $line 0] 1
}
close $released_file
set before {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $released $name]} {
    $inst setDoNotTouch 1
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set kept_nets 0
foreach net [$block getNets] {
  set new 0
  foreach iterm [$net getITerms] {
    if {![dict exists $released [[$iterm getInst] getName]]} {
      set new 1
      break
    }
  }
  if {!$new} {
    $net setDoNotTouch 1
    incr kept_nets
  }
}
puts "eco route: [dict size $released] released cells and $kept_nets nets kept as they are"

# Route the new nets globally before they are timed
global_route -start_incremental
global_route -end_incremental

# Time the new nets on their global routes
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "eco route: before repair, %s corner: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay max -corner slow

# Repair slew, setup and hold, with the margins of the routing stages.
# Slew is repaired once more with scan_en free, because the timer checks
# no slew on a net that case analysis holds constant.
repair_design
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20 -skip_cell_moves
repair_hold 10

# Legalize the new cells alone
detailed_placement
check_placement -verbose

# Destroy the wires of every net on a cell that repair added or changed
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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
foreach corner {slow fast} {
  puts [format "eco route: after repair, %s corner: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# Route what has no wires, and stop on any violation
file delete -force $eco/7_2_route_drc.rpt
detailed_route -output_drc $eco/7_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set markers 0
if {[file exists $eco/7_2_route_drc.rpt]} {
  set drc [open $eco/7_2_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
if {$markers} {
  error "eco route: $markers routing violations left, listed in $eco/7_2_route_drc.rpt"
}

# Cells that repair added and resized
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master x y
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  } elseif {[list {*}[$inst getLocation]] ne [list $x $y]} {
    incr moved
  }
}
set report [open $eco/7_2_route.rpt w]
puts $report "repair: $added cells added, $resized new cells resized, $moved new cells moved; [dict size $touched] nets routed again"
close $report
puts "eco route: repair added $added cells, resized $resized, moved $moved"

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
write_db $eco/7_2_route.odb
puts "eco route: done"
