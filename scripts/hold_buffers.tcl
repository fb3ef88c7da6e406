# Hold buffers by cause

source flow/setup.tcl
source flow/checks.tcl

set database $::env(CHECK_DATABASE)
if {![file exists $database]} {
  error "hold buffers: no database $database"
}
read_db $database
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]

# Registers of the ring clock, by name
set ring_registers {}
foreach cell [all_registers -clock [get_clocks ring_clk]] {
  dict set ring_registers [get_full_name $cell] 1
}
if {![dict size $ring_registers]} {
  error "hold buffers: no register on ring_clk"
}

# The repair names its hold buffers hold<N>
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set hold_buffers [$inst getName] $inst
  }
}
puts "hold buffers: [dict size $hold_buffers] in $database"

proc unit_of {name} {
  set unit [lindex [split $name .] 0]
  return [expr {[string match u_* $unit] ? $unit : "top"}]
}

# Class of one load pin of a hold buffer chain
proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set name [$inst getName]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return "macro inputs of [unit_of $name]"
  }
  if {[$master isSequential]} {
    # The timer's names carry no escapes
    if {[dict exists $::ring_registers [string map {\\ {}} $name]]} {
      return "ring_clk registers"
    }
    if {$pin eq "SI"} {
      return "scan inputs of core_clk flops"
    }
    return "functional inputs of [unit_of $name]"
  }
  return "logic in [unit_of $name]"
}

# Follow each buffer through the hold buffers after it to the pins it protects
proc loads_of {inst} {
  set loads {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      lappend loads [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $::hold_buffers [$load getName]]} {
        lappend loads {*}[loads_of $load]
      } else {
        lappend loads [list pin $iterm]
      }
    }
  }
  return $loads
}

set counts {}
set areas {}
set endpoints {}
set endpoint_buffers {}
set masters {}
set dbu [$block getDbUnitsPerMicron]
dict for {name inst} $hold_buffers {
  set loads [loads_of $inst]
  if {![llength $loads]} {
    error "hold buffers: $name drives nothing"
  }
  set classes {}
  set reached {}
  foreach load $loads {
    lassign $load kind object
    if {$kind eq "port"} {
      set class "output ports"
      set endpoint $object
    } else {
      set class [endpoint_class $object]
      set endpoint "[[$object getInst] getName]/[[$object getMTerm] getName]"
    }
    dict set classes $class 1
    lappend reached $endpoint
  }
  if {[dict size $classes] > 1} {
    set class "shared by several classes"
  } else {
    set class [lindex [dict keys $classes] 0]
  }
  foreach endpoint $reached {
    dict set endpoints $class $endpoint 1
    dict incr endpoint_buffers [list $class $endpoint]
  }
  set master [$inst getMaster]
  dict incr counts $class
  dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) \
    + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr masters [$master getName]
}

# Table by class, largest first
set report [open $::env(CHECK_REPORT) w]
set line [format "%-44s %8s %10s %10s" class buffers "area um2" endpoints]
puts $report $line
puts $line
set total 0
set total_area 0.0
foreach class [lsort -command {apply {{a b} {expr {[dict get $::counts $b] - [dict get $::counts $a]}}}} [dict keys $counts]] {
  set line [format "%-44s %8d %10.1f %10d" $class [dict get $counts $class] [dict get $areas $class] \
    [dict size [dict get $endpoints $class]]]
  puts $report $line
  puts $line
  incr total [dict get $counts $class]
  set total_area [expr {$total_area + [dict get $areas $class]}]
}
set line [format "%-44s %8d %10.1f" total $total $total_area]
puts $report $line
puts $line
puts $report ""
dict for {master count} $masters {
  puts $report [format "%-24s %8d" $master $count]
}
close $report

# Buffers at each endpoint, beside the table
set listing [open $::env(CHECK_REPORT).endpoints w]
dict for {key count} $endpoint_buffers {
  lassign $key class pin
  puts $listing [format "%-44s %-60s %4d" $class $pin $count]
}
close $listing
puts "hold buffers: table in $::env(CHECK_REPORT)"
