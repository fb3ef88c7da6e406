# Mangaia-QEP ECO 2: final views and timing

source flow/setup.tcl
source flow/checks.tcl

set eco $::env(ECO_DIR)
set mode $::env(ECO2_MODE)
read_def $eco/7_3_splice.def
set block [ord::get_db_block]

# The shift mode's session only times the same layout
if {$mode eq "func"} {
  set fillers {}
  foreach flavor $flavors {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
  }
  write_db $eco/8_final.odb
  write_def $eco/8_final.def
  write_verilog -remove_cells $fillers $eco/8_final.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $eco/8_final.spef
  puts "flags finish: final database, DEF, netlist and parasitics written"
}

# Timing on the extracted wiring, one mode a session
set ::clock_tree_built 1
read_constraints [dict get [dict create func $::env(SDC_FUNC) shift constraints/shift.sdc] $mode]
foreach corner {slow fast} {
  read_spef -corner $corner $eco/8_final.spef
}

# The new cells' paths: every path through a used spare
set used_spares {}
set table [open $eco/7_1_spares_used.tsv]
gets $table
while {[gets $table line] >= 0} {
  lappend used_spares [lindex [split $line \t] 0]
}
close $table

set reports $eco/8_final_timing_$mode.rpt
report_worst_slack -max > $reports
report_worst_slack -min >> $reports
report_tns -max >> $reports
report_tns -min >> $reports
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack >> $reports
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack >> $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports

# Paths through a used gate pass its output; a used flop starts and ends
# paths of its own
proc spare_paths {spare delay corner} {
  if {[get_property [get_cells $spare] ref_name] eq "SDFHx1_ASAP7_75t_R"} {
    return [concat [find_timing_paths -from [get_cells $spare] -path_delay $delay -corner $corner] \
      [find_timing_paths -to [get_cells $spare] -path_delay $delay -corner $corner]]
  }
  return [find_timing_paths -through [get_pins $spare/Y] -path_delay $delay -corner $corner]
}
set new_paths [open $eco/8_final_new_paths_$mode.txt w]
puts $new_paths [format "%-16s %-10s %-10s %s" spare setup_ps hold_ps "worst setup path"]
set worst {max {} min {}}
foreach spare $used_spares {
  set slacks {}
  foreach {delay corner} {max slow min fast} {
    set paths [spare_paths $spare $delay $corner]
    set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    dict lappend worst $delay $slack
    lappend slacks $slack
    if {$delay eq "max"} {
      set path [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1]
      set through "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
  puts $new_paths [format "%-16s %-10.1f %-10.1f %s" $spare {*}$slacks $through]
}
close $new_paths

set summary [open $eco/8_final_timing_$mode.txt w]
foreach corner {slow fast} {
  set line [format "%s %s corner: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps, total %.1f ps" \
    $mode $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  puts $summary $line
  puts "flags finish: $line"
}
set line [format "%s paths through the used spares: worst setup slack %.1f ps, worst hold slack %.1f ps" $mode \
  [tcl::mathfunc::min {*}[dict get $worst max]] [tcl::mathfunc::min {*}[dict get $worst min]]]
puts $summary $line
puts "flags finish: $line"
close $summary
puts "flags finish: done"
