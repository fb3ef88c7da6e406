# Mangaia-QEP ECO 2: wrap flags mapped onto spare cells

source flow/setup.tcl

set eco $::env(ECO_DIR)
read_db $build/6_final.odb
source $eco/7_0_nets.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# New logic: signal, spare kind, inputs by pin. Signals that the nets
# file names are released nets, the rest are new. A flop's signal is the
# net on its inverted output.
set logic {
  status_high          {nor2  {A address_7_4_zero_n B address_1}}
  status_low           {and2  {A address_3_2_zero B address_0_n}}
  status_select        {and2  {A status_high B status_low}}
  status_read_n        {nand2 {A status_select B read_strobe}}
  issued_hold_n        {oa21  {A1 issued_count_31_n A2 issued_count_31_next B issued_wrapped_n}}
  issued_wrapped_next  {nor2  {A counts_clear B issued_hold_n}}
  issued_wrapped_n     {flop  {D issued_wrapped_next}}
  issued_status        {nor2  {A status_read_n B issued_wrapped_n}}
  held_4_next          {or2   {A held_4_data B issued_status}}
  kept_hold_n          {oa21  {A1 kept_count_31_n A2 kept_count_31_next B kept_wrapped_n}}
  kept_wrapped_next    {nor2  {A counts_clear B kept_hold_n}}
  kept_wrapped_n       {flop  {D kept_wrapped_next}}
  kept_status          {nor2  {A status_read_n B kept_wrapped_n}}
  held_5_next          {or2   {A held_5_data B kept_status}}
}
set functions {
  status_high "address bits 7 to 4 and 1 at 0" status_low "address bits 3, 2 and 0 at 0"
  status_select "status word selected" status_read_n "status word read (low)"
  issued_hold_n "issued flag kept or wrapping (low)" issued_wrapped_next "issued flag next"
  issued_wrapped_n "issued wrap flag" issued_status "status bit 4 read"
  held_4_next "held response bit 4 with the flag"
  kept_hold_n "kept flag kept or wrapping (low)" kept_wrapped_next "kept flag next"
  kept_wrapped_n "kept wrap flag" kept_status "status bit 5 read"
  held_5_next "held response bit 5 with the flag"
}

# Registers of the patched RTL that the flops hold
set registers {issued_wrapped_n u_row_counts.issued_wrapped kept_wrapped_n u_row_counts.kept_wrapped}

# The new signals drive the held response flops in place of their data
set outputs {held_4_next {held_4_flop D} held_5_next {held_5_flop D}}

# Released nets by name
proc released_net {signal} {
  set name [dict get $::eco2_nets $signal]
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "flags map: net $name of $signal is not in the layout"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Pin of a released net nearest a point
proc nearest_pin {net point} {
  set best ""
  set best_distance inf
  foreach iterm [$net getITerms] {
    set here [iterm_center $iterm]
    if {[distance $here $point] < $best_distance} {
      set best_distance [distance $here $point]
      set best $here
    }
  }
  return $best
}

# Spare groups and their unused cells
set spare_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> group kind] && $kind ne "tie"} {
    dict lappend spare_cells $kind $inst
  }
}
puts "flags map: [llength [dict get $spare_cells flop]] spare groups"

