# Mangaia-QEP functional clock periods, in ps
#
# Releases 1.0 and 1.1 run core_clk at 1000 ps and ring_clk at 4000 ps. A
# speed grade states its own periods in QEP_CORE_PERIOD_PS and
# QEP_RING_PERIOD_PS, which the flow and the sign-off's modes set for it.
# The crossing and reset bounds are one functional core_clk period in every
# mode, so they follow the grade's period.
set core_period 1000
set ring_period 4000
foreach {name variable} {QEP_CORE_PERIOD_PS core_period QEP_RING_PERIOD_PS ring_period} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  } elseif {[info exists ::$name]} {
    set $variable [set ::$name]
  }
}
