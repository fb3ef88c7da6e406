# Mangaia-QEP ECO 1: row counts, insertion

source flow/setup.tcl
source flow/checks.tcl

set eco $::env(ECO_DIR)
read_db $build/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Record the released fillers and take them out, so that the new cells
# find free sites. The last stage puts back those that no new cell covers.
set fillers {}
foreach flavor $flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set filler_file [open $eco/7_1_insert_fillers.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fillers} {
    puts $filler_file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
close $filler_file
remove_fillers

# Record every released cell with its master and place, for the later
# stages that keep them as they are
set released {}
set released_file [open $eco/7_1_insert_released.txt w]
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
  puts $released_file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $released_file
puts "eco insert: [dict size $released] cells in the released layout"

proc find_released {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco insert: no cell $inst_name in the released layout"
  }
  return $inst
}

# Net on a pin of a released cell, which must be connected
proc pin_net {inst_name pin} {
  set net [[[find_released $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco insert: $inst_name/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk up from a net through non-inverting buffers to the net that the
# first logic cell drives. An inverter on the way stops the ECO, because
# the polarity would no longer be the one of the RTL signal.
proc logic_net {net} {
  while {1} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return $net
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match INV* $master]} {
      error "eco insert: inverter [[$iterm getInst] getName] on the way up from [$net getName]"
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return $net
    }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
}

# Released signals that the new logic reads, found in the released
# netlist with their polarity, and the held response pins where the new
# stage cuts in
set eco_inputs {}
set eco_cuts {}
source $eco/7_0_nets.tcl
if {[dict size $eco_inputs] != 25 || [dict size $eco_cuts] != 16} {
  error "eco insert: $eco/7_0_nets.tcl names [dict size $eco_inputs] inputs and [dict size $eco_cuts] cuts"
}

# Core reset from its synchronizer, and the clear from the active set's
# clock gate, whose enable is the copy or a reset
set reset [logic_net [pin_net u_core_reset.u_reset_merge Y]]
set clear [logic_net [pin_net u_cfg.u_active_gate.u_icg ENA]]

# Read the new logic's netlist
set netlist [open $eco/7_0_logic.v]
set text [read $netlist]
close $netlist
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text
if {![regexp {module\s+(\w+)\s*\(([^)]*)\)\s*;(.*)endmodule} $text -> module_name port_list body]} {
  error "eco insert: $eco/7_0_logic.v holds no module"
}
set cells {}
set statements [split $body ";"]
foreach statement $statements {
  set statement [string trim $statement]
  if {$statement eq "" || [regexp {^(input|output|wire)\s} $statement]} {
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)$} $statement -> master name connections]} {
    error "eco insert: cannot read the statement '$statement'"
  }
  set pins {}
  foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)} $connections] {
    dict set pins $pin [string trimleft $net \\]
  }
  if {[dict size $pins] != [regexp -all {\.\w+\s*\(} $connections]} {
    error "eco insert: cannot read every pin of $name: '$connections'"
  }
  lappend cells [list $master [string trimleft $name \\] $pins]
}
puts "eco insert: $module_name has [llength $cells] cells"

# Create the new cells under the module's instance name. Flops become scan
# flops of the same size and flavor, as the released flow swaps them.
set prefix u_row_counts.
set port_nets [dict create reset $reset clear $clear]
set inverted_inputs [dict create \
  row_taken [pin_net "u_cbuf.issue_valid\$_SDFF_PP0_" QN] \
  row_written [pin_net "u_obuf.station_write\$_SDFF_PP0_" QN] \
  row_written_kept [pin_net "u_obuf.station_flags\[0\]\$_DFFE_PP_" QN]]
dict for {port entry} $eco_inputs {
  lassign $entry net_name inverted
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco insert: no net $net_name for $port"
  }
  if {$inverted} {
    dict set inverted_inputs $port $net
  } else {
    dict set port_nets $port $net
  }
}