# A flop takes a flag only on an ungated core_clk leaf: walk the tree
# from its clock pin up to the port through buffers and inverters alone
proc clock_path {inst} {
  set net [[$inst findITerm CLK] getNet]
  set path {}
  while {1} {
    if {$net eq "NULL"} {
      return ""
    }
    lappend path [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "core_clk"} {
        return $path
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return ""
    }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Places of the new cells: start at the mean of their released pins, then
# move each to the mean of its neighbours a few times
set place {}
dict for {signal spec} $logic {
  dict set place $signal {}
}
proc neighbours {signal} {
  set points {}
  set here [dict get $::place $signal]
  foreach {pin input} [lindex [dict get $::logic $signal] 1] {
    if {[dict exists $::logic $input]} {
      if {[dict get $::place $input] ne ""} {
        lappend points [dict get $::place $input]
      }
    } else {
      set net [released_net $input]
      lappend points [expr {$here eq "" ? [center [[lindex [$net getITerms] 0] getInst]] : [nearest_pin $net $here]}]
    }
  }
  dict for {other spec} $::logic {
    if {$signal in [lindex $spec 1] && [dict get $::place $other] ne ""} {
      lappend points [dict get $::place $other]
    }
  }
  if {[dict exists $::outputs $signal]} {
    lappend points [center [$::block findInst [dict get $::eco2_nets [lindex [dict get $::outputs $signal] 0]]]]
  }
  return $points
}
for {set round 0} {$round < 12} {incr round} {
  dict for {signal spec} $logic {
    set points [neighbours $signal]
    if {[llength $points]} {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
      dict set place $signal [list $x $y]
    }
  }
}

# Nearest unused spare of the kind, flops first
set used {}
set mapping {}
set leaves {}
foreach pass {flop gate} {
  dict for {signal spec} $logic {
    lassign $spec kind pins
    if {($kind eq "flop") != ($pass eq "flop")} {
      continue
    }
    set target [dict get $place $signal]
    set choices [lsort -integer -index 0 [lmap inst [dict get $spare_cells $kind] {
      list [distance [center $inst] $target] $inst
    }]]
    set chosen ""
    foreach choice $choices {
      set inst [lindex $choice 1]
      if {[dict exists $used [$inst getName]]} {
        continue
      }
      if {$kind eq "flop"} {
        set path [clock_path $inst]
        if {$path eq ""} {
          puts "flags map: [$inst getName] skipped, its clock is gated or not core_clk"
          continue
        }
        dict set leaves [$inst getName] $path
      }
      set chosen $inst
      break
    }
    if {$chosen eq ""} {
      error "flags map: no unused spare $kind for $signal"
    }
    dict set used [$chosen getName] $signal
    dict set mapping $signal $chosen
    dict set place $signal [center $chosen]
  }
}
# Swap gates between spares of their kind, unused ones included, where
# that shortens the wiring to their neighbours
proc wiring {signal point} {
  set saved [dict get $::place $signal]
  dict set ::place $signal $point
  set total 0
  foreach neighbour [neighbours $signal] {
    incr total [distance $point $neighbour]
  }
  dict set ::place $signal $saved
  return $total
}
for {set round 0} {$round < 4} {incr round} {
  set swaps 0
  dict for {signal inst} $mapping {
    set kind [lindex [dict get $logic $signal] 0]
    if {$kind eq "flop"} {
      continue
    }
    set best_gain 0
    set best ""
    foreach other [dict get $spare_cells $kind] {
      if {$other eq [dict get $mapping $signal]} {
        continue
      }
      set gain [expr {[wiring $signal [dict get $place $signal]] - [wiring $signal [center $other]]}]
      set holder [expr {[dict exists $used [$other getName]] ? [dict get $used [$other getName]] : ""}]
      if {$holder ne ""} {
        set gain [expr {$gain + [wiring $holder [dict get $place $holder]] - [wiring $holder [dict get $place $signal]]}]
      }
      if {$gain > $best_gain} {
        set best_gain $gain
        set best [list $other $holder]
      }
    }
    if {$best ne ""} {
      lassign $best other holder
      set mine [dict get $mapping $signal]
      dict unset used [$mine getName]
      if {$holder ne ""} {
        dict set mapping $holder $mine
        dict set used [$mine getName] $holder
        dict set place $holder [center $mine]
      }
      dict set mapping $signal $other
      dict set used [$other getName] $signal
      dict set place $signal [center $other]
      incr swaps
    }
  }
  if {!$swaps} {
    break
  }
}
dict for {signal inst} $mapping {
  puts [format "flags map: %-20s on %-15s at %.2f %.2f um" $signal [$inst getName] \
    {*}[lmap value [center $inst] {expr {$value / double($dbu)}}]]
}
dict for {name path} $leaves {
  puts "flags map: $name on [lindex $path 0], [expr {[llength $path] - 1}] buffers below core_clk, no clock gate"
}

# Route classes: new nets routed whole, released nets cut and routed
# again whole, and released nets that keep their wires and gain a branch
set route_new {}
set route_whole {}
set route_branch {}

# Only nets on M2 to M5 may be routed again whole
proc upper_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set names [list [[$shape getTechLayer] getName]]
    }
    foreach name $names {
      if {$name ni {M1 M2 M3 M4 M5}} {
        dict set layers $name 1
      }
    }
  }
  return [dict keys $layers]
}

proc route_whole {net why} {
  set upper [upper_layers $net]
  if {[llength $upper]} {
    error "flags map: [$net getName] ($why) must be routed again but has wires on $upper"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getName] ni $::route_whole} {
    lappend ::route_whole [$net getName]
  }
}

# Connect the new cells. A spare's input leaves its tie net, whose wires
# then touch a pin of another net, so the tie net is routed again whole.
# The flow marked the spare gates and ties against repair.
dict for {signal inst} $mapping {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
dict for {signal inst} $mapping {
  lassign [dict get $logic $signal] kind pins
  set output [expr {$kind eq "flop" ? "QN" : "Y"}]
  set net [$block findNet eco2_$signal]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco2_$signal]
  }
  [$inst findITerm $output] connect $net
  foreach {pin input} $pins {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    $iterm disconnect
    route_whole $tie "the tie net of [$inst getName]"
    if {[dict exists $logic $input]} {
      set input_net [$block findNet eco2_$input]
      if {$input_net eq "NULL"} {
        set input_net [odb::dbNet_create $block eco2_$input]
      }
      $iterm connect $input_net
    } else {
      $iterm connect [released_net $input]
      lappend route_branch [list [dict get $eco2_nets $input] [$inst getName] $pin]
    }
  }
}

