# Mangaia-QEP clock tree

source flow/setup.tcl
source flow/checks.tcl

read_db $build/3_place.odb
read_constraints $::env(SDC_FUNC)
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
set block [ord::get_db_block]

# Take the macro clock pins off the clock net. The tree is built for the
# registers and clock gates alone, and the macros get a tree of their own
# that clocks them ahead of the registers driving their inputs, for the
# macro input hold.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $macro_clock_pins] macro clock pins taken off the tree"

# Build a buffer tree on both clocks
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -no_inverters \
  -max_skew 40 -max_sink_slew 70
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "clock tree: built"

# Order the scan chains by clock leaf
source flow/scan_restitch.tcl
estimate_parasitics -placement

# Latency of every register clock pin of core_clk, late at the slow corner
proc register_latencies {} {
  set latencies {}
  foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters} {
      continue
    }
    dict set latencies [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $latencies
}
set latencies [register_latencies]
set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
puts [format "clock tree: registers of core_clk at %.0f to %.0f ps, mean %.0f ps, before the macros" \
  [tcl::mathfunc::min {*}[dict values $latencies]] [tcl::mathfunc::max {*}[dict values $latencies]] $mean]

# Clock the macros from a small tree of their own, which starts at the
# clock pin beside the register tree and loads none of its nets. A macro
# clock pin loads a net as much as fifty registers, so hanging the macros
# on the register tree moved whole branches of registers by up to 80 ps.
set dbu [$block getDbUnitsPerMicron]
set row [expr {round(0.27 * $dbu)}]
set root_net [[$block findBTerm core_clk] getNet]
set macro_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set group_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc add_clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x [expr {$y - $y % round(0.27 * [$block getDbUnitsPerMicron])}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $input
  return $buffer
}