# every input of the module must come from the released layout
foreach statement $statements {
  if {![regexp {^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$} $statement -> high low port]} {
    continue
  }
  set bits [list $port]
  if {$high ne ""} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend bits "$port\[$bit\]"
    }
  }
  foreach bit $bits {
    if {$bit ne "clk" && ![dict exists $port_nets $bit] && ![dict exists $inverted_inputs $bit]} {
      error "eco insert: the new logic's input $bit has no released net"
    }
  }
}

# The released names keep the escapes of their netlist before a bracket,
# and the timer and the parasitics need the new names written alike
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc new_net {name} {
  set block [ord::get_db_block]
  set name [escaped $name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set added {}
set flops {}
set joins {}
set glue 0

# invert each row strobe next to its flop
dict for {port net} $inverted_inputs {
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] [escaped ${prefix}${port}_inverter]]
  puts "eco insert: $port from [$net getName] through an inverter"
  [$inverter findITerm A] connect $net
  set out [new_net ${prefix}$port]
  [$inverter findITerm Y] connect $out
  dict set port_nets $port $out
  lappend added $inverter
  incr glue
}

foreach cell $cells {
  lassign $cell master_name name pins
  set scan 0
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> size flavor]} {
    set master_name SDFHx${size}_ASAP7_75t_$flavor
    set scan 1
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco insert: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [escaped $prefix$name]]
  lappend added $inst
  dict for {pin net_name} $pins {
    if {$pin eq "CLK" && $net_name eq "clk"} {
      continue
    }
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
    } elseif {[regexp {^response_data\[([0-9]+)\]$} $net_name -> bit]} {
      set net [new_net ${prefix}response_data\[$bit\]]
      dict set joins $bit $net
    } else {
      set net [new_net $prefix$net_name]
    }
    [$inst findITerm $pin] connect $net
  }
  if {$scan} {
    lappend flops $inst
  }
}
if {[dict size $joins] != 16} {
  error "eco insert: the new logic drives [dict size $joins] response bits"
}

# Cut each held bit's cone where the new stage joins it
dict for {bit cut} $eco_cuts {
  lassign $cut inst_name pin
  set iterm [[find_released $inst_name] findITerm $pin]
  set released_net [lindex [dict get $eco_inputs "released_data\[$bit\]"] 0]
  if {[[$iterm getNet] getName] ne $released_net} {
    error "eco insert: $inst_name/$pin is not on $released_net"
  }
  $iterm disconnect
  $iterm connect [dict get $joins $bit]
}
puts "eco insert: [llength $added] cells added, [llength $flops] of them flops, $glue inverters"

# Place each new cell at the mean of its neighbours: the driver of each
# net it reads and the loads of each net it drives. Released cells stay
# where they are, and new cells follow each other over a few rounds.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend found [$other getInst]
        }
      }
    } else {
      set source [driver $net]
      if {$source ne "NULL"} {
        lappend found [$source getInst]
      }
    }
  }
  return $found
}

set new_names {}
foreach inst $added {
  dict set new_names [$inst getName] 1
}

# start every new cell at the mean of its released neighbours, or of all
# anchored cells where it has none
set positions {}
set sum_x 0
set sum_y 0
set anchored 0
foreach inst $added {
  set points {}
  foreach other [neighbours $inst] {
    if {![dict exists $new_names [$other getName]]} {
      lappend points [centre $other]
    }
  }
  if {[llength $points]} {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    dict set positions [$inst getName] [list $x $y]
    incr sum_x $x
    incr sum_y $y
    incr anchored
  }
}
set middle [list [expr {$sum_x / $anchored}] [expr {$sum_y / $anchored}]]
foreach inst $added {
  if {![dict exists $positions [$inst getName]]} {
    dict set positions [$inst getName] $middle
  }
}