# Cut the held response flops' data nets, which hold one driver and one
# load, and give the flops the new signals
dict for {signal target} $outputs {
  lassign $target flop_key pin
  set iterm [[$block findInst [dict get $eco2_nets $flop_key]] findITerm $pin]
  set old [$iterm getNet]
  if {[llength [$old getITerms]] != 3} {
    error "flags map: [$old getName] has [expr {[llength [$old getITerms]] - 1}] pins beside the new one, not 2"
  }
  $iterm disconnect
  $iterm connect [$block findNet eco2_$signal]
  route_whole $old "cut at [[$iterm getInst] getName]/$pin"
}

# Scan: each flag flop joins the core_clk chain link whose hold buffer
# and scan input lie nearest. The buffer's output net, which drives that
# scan input alone, is cut, and the flop's inverted output, which the
# flag logic reads, drives the scan input.
set chains {}
set chain_file [open $build/4_cts_scan_chains.txt]
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+) (\w+) (\d+)} $line -> index clock]} {
    set current $index
    dict set chains $current clock $clock
    dict set chains $current flops {}
  } elseif {[string trim $line] ne ""} {
    dict with chains $current {
      lappend flops [string trim $line]
    }
  }
}
close $chain_file

set stitched {}
foreach signal {issued_wrapped_n kept_wrapped_n} {
  set flop [dict get $mapping $signal]
  set here [center $flop]
  set best ""
  dict for {index chain} $chains {
    if {[dict get $chain clock] ne "core_clk"} {
      continue
    }
    set flops [dict get $chain flops]
    for {set position 1} {$position < [llength $flops]} {incr position} {
      set next [$block findInst [lindex $flops $position]]
      set link [[$next findITerm SI] getNet]
      if {[llength [$link getITerms]] != 2 || [dict exists $stitched [$link getName]]} {
        continue
      }
      set driver ""
      foreach iterm [$link getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        continue
      }
      set cost [expr {[distance [center $driver] $here] + [distance $here [center $next]] \
        - [distance [center $driver] [center $next]]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $position $next $link $driver]
      }
    }
  }
  if {$best eq ""} {
    error "flags map: no core_clk chain link with a buffer for $signal"
  }
  lassign $best cost index position next link driver
  if {[llength [upper_layers $link]]} {
    error "flags map: chain link [$link getName] has wires above M5"
  }
  dict set stitched [$link getName] 1

  # scan input from the cut link, scan enable from the next flop's net
  set scan_enable [[$next findITerm SE] getNet]
  foreach pin {SI SE} {
    set iterm [$flop findITerm $pin]
    set tie [$iterm getNet]
    $iterm disconnect
    route_whole $tie "the tie net of [$flop getName]"
  }
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $link
  [$flop findITerm SE] connect $scan_enable
  [$next findITerm SI] connect [$block findNet eco2_$signal]
  route_whole $link "chain $index cut before [$next getName]"
  lappend route_branch [list [$scan_enable getName] [$flop getName] SE]
  dict with chains $index {
    set flops [linsert $flops $position [$flop getName]]
  }
  puts [format "flags map: %s stitched into chain %d before %s, after %s, %.1f um longer" [$flop getName] $index \
    [$next getName] [$driver getName] [expr {$cost / double($dbu)}]]
}

# A net that is routed again whole needs no branch
set route_branch [lmap branch $route_branch {
  expr {[lindex $branch 0] in $route_whole ? [continue] : $branch}
}]

# New nets
foreach net [$block getNets] {
  if {[string match eco2_* [$net getName]]} {
    $net setSigType SIGNAL
    lappend route_new [$net getName]
  }
}

# Chain list after the ECO
set chain_file [open $eco/7_1_scan_chains.txt w]
dict for {index chain} $chains {
  puts $chain_file "chain $index [dict get $chain clock] [llength [dict get $chain flops]]"
  foreach name [dict get $chain flops] {
    puts $chain_file "  $name"
  }
}
close $chain_file

# Used spares with the signal that each carries
set table [open $eco/7_1_spares_used.tsv w]
puts $table [join {instance kind group signal function leaf} \t]
dict for {signal inst} $mapping {
  regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> group kind
  set leaf [expr {$kind eq "flop" ? [lindex [dict get $leaves [$inst getName]] 0] : "-"}]
  puts $table [join [list [$inst getName] $kind $group eco2_$signal [dict get $functions $signal] $leaf] \t]
}
close $table

# Spare flops and the RTL registers that they hold, for the equivalence
# check's copy of the netlist
set names [open $eco/7_1_registers.txt w]
dict for {signal register} $registers {
  puts $names "[[dict get $mapping $signal] getName] $register"
}
close $names

# Route plan for the next stage
set plan [open $eco/7_1_route.tcl w]
puts $plan "set route_new {$route_new}"
puts $plan "set route_whole {$route_whole}"
puts $plan "set route_branch {$route_branch}"
close $plan
puts "flags map: [llength $route_new] new nets, [llength $route_whole] nets routed again whole,\
  [llength $route_branch] branches onto released nets"

write_db $eco/7_1_map.odb
write_def $eco/7_1_map.def
set fillers {}
foreach flavor $flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
write_verilog -remove_cells $fillers $eco/7_1_map.v
puts "flags map: done"
