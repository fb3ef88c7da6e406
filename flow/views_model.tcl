# Mangaia-QEP timing model of one corner

source flow/checks.tcl
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEWS_CORNER)
set_thread_count $::env(THREADS)

# Read this corner alone. With both corners loaded, the fast model takes
# the slow corner's clock-to-output.
foreach flavor {R L SL} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${corner}_nldm_2\[12\]*.lib*]] {
    read_liberty $file
  }
}

# The macros have typical views only, which every corner reads
foreach master {fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# Time the final database on its extracted parasitics. The constraints
# are the functional ones without port drivers, which the model would
# otherwise count into every arc from the clock port.
read_db $::env(VIEWS_DATABASE)
set ::clock_tree_built 1
read_constraints $::env(VIEWS_MODEL_SDC)
read_spef $::env(VIEWS_SPEF)
report_worst_slack -max
report_worst_slack -min

# Report the worst path through each stream and ring port, both ways
set stream_ring {in_t* out_t* ring_in_* ring_out_*}
set report [open $::env(VIEWS_PORT_REPORT) w]
puts $report "# port paths of qep at $corner, functional mode without port drivers"
set paths 0
foreach port [get_ports $stream_ring] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set through [list -from $port]
  } else {
    set through [list -to $port]
  }
  foreach check {setup hold} side {max min} {
    with_output_to_variable text {
      report_checks {*}$through -path_delay $side -format full_clock_expanded -digits 3
    }
    puts $report "port $name $check"
    puts $report $text
    incr paths
  }
}
close $report
puts "views: $paths port paths at $corner reported"

# Write the model, headed by the generator and the run
set model $::env(VIEWS_MODEL)
set draft $model.draft
write_timing_model -library_name qep_[string tolower $corner] -cell_name qep $draft
set file [open $draft]
set text [read $file]
close $file
if {![regsub {^/\*[^\n]*\*/\n} $text {} text]} {
  error "views: the model does not begin with the one-line comment it is expected to have"
}
set file [open $model w]
puts $file "/* Mangaia-QEP qep timing model, $corner corner, functional mode, written by make views"
puts $file "   (flow/views_model.tcl), run $::env(VIEWS_RUN), from [file tail $::env(VIEWS_DATABASE)] */"
puts -nonewline $file $text
close $file
file delete $draft
puts "views: $corner model written to $model"
