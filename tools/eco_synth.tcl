# Mangaia-QEP synthesis of the row-count ECO logic alone

set out $::env(BUILD_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

# Read the same libraries, in the same order, as the block's synthesis
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2\[12\]*.lib*]]
}
read_liberty {*}$libraries

set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# The new module, with the package it imports
read_rtl -top $::env(ECO_MODULE) {*}$::env(ECO_RTL_FILES)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The module's clock is core_clk at the block's period
create_clock -name core_clk -period 1000 [get_ports clk]

puts "eco synthesis: mapping $::env(ECO_MODULE)"
synthesize -goal speed
write_netlist $out/7_0_logic.v
report_cell_usage > $out/7_0_logic_cells.txt
report_checks -path_count 3 > $out/7_0_logic_paths.txt
puts "eco synthesis: [llength [get_cells *]] cells"
