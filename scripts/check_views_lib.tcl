# Timing model read-back

set model $::env(VIEWS_CHECK_LIB)
set label "check model [file tail $model]:"

# Read the model alone, where the reader says nothing about a good file
sta::redirect_string_begin
set stopped [catch {read_liberty $model} error]
set messages [string trim [sta::redirect_string_end]]
set failures [lmap message [split $messages \n] {string cat "reader: " $message}]
if {$stopped} {
  lappend failures "the reader stopped: $error"
} else {
  set pins [get_lib_pins -quiet */qep/*]
  if {![llength $pins]} {
    lappend failures "the reader holds no cell qep"
  }
  puts "$label read by the timer, [llength $pins] pins and buses"
}

foreach failure $failures {
  puts "$label FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
exit 0
