# Hand-off abstract read-back

read_lef $::env(VIEWS_TECH_LEF)
puts "readback: reading the abstract"
read_lef $::env(VIEWS_CHECK_LEF)

# List what the reader holds, in microns
set master [[ord::get_db] findMaster qep]
if {$master eq "NULL"} {
  puts "readback: no macro qep"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {box} {
  format "%.4f %.4f %.4f %.4f" [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
    [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]
}

puts [format "readback: macro qep class %s size %.4f %.4f" [$master getType] \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
foreach port [$master getMTerms] {
  foreach pin [$port getMPins] {
    foreach box [$pin getGeometry] {
      puts "readback: pin [$port getName] [$port getIoType] [$port getSigType] [[$box getTechLayer] getName] [microns $box]"
    }
  }
}
foreach box [$master getObstructions] {
  puts "readback: obs [[$box getTechLayer] getName] [microns $box]"
}
puts "readback: done"
