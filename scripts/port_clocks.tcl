# Clock latency at port registers

source flow/setup.tcl
source flow/checks.tcl
source scripts/check_database.tcl

open_timed_database $::env(CHECK_DATABASE) {slow fast}

# Stop on a database without a clock tree, where every latency would be
# that of one wire
if {!$has_clock_tree} {
  error "port clocks: $database_name has no clock tree"
}

# Latency of every register clock pin, at each corner, as the mean of the
# early and late arrival of the rising edge
set latency {}
set register_clock {}
foreach clock {core_clk ring_clk} {
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macro_masters} {
      continue
    }
    set name [get_full_name $cell]
    foreach corner {slow fast} {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "port clocks: no rising $clock arrival at [get_full_name $pin] at the $corner corner"
      }
      dict set latency $name $corner [expr {($early + $late) / 2.0}]
    }
    dict set register_clock $name $clock
  }
}
puts "port clocks: latency of [dict size $latency] registers at both corners"

# Mean and spread of every clock at each corner
set clock_table {}
foreach clock {core_clk ring_clk} {
  foreach corner {slow fast} {
    set values {}
    dict for {name clock_name} $register_clock {
      if {$clock_name eq $clock} {
        lappend values [dict get $latency $name $corner]
      }
    }
    if {![llength $values]} {
      error "port clocks: no register on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $clock $corner $mean
    lappend clock_table [list $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] $mean \
      [tcl::mathfunc::max {*}$values]]
  }
}

# Registers on the paths of each port group
set port_groups {
  {input stream} {{fanout {in_tdata* in_tvalid in_tlast}} {fanin in_tready}}
  {output stream} {{fanin {out_tdata* out_tvalid out_tlast out_tuser*}} {fanout out_tready}}
  {ring input} {{fanout {ring_in_valid ring_in_data*}}}
  {ring output} {{fanin {ring_out_valid ring_out_data*}}}
}
set group_of {}
foreach group [dict keys $port_groups] {
  foreach walk [dict get $port_groups $group] {
    lassign $walk direction ports
    if {$direction eq "fanout"} {
      set cells [get_fanout -from [get_ports $ports] -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to [get_ports $ports] -startpoints_only -only_cells]
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[dict exists $latency $name] && ![dict exists $group_of $name]} {
        dict set group_of $name $group
      }
    }
  }
}

# Summarize each group at each corner
set group_table {}
foreach group [dict keys $port_groups] {
  foreach clock {core_clk ring_clk} {
    foreach corner {slow fast} {
      set values {}
      dict for {name group_name} $group_of {
        if {$group_name eq $group && [dict get $register_clock $name] eq $clock} {
          lappend values [dict get $latency $name $corner]
        }
      }
      if {![llength $values]} {
        continue
      }
      set mean [dict get $means $clock $corner]
      lappend group_table [list $group $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
    }
  }
}
if {![llength $group_table]} {
  error "port clocks: no register found on a port path"
}

# Print the tables and write them with every register to the report
set clock_header [format "%-9s %-6s %9s %8s %8s %8s" Clock Corner Registers Min Mean Max]
set group_header [format "%-14s %-9s %-6s %9s %8s %8s %8s %9s %9s" Ports Clock Corner Registers Min Mean Max \
  "Skew min" "Skew max"]
set lines [list "Clock latency at port registers" "" "Database $database_name, $parasitics_source." \
  "Latency is the mean of the early and late arrival of the rising clock edge at a register's clock pin," \
  "in ps. Skew is a register's latency less the mean over every register of its clock at that corner." \
  "" $clock_header]
foreach row $clock_table {
  lappend lines [format "%-9s %-6s %9d %8.1f %8.1f %8.1f" {*}$row]
}
lappend lines "" $group_header
foreach row $group_table {
  lappend lines [format "%-14s %-9s %-6s %9d %8.1f %8.1f %8.1f %+9.1f %+9.1f" {*}$row]
}
foreach line $lines {
  puts "port clocks: $line"
}

lappend lines "" [format "%-60s %-14s %-9s %8s %7s %8s %7s" Register Ports Clock Slow Skew Fast Skew]
foreach name [lsort [dict keys $group_of]] {
  set clock [dict get $register_clock $name]
  set row [list $name [dict get $group_of $name] $clock]
  foreach corner {slow fast} {
    set value [dict get $latency $name $corner]
    lappend row $value [expr {$value - [dict get $means $clock $corner]}]
  }
  lappend lines [format "%-60s %-14s %-9s %8.1f %+7.1f %8.1f %+7.1f" {*}$row]
}
set report_file $::env(CHECK_REPORT)
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts "port clocks: [dict size $group_of] port registers written to $report_file"
