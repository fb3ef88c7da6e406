# Active set clock skew

source flow/setup.tcl
source flow/checks.tcl

read_db $::env(SKEW_DATABASE)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Take the routed parasitics where given, else estimate from placement
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SKEW_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# Late clock arrival at the slow corner of each register the active set drives
set launch {}
set capture {}
set skews {}
set slacks {}
foreach path [find_timing_paths -from [get_cells {u_cfg.active_cfg*}] -corner slow -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]] -filter "direction == input && is_clock"]
  set end_cell [get_cells -of_objects [get_property $path endpoint]]
  set end [get_pins -of_objects $end_cell -filter "is_clock"]
  if {![llength $start] || ![llength $end]} {
    continue
  }
  set start_arrival [get_property [lindex $start 0] arrival_max_rise]
  set end_arrival [get_property [lindex $end 0] arrival_max_rise]
  dict set launch [get_full_name [lindex $start 0]] $start_arrival
  dict set capture [get_full_name [lindex $end 0]] $end_arrival
  lappend skews [expr {$start_arrival - $end_arrival}]
  lappend slacks [list [get_property $path slack] [expr {$start_arrival - $end_arrival}]]
}
puts [format "active set: %d registers launch at %.1f to %.1f ps, %d endpoints capture at %.1f to %.1f ps" \
  [dict size $launch] [tcl::mathfunc::min {*}[dict values $launch]] [tcl::mathfunc::max {*}[dict values $launch]] \
  [dict size $capture] [tcl::mathfunc::min {*}[dict values $capture]] [tcl::mathfunc::max {*}[dict values $capture]]]
puts [format "active set: skew on %d paths %.1f to %.1f ps, mean %.1f ps" [llength $skews] \
  [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]]

# Share of the paths within 10 ps, and the worst tenth
set sorted [lsort -real $skews]
set within [llength [lsearch -all -inline -not -regexp [lmap skew $sorted {expr {abs($skew) <= 10.0 ? "in" : "out"}}] out]]
puts [format "active set: %d of %d paths (%.1f%%) within 10 ps, 10th and 90th percentiles %.1f and %.1f ps" $within \
  [llength $sorted] [expr {100.0 * $within / [llength $sorted]}] [lindex $sorted [expr {[llength $sorted] / 10}]] \
  [lindex $sorted [expr {[llength $sorted] * 9 / 10}]]]

# Skew on the paths of least setup slack
set worst [lrange [lsort -real -index 0 $slacks] 0 19]
set worst_skews [lmap entry $worst {lindex $entry 1}]
puts [format "active set: the 20 paths of least setup slack (%.1f to %.1f ps) have skews of %.1f to %.1f ps" \
  [lindex $worst 0 0] [lindex $worst end 0] [tcl::mathfunc::min {*}$worst_skews] [tcl::mathfunc::max {*}$worst_skews]]
