# Mangaia-QEP block abstract

read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set abstract $::env(VIEWS_LEF)
set draft $abstract.draft

# Write the pins, and the block's own metal without growth for the check
write_abstract_lef -bloat_occupied_layers $draft
write_abstract_lef -bloat_factor 0 $::env(VIEWS_METAL_LEF)
puts "views: abstract drafted"

# Cover M1 to M8 over the whole die. Each signal pin keeps a notch around
# it, and the M7 bands of the floorplan stay open for the chip's buses.
# A router takes an obstruction as wide metal, so every opening is widened
# by the spacing to wide metal (72 nm on M4 to M7). A wire on a band's
# outer track then clears the obstruction, and the block's own M7 wires
# stay covered, since they keep that spacing from the band blockages.
proc wide_spacing {layer} {
  if {![$layer hasV55SpacingRules]} {
    return [$layer getSpacing]
  }
  $layer findV55Spacing [$::die dx] [$::die dy]
}

set covered {M1 M2 M3 M4 M5 M6 M7 M8}
foreach name $covered {
  set open($name) {}
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set gap [wide_spacing $layer]
      lappend open([$layer getName]) [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
        [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
    }
  }
}
set m7 [$tech findLayer M7]
set gap [wide_spacing $m7]
set bands 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend open(M7) [list [expr {[$box xMin] - $gap}] [$die yMin] [expr {[$box xMax] + $gap}] [$die yMax]]
    incr bands
  }
}
if {$bands == 0} {
  error "views: the database has no M7 bands"
}

# Obstructions layer by layer, in microns
proc microns {value} {
  string trimright [string trimright [format %.4f [expr {double($value) / $::dbu}]] 0] .
}

set obstructions "  OBS\n"
foreach name $covered {
  set cover [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  foreach hole $open($name) {
    set cover [odb::subtractSet $cover [odb::newSetFromRect {*}$hole]]
  }
  append obstructions "    LAYER $name ;\n"
  foreach rect [odb::getRectangles $cover] {
    append obstructions [format "      RECT %s %s %s %s ;\n" [microns [$rect xMin]] [microns [$rect yMin]] \
      [microns [$rect xMax]] [microns [$rect yMax]]]
  }
}
append obstructions "  END\n"

# Keep the header, size and pins of the draft. Supply pins keep their M9
# straps alone, since the slivers where rails and straps meet the die edge
# are no place for the chip to join the grid.
set file [open $draft]
set lines [split [read $file] \n]
close $file
set body {}
set supply ""
set layer ""
set obstruction_seen 0
foreach line $lines {
  if {[string match "# *" $line]} {
    continue
  }
  if {$line eq "  OBS"} {
    set obstruction_seen 1
    break
  }
  if {[regexp {^  PIN (VDD|VSS)$} $line -> supply]} {
    set layer ""
  } elseif {[regexp {^  END (VDD|VSS)$} $line]} {
    set supply ""
  } elseif {$supply ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    if {$layer ne "M9"} {
      continue
    }
  } elseif {$supply ne "" && $layer ne "" && $layer ne "M9" && [regexp {^\s+RECT } $line]} {
    continue
  }
  lappend body $line
}
if {!$obstruction_seen} {
  error "views: the draft abstract has no OBS section"
}

# Write the abstract, headed by the generator and the run
set file [open $abstract w]
puts $file "# Mangaia-QEP qep abstract, written by make views (flow/views.tcl)"
puts $file "# run $::env(VIEWS_RUN), from [file tail $::env(VIEWS_DATABASE)]"
puts -nonewline $file [join $body \n]
puts -nonewline $file \n$obstructions
puts $file "END [$block getName]"
puts $file "END LIBRARY"
close $file
file delete $draft
puts "views: abstract with $bands open M7 bands written to $abstract"
