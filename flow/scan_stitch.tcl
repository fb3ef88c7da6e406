# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Find the clock domain of every scan flop, through the clock gates
set domains {}
foreach clock {core_clk ring_clk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {CLK A}} {
        continue
      }
      if {[string match SDFH* $master]} {
        if {[dict exists $domains $inst]} {
          error "scan stitch: [$inst getName] is clocked by both clocks"
        }
        dict set domains $inst $clock
      } elseif {[string match ICG* $master] || [string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}

# Sort the flops of each clock, with their centres
set flops {core_clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {![dict exists $domains $inst]} {
    error "scan stitch: [$inst getName] is on neither clock"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend flops [dict get $domains $inst] [list $inst $x $y]
}

# Order a group of flops as a U that starts and ends at the south edge:
# north through the west half, south through the east half, in rows of
# two placement rows that alternate direction
proc u_order {group} {
  set row [expr {2 * 270}]
  set xs [lsort -integer [lmap flop $group {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set keyed {}
  foreach flop $group {
    lassign $flop inst x y
    set east [expr {$x >= $middle}]
    set band [expr {$y / $row}]
    if {$east} {
      set band [expr {-$band}]
    }
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $east $band $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $entry 3}
}

# Fifteen chains on core_clk from west to east in strips of equal count,
# and chain 15 on ring_clk
set core_flops [lsort -integer -index 1 [dict get $flops core_clk]]
set chain_count 15
set chains {}
set total [llength $core_flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  lappend chains [u_order [lrange $core_flops $first $last]]
}
lappend chains [u_order [dict get $flops ring_clk]]

# A chain must not end on a synchronizer's first stage, whose output
# would then reach a port, nor on a flop whose output net is a port.
proc can_end {inst} {
  if {[regexp {(^|\.)first(\\?\[[0-9]+\\?\])?\$} [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  expr {$net eq "NULL" || ![llength [$net getBTerms]]}
}
set chains [lmap chain $chains {
  set end [expr {[llength $chain] - 1}]
  while {![can_end [lindex $chain $end]]} {
    incr end -1
  }
  concat [lreplace $chain $end $end] [list [lindex $chain $end]]
}]

# Output net of a flop, made if nothing reads the flop
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  $iterm getNet
}

# Remove a tie or buffer that drives nothing, and then its own driver
proc remove_unread {inst} {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master] && ![string match BUF* $master]} {
    error "scan stitch: a scan output is driven by [$inst getName] ($master), not by a constant"
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      odb::dbNet_destroy [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unread [$iterm getInst]
      }
    }
  }
}

# Stitch each chain from its scan_in port to its scan_out port, which gets
# a buffer of its own in place of the constant that the RTL drives
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $build/scan_chains.txt w]
set index 0
foreach chain $chains {
  set clock [expr {$index < $chain_count ? "core_clk" : "ring_clk"}]
  puts $report "chain $index $clock [llength $chain]"

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    puts $report "  [string map {\\ {}} [$inst getName]]"
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unread $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr index
}
close $report
global_connect

set sizes [lmap chain $chains {llength $chain}]
puts "scan stitch: [llength $chains] chains of [join $sizes {, }] flops"
