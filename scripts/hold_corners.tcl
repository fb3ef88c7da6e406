# Hold at the fast corner

# Check the settings and inputs
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set session $::env(HOLD_SESSION)
if {$session ni {both fast}} {
  error "hold corners: HOLD_SESSION is $session, not both or fast"
}
foreach name {CHECK_DATABASE HOLD_SPEF} {
  if {![file exists $::env($name)]} {
    error "hold corners: no file $::env($name) ($name)"
  }
}

# Read the kit's LEF
set flavors {R L SL}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_masters {fakeram7_256x32 fakeregfile_64x64}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# List a corner's Liberty files from the kit
proc kit_liberty {code} {
  set files {}
  foreach flavor $::flavors {
    lappend files {*}[lsort [glob $::platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${code}_nldm_2\[12\]*.lib*]]
  }
  foreach master $::macro_masters {
    lappend files $::platform/lib/NLDM/$master.lib
  }
  return $files
}

# Read the Liberty files of the session's corners
set fast_files [kit_liberty FF]
if {[info exists ::env(HOLD_LIBERTY)] && $::env(HOLD_LIBERTY) ne ""} {
  set fast_files [split [string trim [read [open $::env(HOLD_LIBERTY)]]] \n]
}
if {$session eq "both"} {
  define_corners slow fast
  foreach file [kit_liberty SS] { read_liberty -corner slow $file }
  foreach file $fast_files { read_liberty -corner fast $file }
} else {
  define_corners fast
  foreach file $fast_files { read_liberty -corner fast $file }
}

# Read the layout, constraints and parasitics
read_db $::env(CHECK_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(HOLD_SPEF)
}

# Write the worst hold and each listed endpoint
set report [open $::env(HOLD_REPORT) w]
puts $report "session $session, spef $::env(HOLD_SPEF), fast liberty [llength $fast_files] files"
puts $report [format "worst hold slack at fast %.2f ps" [expr {[worst_slack -corner fast -min]}]]
if {[info exists ::env(HOLD_ENDPOINTS)] && $::env(HOLD_ENDPOINTS) ne ""} {
  foreach pin [split [string trim [read [open $::env(HOLD_ENDPOINTS)]]] \n] {
    set found [get_pins -quiet $pin]
    if {![llength $found]} {
      error "hold corners: no pin $pin"
    }
    set path [lindex [find_timing_paths -path_delay min -corner fast -to $found] 0]
    if {$path eq ""} {
      error "hold corners: no hold path to $pin"
    }
    puts $report [format "endpoint %s slack %.2f arrival %.2f required %.2f" $pin \
      [expr {[$path slack] * 1e12}] [expr {[$path arrival] * 1e12}] [expr {[$path required] * 1e12}]]
  }
}
close $report

# Write the full paths beside the report
with_output_to_variable paths {
  report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap input_pins} -digits 4
  if {[info exists ::env(HOLD_ENDPOINTS)] && $::env(HOLD_ENDPOINTS) ne ""} {
    foreach pin [split [string trim [read [open $::env(HOLD_ENDPOINTS)]]] \n] {
      report_checks -path_delay min -corner fast -to [get_pins $pin] -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 4
    }
  }
}
set detail [open $::env(HOLD_REPORT).paths w]
puts $detail $paths
close $detail

# Print the session's worst hold
puts "hold corners: $session session, worst hold slack at fast [format %.2f [expr {[worst_slack -corner fast -min]}]] ps"
