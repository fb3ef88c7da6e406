# Mangaia-QEP ECO 2: new wiring with every other net held

source flow/setup.tcl

# A scratch session from the mapped DEF. Its database is thrown away: the
# next stage splices the new wiring into the mapped DEF.
set eco $::env(ECO_DIR)
read_def $eco/7_1_map.def
source $eco/7_1_route.tcl
set block [ord::get_db_block]

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new pin on a released net becomes a net of its own with a pin on
# the nearest M2 to M5 segment of that net's wiring, so that only the
# branch is routed. The segment leaves the held wiring for this session.
set branches {}
set taken {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach branch $route_branch {
  lassign $branch net_name inst_name pin
  set net [$block findNet $net_name]
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [iterm_center $iterm] x y
  set nearest ""
  set nearest_distance inf
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    set box [$shape getBox]
    if {[$layer getName] ni {M2 M3 M4 M5} || max([$box dx], [$box dy]) < 4 * [$layer getWidth]} {
      continue
    }
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$dx + $dy < $nearest_distance} {
      set nearest_distance [expr {$dx + $dy}]
      set nearest [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$nearest eq ""} {
    error "flags route: $net_name has no segment on M2 to M5"
  }
  set key "$net_name $nearest"
  if {[dict exists $taken $key]} {
    set branch_net [dict get $taken $key]
  } else {
    set branch_net [odb::dbNet_create $block eco2_branch_[dict size $branches]]
    $branch_net setSigType SIGNAL
    set bterm [odb::dbBTerm_create $branch_net [$branch_net getName]]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer [lindex $nearest 0]] {*}[lrange $nearest 1 end]
    $bpin setPlacementStatus FIRM
    dict set branches [$branch_net getName] [list $net_name $nearest]
    dict set taken $key $branch_net
  }
  $iterm disconnect
  $iterm connect $branch_net
  puts [format "flags route: %s/%s joins %s on %s, %.2f um away" $inst_name $pin $net_name [lindex $nearest 0] \
    [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
}
set held_out {}
dict for {branch joined} $branches {
  lassign $joined net_name segment
  dict lappend held_out $net_name $segment
}

# Hold every other signal net: its wires and vias become special wires,
# which the routers leave alone and route around
set routed [concat $route_new $route_whole [dict keys $branches]]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $routed} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        set segment [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $held_out [$net getName]] && $segment in [dict get $held_out [$net getName]]} {
          continue
        }
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "flags route: $held nets held, [llength $routed] to route: [llength $route_new] new,\
  [llength $route_whole] routed again whole and [dict size $branches] branches"

# Route on M2 to M5 only
set_routing_layers -signal M2-M5
global_route -verbose
file delete -force $eco/7_2_route_drc.rpt
detailed_route -output_drc $eco/7_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1

# Markers where a branch meets the segment that it joins, or where the
# joined net's wiring ends at that segment, vanish once the splice puts
# the segment back and makes the branch part of its net. Any other
# marker stops the stage.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.1 * $dbu)}]
set joins 0
set unexpected 0
if {[file exists $eco/7_2_route_drc.rpt]} {
  set report [open $eco/7_2_route_drc.rpt]
  set text [read $report]
  close $report
  foreach {all type sources x1 y1 x2 y2 layer} [regexp -all -inline -line \
      {violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \( *([-\d.]+), *([-\d.]+)\) - \( *([-\d.]+), *([-\d.]+)\) on Layer (\S+)} $text] {
    set nets [lmap source $sources {expr {[string match net:* $source] ? [string range $source 4 end] : $source}}]
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    set joined 0
    dict for {branch segment_of} $branches {
      lassign $segment_of net_name segment
      lassign $segment segment_layer sx1 sy1 sx2 sy2
      if {$net_name ni $nets || $segment_layer ne $layer} {
        continue
      }
      if {[lindex $box 0] <= $sx2 + $reach && [lindex $box 2] >= $sx1 - $reach
          && [lindex $box 1] <= $sy2 + $reach && [lindex $box 3] >= $sy1 - $reach} {
        set joined 1
      }
    }
    if {$joined} {
      incr joins
    } else {
      incr unexpected
      puts "flags route: $type between $nets at ($x1 $y1) ($x2 $y2) on $layer"
    }
  }
}
if {$unexpected} {
  error "flags route: $unexpected routing markers other than branch joins, listed in $eco/7_2_route_drc.rpt"
}
puts "flags route: $joins markers, each where a branch joins its segment"

# Branches and the nets that they join, for the splice
set map [open $eco/7_2_branches.txt w]
dict for {branch joined} $branches {
  lassign $joined net_name segment
  puts $map "$branch $net_name $segment"
}
close $map
write_def $eco/7_2_scratch.def
puts "flags route: done"
