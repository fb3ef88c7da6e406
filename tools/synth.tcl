# Mangaia-QEP synthesis

set out $::env(BUILD_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

# Read RVT first, since the first library sets the units and the flops
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2\[12\]*.lib*]]
}
puts "synthesis: reading [llength $libraries] cell libraries"
read_liberty {*}$libraries

# Read the macros' own views last
read_liberty $lib_dir/fakeram7_256x32.lib $lib_dir/fakeregfile_64x64.lib

# Keep to flops that have a scan twin of the same polarity, so that every
# flop can later be swapped for SDFH. DFFHQx4 has Q where SDFH has QN only.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Read the RTL in the order of the file list
read_rtl -top qep {*}$::env(RTL_FILES)

# Keep registers as written, so that the sign-off's register pairing holds
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep each unit as a module, for the cell count by unit
set units {qep_cbuf qep_grid qep_dchan qep_rcarry qep_ocbar qep_obuf qep_cfg qep_ring_node}
set_keep_hierarchy {*}$units

read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC_FUNC)

# Keep every instantiated clock gate, also one that is always enabled
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $clock_gates
puts "synthesis: keeping [llength $clock_gates] clock gates"

puts "synthesis: mapping"
synthesize -stages $out/1_synth_stages

write_netlist -flat -paths $out/1_synth.v
report_results > $out/1_synth_results.txt
report_cell_usage -flat > $out/1_synth_cells.txt
report_checks -path_count 10 > $out/1_synth_paths.txt

# Count logic cells by unit, leaving out buffers and ties
set unit_names {u_cbuf u_grid u_dchan u_rcarry u_ocbar u_obuf u_cfg u_ring_node}
set counts {}
set flavors {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_buffer] || [string match TIE* $master]} continue
  set unit top
  regexp {^(u_[a-z_]+)[./]} [get_full_name $cell] -> unit
  if {$unit ni $unit_names} {
    set unit top
  }
  dict incr counts $unit
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor]} {
    dict incr flavors $flavor
  }
}

# Write the counts, with the share of each threshold flavor
set total 0
set report [open $out/1_logic_cells.txt w]
foreach unit [concat $unit_names top] {
  set count 0
  if {[dict exists $counts $unit]} {
    set count [dict get $counts $unit]
  }
  puts $report [format "%-12s %8d" $unit $count]
  incr total $count
}
puts $report [format "%-12s %8d" logic_cells $total]
set standard 0
foreach count [dict values $flavors] {
  incr standard $count
}
foreach flavor {R L SL} {
  set count 0
  if {[dict exists $flavors $flavor]} {
    set count [dict get $flavors $flavor]
  }
  puts $report [format "%-12s %8d %6.1f%%" ${flavor}VT $count [expr {100.0 * $count / $standard}]]
}
close $report
puts "synthesis: logic_cells $total"
