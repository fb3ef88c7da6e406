# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every flop by the scan flop of the same size and flavor, under
# the same name, and hold its SE pin on scan_en. SI stays open until the
# chains are stitched. swapMaster refuses masters with more pins.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> size flavor]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for [$inst getName] ($master_name)"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Stop on any flop that has no scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "scan swap: [$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "scan swap: $swapped flops now scan flops"