# The row strobes' inverters stay at their flops, and the keep strobe is
# registered at its source, beside the output buffer's station flops
set pinned {}
foreach inst $added {
  if {[string match *_inverter [$inst getName]]} {
    set source [driver [[$inst findITerm A] getNet]]
    dict set pinned [$inst getName] [centre [$source getInst]]
  }
}
set keep_flop [$block findInst "${prefix}row_kept\$_SDFF_PP0_"]
if {$keep_flop eq "NULL"} {
  error "eco insert: no keep strobe flop in the new logic"
}
set station [list [centre [find_released "u_obuf.station_write\$_SDFF_PP0_"]] \
  [centre [find_released "u_obuf.station_flags\[0\]\$_DFFE_PP_"]]]
set station_point [list [expr {([lindex $station 0 0] + [lindex $station 1 0]) / 2}] \
  [expr {([lindex $station 0 1] + [lindex $station 1 1]) / 2}]]
dict set pinned [$keep_flop getName] $station_point
dict set pinned [[[driver [[$keep_flop findITerm D] getNet]] getInst] getName] $station_point
dict for {name point} $pinned {
  dict set positions $name $point
}

for {set round 0} {$round < 30} {incr round} {
  set next {}
  foreach inst $added {
    if {[dict exists $pinned [$inst getName]]} {
      dict set next [$inst getName] [dict get $pinned [$inst getName]]
      continue
    }
    set points {}
    foreach other [neighbours $inst] {
      if {[dict exists $positions [$other getName]]} {
        lappend points [dict get $positions [$other getName]]
      } else {
        lappend points [centre $other]
      }
    }
    if {[llength $points]} {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
      dict set next [$inst getName] [list $x $y]
    } else {
      dict set next [$inst getName] [dict get $positions [$inst getName]]
    }
  }
  set positions $next
}

foreach inst $added {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Join each new flop to the nearest clock leaf of core_clk that no clock
# gate lies above. A gated leaf, such as the active set's, would clock it
# only at a copy or a reset.
proc ungated_core_leaf {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return 0
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 0
    }
    set net [[[$iterm getInst] findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  # a leaf drives register clock pins alone, no buffer and no clock gate
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [$iterm getInst]
    } elseif {![$master isBlock]} {
      set leaf 0
    }
  }
  if {!$leaf || ![llength $sinks] || ![ungated_core_leaf $net]} {
    continue
  }
  set iterm [driver $net]
  dict set leaves [$net getName] [list $net [centre [$iterm getInst]] [llength $sinks]]
}
puts "eco insert: [dict size $leaves] ungated core_clk leaves"

# at most a few new sinks on one leaf, so that its delay barely moves
set leaf_limit 8
set leaf_loads {}
foreach flop $flops {
  lassign [centre $flop] x y
  set best ""
  set best_distance 0
  dict for {name entry} $leaves {
    lassign $entry net point
    if {[dict exists $leaf_loads $name] && [dict get $leaf_loads $name] >= $leaf_limit} {
      continue
    }
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  [$flop findITerm CLK] connect [lindex [dict get $leaves $best] 0]
  dict incr leaf_loads $best
}
dict for {name count} $leaf_loads {
  puts "eco insert: $count new flops on $name"
}

# Scan: each new flop takes the scan enable of the nearest released flop,
# and the new flops join the core_clk chain whose link lies nearest, in
# one run ordered by distance. Chain count and ports stay as they are.
set chains {}
set chain_clocks {}
set chain_file [open $build/4_cts_scan_chains.txt]
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain ([0-9]+) (\S+) [0-9]+$} $line -> index clock]} {
    dict set chain_clocks $index $clock
    dict set chains $index {}
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    dict lappend chains $index $name
  }
}
close $chain_file

set scan_flops {}
dict for {index members} $chains {
  foreach name $members {
    dict set scan_flops $name $index
  }
}

proc find_flop {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco insert: chain flop $name is not in the layout"
  }
  return $inst
}

