# Mangaia-QEP constraints of one mode

source flow/setup.tcl
source flow/checks.tcl

# Time the final database as the finish stage does
read_db $::env(VIEWS_DATABASE)
set ::clock_tree_built 1
read_constraints $::env(VIEWS_MODE_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEWS_SPEF)
}
report_worst_slack -max
report_worst_slack -min

# Write the constraints as the timer holds them, with the port budgets
# resolved against this layout's clock tree, headed by the generator and
# the run
set constraints $::env(VIEWS_SDC)
set draft $constraints.draft
write_sdc $draft
set file [open $draft]
set text [read $file]
close $file
if {![regsub {^# generated-by:[^\n]*\n} $text {} text]} {
  error "views: the constraints do not begin with the line they are expected to have"
}
set mode [file rootname [file tail $::env(VIEWS_MODE_SDC)]]
set file [open $constraints w]
puts $file "# Mangaia-QEP qep constraints, $mode mode, written by make views (flow/views_sdc.tcl)"
puts $file "# run $::env(VIEWS_RUN), from [file tail $::env(VIEWS_DATABASE)]"
puts -nonewline $file $text
close $file
file delete $draft
puts "views: $mode constraints written to $constraints"
