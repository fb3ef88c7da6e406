# Hand-off constraints check

set constraints $::env(VIEWS_CHECK_SDC)
set label "check sdc [file tail $constraints]:"
set platform $::env(PLATFORM_DIR)
set failures {}

# Scan the text for paths of this machine, sourced files and quiet lookups,
# which would hide an object that matches nothing
set file [open $constraints]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {(^|[\s\{\"\[=])(~?/[A-Za-z0-9_.+-]+){2,}} $line path]} {
    lappend failures "line $number names a path: [string trim $path]"
  }
  if {[regexp {^\s*source\s} $line]} {
    lappend failures "line $number sources a file"
  }
  if {[regexp {\s-quiet\y} $line]} {
    lappend failures "line $number looks up objects with -quiet"
  }
  if {[regexp {\$(::)?env\y} $line]} {
    lappend failures "line $number reads the environment"
  }
}
close $file
puts "$label $number lines scanned"

# Fresh timing session on the final netlist, with the slow libraries that
# the port drivers name
foreach flavor {R L SL} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_SS_nldm_2\[12\]*.lib*]] {
    read_liberty $library
  }
}
foreach master {fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design qep
puts "$label netlist [file tail $::env(VIEWS_NETLIST)] linked"

# Read the constraints. The reader says nothing about a file whose every
# object matches, so any message is a failure.
sta::redirect_string_begin
set stopped [catch {read_sdc $constraints} error]
set messages [sta::redirect_string_end]
foreach message [split [string trim $messages] \n] {
  if {$message ne ""} {
    lappend failures "reader: $message"
  }
}
if {$stopped} {
  lappend failures "the reader stopped: $error"
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {![llength $clocks]} {
  lappend failures "no clock is defined"
}
puts "$label read, clocks [join $clocks {, }]"

foreach failure $failures {
  puts "$label FAIL $failure"
}
if {[llength $failures]} {
  puts "$label [llength $failures] failures"
  exit 1
}
puts "$label passed"
exit 0