# places of the released core_clk scan flops
set core_flops {}
dict for {name index} $scan_flops {
  if {[dict get $chain_clocks $index] eq "core_clk"} {
    set other [find_flop $name]
    lappend core_flops [list {*}[centre $other] $other [[$other findITerm SE] getNet]]
  }
}

# Each new flop takes the scan enable net of the nearest released scan
# flop, with a few new loads on a net at most. The timer holds scan_en
# constant in both modes, so repair would not see a slow edge there.
set enable_limit 4
set enable_loads {}
foreach flop $flops {
  lassign [centre $flop] x y
  set best ""
  set best_distance 0
  foreach entry $core_flops {
    lassign $entry ox oy other enable
    if {[dict exists $enable_loads [$enable getName]] && [dict get $enable_loads [$enable getName]] >= $enable_limit} {
      continue
    }
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $enable
      set best_distance $distance
    }
  }
  [$flop findITerm SE] connect $best
  dict incr enable_loads [$best getName]
}
puts "eco insert: new flops on [dict size $enable_loads] scan enable nets"

# order the new flops from the one nearest the centre of the rest outward
set remaining $flops
set order {}
lassign $middle x y
while {[llength $remaining]} {
  set best_index 0
  set best_distance -1
  for {set i 0} {$i < [llength $remaining]} {incr i} {
    lassign [centre [lindex $remaining $i]] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_index $i
      set best_distance $distance
    }
  }
  set flop [lindex $remaining $best_index]
  set remaining [lreplace $remaining $best_index $best_index]
  lappend order $flop
  lassign [centre $flop] x y
}

# the link of a core_clk chain nearest the first new flop
lassign [centre [lindex $order 0]] x y
set best_chain ""
set best_position 0
set best_distance -1
dict for {index members} $chains {
  if {[dict get $chain_clocks $index] ne "core_clk"} {
    continue
  }
  for {set position 1} {$position < [llength $members]} {incr position} {
    lassign [centre [find_flop [lindex $members $position]]] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_chain $index
      set best_position $position
      set best_distance $distance
    }
  }
}

# The run takes the net on the next flop's SI, and that flop's SI then
# takes the last new flop's output
set members [dict get $chains $best_chain]
set next_flop [find_flop [lindex $members $best_position]]
set next_si [$next_flop findITerm SI]
set net [$next_si getNet]
$next_si disconnect
foreach flop $order {
  [$flop findITerm SI] connect $net
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [new_net [$flop getName]_scan]
    [$flop findITerm QN] connect $net
  }
}
$next_si connect $net
set new_names_in_order [lmap flop $order {string map {\\ {}} [$flop getName]}]
dict set chains $best_chain [linsert $members $best_position {*}$new_names_in_order]
puts "eco insert: [llength $order] new flops in chain $best_chain ahead of [lindex $members $best_position]"

set chain_file [open $eco/7_1_scan_chains.txt w]
dict for {index members} $chains {
  puts $chain_file "chain $index [dict get $chain_clocks $index] [llength $members]"
  foreach name $members {
    puts $chain_file "  $name"
  }
}
close $chain_file

# Legalize the new cells alone: every released cell is locked in place
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
check_placement -verbose

# Distance of each new cell from its first place
set moved_total 0
set moved_worst 0
foreach inst $added {
  lassign [dict get $positions [$inst getName]] x y
  set location [$inst getLocation]
  set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
  incr moved_total $distance
  if {$distance > $moved_worst} {
    set moved_worst $distance
  }
}
set units [$block getDbUnitsPerMicron]
puts [format "eco insert: legalized, mean shift %.2f um, largest %.2f um" \
  [expr {double($moved_total) / [llength $added] / $units}] [expr {double($moved_worst) / $units}]]

# Destroy the wires of every net on a new cell, so that the router lays
# them again
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set net_file [open $eco/7_1_insert_nets.txt w]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $net_file $name
}
close $net_file
puts "eco insert: [dict size $touched] nets to route"

global_connect
write_db $eco/7_1_insert.odb
puts "eco insert: done"
