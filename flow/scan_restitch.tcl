# Scan chain order by clock leaf

# Each chain keeps its flops, ports and domain. Its flops are ordered again
# so that neighbours share a clock leaf net, and the leaves follow the U
# order of the first stitch by their centres. Only the hops between
# leaves then see skew, so far fewer shift paths need hold buffers.
set block [ord::get_db_block]

# Flops in the order that a chain reaches them from its scan input,
# through any buffer, or pair of inverters, that repair put on the way.
# Repair keeps each net's function, so a scan input is only ever reached
# through an even number of inverters.
proc chain_flops {net} {
  set flops {}
  set visited {}
  while {1} {
    set next ""
    set pending [list $net]
    while {[llength $pending] && $next eq ""} {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
          set next $inst
          break
        }
        if {([string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]])
            && $pin eq "A" && ![string match scan_out_buffer_* [$inst getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq "" || [dict exists $visited [$next getName]]} {
      return $flops
    }
    dict set visited [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# Take a pin off its net, and remove the buffers and inverters that then
# drive nothing
proc detach {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || !([string match BUF* [[$driver getMaster] getName]]
                                     || [string match INV* [[$driver getMaster] getName]])
        || [string match scan_out_buffer_* [$driver getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of one leaf, each next the nearest to the one before
proc nearest_order {flops x y} {
  set order {}
  set left {}
  foreach flop $flops {
    dict set left $flop [centre $flop]
  }
  while {[dict size $left]} {
    set best ""
    set best_distance 0
    dict for {flop point} $left {
      lassign $point fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    lappend order $best
    lassign [dict get $left $best] x y
    dict unset left $best
  }
  return $order
}

proc can_end {inst} {
  if {[regexp {(^|\.)first(\\?\[[0-9]+\\?\])?\$} [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  expr {$net eq "NULL" || ![llength [$net getBTerms]]}
}

# Setup repair at a short period can remove a chain's output buffer, and
# the chain's last flop then drives the port. Put a buffer back between the
# port and its net, beside the port, for the new order to end on.
proc restore_out_buffer {scan_out index} {
  set block [ord::get_db_block]
  set port_net [$scan_out getNet]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master scan_out_buffer_$index]
  set net [odb::dbNet_create $block scan_out_buffered_$index]
  $scan_out disconnect
  $scan_out connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $port_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin_box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan restitch: chain $index had lost its output buffer to repair, and has a new one"
  return $buffer
}

# Clock of each chain, from the list of the first stitch
set chain_clocks {}
set first_list [open $build/scan_chains.txt]
foreach line [split [read $first_list] \n] {
  if {[regexp {^chain ([0-9]+) (\S+) [0-9]+$} $line -> index clock]} {
    dict set chain_clocks $index $clock
  }
}
close $first_list

set chain_file [open $build/4_cts_scan_chains.txt w]
set hops_total 0
set leaves_total 0
for {set index 0} {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set flops [chain_flops [$scan_in getNet]]
  set out_buffer [$block findInst scan_out_buffer_$index]
  if {$out_buffer eq "NULL"} {
    set out_buffer [restore_out_buffer $scan_out $index]
  }
  if {![dict exists $chain_clocks $index]} {
    error "scan restitch: chain $index is not in $build/scan_chains.txt"
  }
  set clock [dict get $chain_clocks $index]

  # Group the flops by the clock net on their clock pin
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }

  # Order the leaves as a U from the south edge, by their centres: north
  # through the west half, south through the east half
  set xs {}
  set centres {}
  dict for {leaf members} $leaves {
    set x_sum 0
    set y_sum 0
    foreach flop $members {
      lassign [centre $flop] x y
      incr x_sum $x
      incr y_sum $y
    }
    set count [llength $members]
    dict set centres $leaf [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    lappend xs [expr {$x_sum / $count}]
  }
  set xs [lsort -integer $xs]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set keyed {}
  dict for {leaf point} $centres {
    lassign $point x y
    set east [expr {$x >= $middle}]
    lappend keyed [list $east [expr {$east ? -$y : $y}] $leaf]
  }
  set leaf_order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

  # Walk each leaf from the point where the one before ended
  lassign [centre $out_buffer] x y
  set order {}
  foreach leaf $leaf_order {
    set members [nearest_order [dict get $leaves $leaf] $x $y]
    lappend order {*}$members
    lassign [centre [lindex $members end]] x y
  }

  # The last flop must be able to end the chain
  set end [expr {[llength $order] - 1}]
  while {![can_end [lindex $order $end]]} {
    incr end -1
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
  if {[llength $order] != [llength $flops]} {
    error "scan restitch: chain $index lost flops"
  }

  # Connect the new order
  set net [$scan_in getNet]
  foreach flop $order {
    set si [$flop findITerm SI]
    detach $si
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set out_input [$out_buffer findITerm A]
  detach $out_input
  $out_input connect $net

  puts $chain_file "chain $index $clock [llength $order]"
  foreach flop $order {
    puts $chain_file "  [string map {\\ {}} [$flop getName]]"
  }
  set hops 0
  set previous ""
  foreach flop $order {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops
    }
    set previous $leaf
  }
  incr hops_total $hops
  incr leaves_total [dict size $leaves]
  puts "scan restitch: chain $index of [llength $order] flops on [dict size $leaves] leaves, $hops hops between leaves"
}
close $chain_file
puts "scan restitch: $index chains on $leaves_total leaves with $hops_total hops between leaves"
