# Hold cells in a port's cone

# Load the flow's setup
source flow/setup.tcl

# Check the inputs
foreach name {CHECK_DATABASE CHECK_SPEF} {
  if {![file exists $::env($name)]} {
    error "port cone: no file $::env($name) ($name)"
  }
}

# Read the layout, constraints and parasitics
read_db $::env(CHECK_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CHECK_SPEF)
}

# Find the port's net
set block [ord::get_db_block]
set port $::env(CONE_PORT)
set start [$block findNet $port]
if {$start eq "NULL"} {
  error "port cone: no net $port"
}

# Stop the cone at a register or macro, any master with a clock pin
proc ends_cone {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [string match -nocase *clk* [$mterm getName]]} {
      return 1
    }
  }
  return 0
}

# Walk the cone through logic, breadth first
set queue [list $start]
set seen {}
set holds {}
set ends {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[ends_cone $inst]} {
      dict set ends [$inst getName]/[[$iterm getMTerm] getName] 1
      continue
    }
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend holds $inst
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}
if {![dict size $ends]} {
  error "port cone: $port reaches no register"
}

# Report the cone, its worst paths and each hold cell
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
puts "port cone: $port reaches [dict size $ends] register pins through [dict size $seen] cells, [llength $holds] of them hold cells"
set worst [lindex [find_timing_paths -path_delay max -corner slow -from [get_ports $port]] 0]
puts "port cone: worst setup from $port at slow [ps [$worst slack]] ps to [get_full_name [$worst pin]]"
set worst [lindex [find_timing_paths -path_delay min -corner fast -from [get_ports $port]] 0]
puts "port cone: worst hold from $port at fast [ps [$worst slack]] ps to [get_full_name [$worst pin]]"
foreach inst $holds {
  set name [$inst getName]
  set out [get_pins $name/Y]
  set hold [lindex [find_timing_paths -path_delay min -corner fast -through $out] 0]
  set setup [lindex [find_timing_paths -path_delay max -corner slow -through $out] 0]
  set loads [expr {[llength [[[$inst findITerm Y] getNet] getITerms]] - 1}]
  puts "port cone: hold cell $name [[$inst getMaster] getName], $loads loads, worst hold through it at fast\
    [ps [$hold slack]] ps to [get_full_name [$hold pin]], worst setup through it at slow [ps [$setup slack]] ps\
    to [get_full_name [$setup pin]]"
}
