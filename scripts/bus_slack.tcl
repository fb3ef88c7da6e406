# Worst slack and layers of the long buses

source flow/setup.tcl
source flow/checks.tcl
source scripts/check_database.tcl

set block [open_timed_database $::env(CHECK_DATABASE) {slow}]
set dbu [$block getDbUnitsPerMicron]

# Registers and macros by name
set instances {}
foreach cell [all_registers -cells] {
  dict set instances [get_full_name $cell] $cell
}

# Read the bus list
set hops {}
proc bus {name hop from to} {
  lappend ::hops [list $name $hop $from $to]
}
source $::env(BUS_LIST)
puts "bus slack: [llength $hops] hops from $::env(BUS_LIST)"

# Objects of one end of a hop, which must match something
proc end_objects {end} {
  lassign $end kind pattern
  if {$kind eq "ports"} {
    set found [get_ports -quiet $pattern]
  } elseif {$kind eq "cells"} {
    set found {}
    dict for {name cell} $::instances {
      if {[regexp $pattern $name]} {
        lappend found $cell
      }
    }
  } else {
    error "bus slack: an end is cells or ports, not $kind"
  }
  if {![llength $found]} {
    error "bus slack: $kind $pattern matches nothing"
  }
  return $found
}

# Centre of the instance or port that a pin belongs to, in um
proc pin_centre {pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  } else {
    set box [[$block findInst [string range $name 0 [expr {$slash - 1}]]] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# BUS_SPANS adds the y ranges and the longest span of each hop
set spans [expr {[info exists ::env(BUS_SPANS)] && $::env(BUS_SPANS) ni {"" 0}}]
if {$spans} {
  puts "bus slack: with the y ranges and the longest span of each hop"
}

# Routed length of a net on each layer, in database units
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc add_layer_lengths {net_name lengths_name} {
  upvar $lengths_name lengths
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return
  }
  $::shapes begin [$net getWire]
  while {[$::shapes next $::shape]} {
    if {![$::shape isVia]} {
      dict incr lengths [[$::shape getTechLayer] getName] \
        [expr {max([$::shape xMax] - [$::shape xMin], [$::shape yMax] - [$::shape yMin])}]
    }
  }
}

# Time every hop at the slow corner, one path to each endpoint. The scan
# links from one register to the next are left out.
set rows {}
set worst_paths {}
set longest_paths {}
foreach hop $hops {
  lassign $hop bus_name hop_name from to
  set start [clock milliseconds]
  set paths {}
  foreach path [find_timing_paths -from [end_objects $from] -to [end_objects $to] -path_delay max -scenes slow \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    if {![regexp {/(SI|SE)$} [get_full_name [get_property $path endpoint]]]} {
      lappend paths $path
    }
  }
  if {![llength $paths]} {
    error "bus slack: $bus_name, $hop_name has no timing path"
  }

  # Span of the ends and the nets between them
  set start_xs {}
  set end_xs {}
  set start_ys {}
  set end_ys {}
  set longest {-1 {} {}}
  set nets {}
  set endpoints {}
  foreach path $paths {
    lassign [pin_centre [get_property $path startpoint]] start_x start_y
    lassign [pin_centre [get_property $path endpoint]] end_x end_y
    lappend start_xs $start_x
    lappend end_xs $end_x
    lappend start_ys $start_y
    lappend end_ys $end_y
    set span [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    if {$span > [lindex $longest 0]} {
      set longest [list $span [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {[llength $net]} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  set lengths {}
  foreach net [dict keys $nets] {
    add_layer_lengths $net lengths
  }
  set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
  set layers {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    set share [expr {100.0 * [dict get $lengths $layer] / $total}]
    if {$share >= 1.0} {
      lappend layers [format "%s %.0f%%" $layer $share]
    }
  }
  if {![llength $layers]} {
    set layers [list "not routed"]
  }

  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  set start_span [format "%.0f-%.0f" [tcl::mathfunc::min {*}$start_xs] [tcl::mathfunc::max {*}$start_xs]]
  set end_span [format "%.0f-%.0f" [tcl::mathfunc::min {*}$end_xs] [tcl::mathfunc::max {*}$end_xs]]
  set row [list $bus_name $hop_name [dict size $endpoints] $slack $start_span $end_span]
  if {$spans} {
    lappend row [format "%.0f-%.0f" [tcl::mathfunc::min {*}$start_ys] [tcl::mathfunc::max {*}$start_ys]] \
      [format "%.0f-%.0f" [tcl::mathfunc::min {*}$end_ys] [tcl::mathfunc::max {*}$end_ys]] [lindex $longest 0]
    lappend longest_paths [list $bus_name $hop_name {*}[lrange $longest 1 2] [lindex $longest 0]]
  }
  lappend rows [list {*}$row [expr {$total / $dbu}] [join $layers {, }]]
  lappend worst_paths [list $bus_name $hop_name [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
  set summary [format "bus slack: %s, %s: %d endpoints, worst %+.1f ps, from x %s to x %s um" $bus_name \
    $hop_name [dict size $endpoints] $slack $start_span $end_span]
  if {$spans} {
    append summary [format ", y %s to %s um, longest span %.0f um" {*}[lrange $row 6 8]]
  }
  puts [format "%s, %s (%.1f s)" $summary [join $layers {, }] [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Write the report
set lines [list "Worst setup slack and layers of the long buses" "" \
  "Database $database_name, $parasitics_source, slow corner." \
  "Paths run from the first end of a hop to the second, the worst one to each endpoint. Slack is in ps."]
if {$spans} {
  lappend lines \
    "Start x and end x give the x range of the startpoints and endpoints, start y and end y their y range," \
    "span the longest Manhattan distance from the startpoint to the endpoint of a path, all in um, and the" \
    "layers the share of each in the routed length (um) of every net on those paths." ""
  lappend lines [format "%-16s %-42s %9s %8s %8s %8s %8s %8s %6s %7s  %s" Bus Hop Endpoints Slack "Start x" "End x" \
    "Start y" "End y" Span Length Layers]
  foreach row $rows {
    lappend lines [format "%-16s %-42s %9d %+8.1f %8s %8s %8s %8s %6.0f %7.0f  %s" {*}$row]
  }
} else {
  lappend lines \
    "Start and end give the x range of the startpoints and endpoints, in um, and the layers the share of" \
    "each in the routed length (um) of every net on those paths." ""
  lappend lines [format "%-16s %-42s %9s %8s %8s %8s %7s  %s" Bus Hop Endpoints Slack Start End Length Layers]
  foreach row $rows {
    lappend lines [format "%-16s %-42s %9d %+8.1f %8s %8s %7.0f  %s" {*}$row]
  }
}
lappend lines "" "Worst path of each hop"
foreach path $worst_paths {
  lappend lines [format "%-16s %-42s %s to %s" {*}$path]
}
if {$spans} {
  lappend lines "" "Longest span of each hop (um)"
  foreach path $longest_paths {
    lappend lines [format "%-16s %-42s %s to %s, %.0f" {*}$path]
  }
}
set out [open $::env(CHECK_REPORT) w]
puts $out [join $lines \n]
close $out
puts "bus slack: report written to $::env(CHECK_REPORT)"