# Give each macro a buffer beside its clock pins, and each group of macros
# (a unit's macros on one edge) a buffer at the group's centre. Each group
# buffer is driven by a trunk buffer of its own beside the clock pin.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set groups {}
set group_macros {}
set macro_buffers {}
foreach entry $macro_clock_pins {
  lassign $entry iterm
  set macro [$iterm getInst]
  set name [$macro getName]
  if {![dict exists $macro_buffers $name]} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {[$box xMin] - 3 * $dbu}]
    } else {
      set x [expr {[$box xMax] + 2 * $dbu}]
    }
    set edge [expr {[$box yMin] == 0 ? "south" : "north"}]
    set group "[lindex [split $name .] 0]_$edge"
    set buffer [add_clock_buffer $macro_buffer clkbuf_macro_[dict size $macro_buffers] $x $pin_y $root_net]
    dict set macro_buffers $name $buffer
    dict lappend groups $group $buffer
    dict lappend group_macros $group $name
  }
  $iterm connect [[[dict get $macro_buffers $name] findITerm Y] getNet]
}
set trunks {}
set offset 1
dict for {group buffers} $groups {
  set x_sum 0
  set y_sum 0
  foreach buffer $buffers {
    lassign [$buffer getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set count [llength $buffers]
  set trunk [add_clock_buffer $group_buffer clkbuf_macro_trunk_$group [expr {$port_x + $offset * $dbu}] \
    [expr {2 * $row}] $root_net]
  incr offset 2
  set driver [add_clock_buffer $group_buffer clkbuf_macro_$group [expr {$x_sum / $count}] [expr {$y_sum / $count}] \
    [[$trunk findITerm Y] getNet]]
  foreach buffer $buffers {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[$driver findITerm Y] getNet]
  }
  dict set trunks $group $trunk
}
puts "clock tree: [dict size $macro_buffers] macros in [dict size $groups] groups on a tree of their own"

# Lead of each macro clock pin over the register mean, late at the slow corner
proc macro_leads {pins} {
  set latencies [register_latencies]
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set leads {}
  foreach entry $pins {
    lassign $entry iterm
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    dict set leads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
      [expr {$mean - [get_property $pin arrival_max_rise]}]
  }
  return $leads
}

# Delay each group's trunk a buffer at a time while all its macros stay at
# least macro_lead ahead of the registers. The macros then lead by 40 to
# about 60 ps, enough for their 50 ps input hold and no more, because paths
# into the macros lose what the lead gains.
set macro_lead 40.0
set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
estimate_parasitics -placement
dict for {group trunk} $trunks {
  set macro_names [dict get $group_macros $group]
  set delays 0
  while {1} {
    set group_leads {}
    dict for {pin lead} [macro_leads $macro_clock_pins] {
      if {[lindex [split $pin /] 0] in $macro_names} {
        lappend group_leads $lead
      }
    }
    if {$delays > 0 && [tcl::mathfunc::min {*}$group_leads] < $macro_lead} {
      set input [$trunk findITerm A]
      set delay [[$input getNet] getFirstOutput]
      set delay_input [[[$delay getInst] findITerm A] getNet]
      set net [$input getNet]
      $input disconnect
      $input connect $delay_input
      odb::dbInst_destroy [$delay getInst]
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      incr delays -1
      break
    }
    if {$delays == 6} {
      break
    }
    set input [$trunk findITerm A]
    lassign [$trunk getLocation] x y
    set delay [add_clock_buffer $delay_buffer clkbuf_macro_delay_${group}_$delays $x \
      [expr {$y + ($delays + 1) * $row}] [$input getNet]]
    $input disconnect
    $input connect [[$delay findITerm Y] getNet]
    estimate_parasitics -placement
    incr delays
  }
  puts "clock tree: macro group $group behind $delays delay buffers"
}
set leads [dict values [macro_leads $macro_clock_pins]]
dict for {pin lead} [macro_leads $macro_clock_pins] {
  puts [format "%s %.0f ps ahead" $pin $lead]
}
puts [format "clock tree: macros %.0f to %.0f ps ahead of the register mean" \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]

set latencies [register_latencies]
puts [format "clock tree: registers of core_clk at %.0f to %.0f ps with the macros hung" \
  [tcl::mathfunc::min {*}[dict values $latencies]] [tcl::mathfunc::max {*}[dict values $latencies]]]

# Buffer the reset pins. Their first loads are the reset bypass cells,
# which are kept as written, so the port buffering of placement passed
# them by.
foreach port {core_rst_n ring_rst_n} {
  insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
hold_margin_at_macros
estimate_parasitics -placement

# Repair setup and hold at both corners, with margin for routing
repair_design
repair_timing -setup -setup_margin 20 -skip_last_gasp
repair_hold 5
puts "clock tree: setup and hold repaired"

detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints

# Report the tree and the timing at both corners
estimate_parasitics -placement
set reports $build/4_cts_timing.rpt
report_clock_skew > $reports
report_clock_skew -hold >> $reports
report_worst_slack -max >> $reports
report_worst_slack -min >> $reports
report_tns -max >> $reports
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack >> $reports
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports
report_design_area >> $reports

# Insertion delay and the spread of the registers at each corner, and
# the same at the registers on port paths
set port_registers {}
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_name $port}] {^(core_clk|ring_clk|scan_en|scan_mode)$}]
foreach path [find_timing_paths -from [get_ports $inputs] -group_path_count 5000 -endpoint_path_count 1] {
  if {![catch {get_cells -of_objects [get_property $path endpoint]} cell]} {
    dict set port_registers [get_name $cell] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 5000 -endpoint_path_count 1] {
  if {![catch {get_cells -of_objects [get_property $path startpoint]} cell]} {
    dict set port_registers [get_name $cell] 1
  }
}
set summary [open $build/4_cts_clock.txt w]
dict for {corner pins} [::clock_arrival::sinks core_clk] {
  set macro_latencies {}
  dict for {pin latency} $pins {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      lappend macro_latencies $latency
      dict unset pins $pin
    }
  }
  set values [dict values $pins]
  set mean [::clock_arrival::mean $pins]
  set worst 0.0
  set counted 0
  dict for {pin latency} $pins {
    if {[dict exists $port_registers [get_name [get_cells -of_objects $pin]]]} {
      set worst [expr {max($worst, abs($latency - $mean))}]
      incr counted
    }
  }
  set line [format "core_clk %s: insertion %.0f to %.0f ps, mean %.0f ps, %d port registers within %.0f ps of the mean" \
    $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $counted $worst]
  puts $summary $line
  puts "clock tree: $line"
  if {[llength $macro_latencies]} {
    set line [format "core_clk %s: macro clock pins %.0f to %.0f ps ahead of the mean" $corner \
      [expr {$mean - [tcl::mathfunc::max {*}$macro_latencies]}] [expr {$mean - [tcl::mathfunc::min {*}$macro_latencies]}]]
    puts $summary $line
    puts "clock tree: $line"
  }
}
close $summary

puts [format "clock tree: worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]
write_db $build/4_cts.odb
write_def $build/4_cts.def
puts "clock tree: done"
