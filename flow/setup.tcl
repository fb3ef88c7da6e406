# Mangaia-QEP layout setup

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Technology, cells and macros
set flavors {R L SL}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_masters {fakeram7_256x32 fakeregfile_64x64}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# Slow and fast corners
define_corners slow fast
foreach corner {slow fast} code {SS FF} {
  foreach flavor $flavors {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${code}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $file
    }
  }

  # The macros have typical views only, so both corners read those.
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

# Wire parasitics
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which the power grid
# analysis refuses, so take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells left to nobody
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* ICG*}

# Repair hold with the kit's hold cells as well. The *xp* rule above bars
# them because small cells are hard to reach with pins, but a hold cell
# has one input and gives several buffers' delay in less area.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_repair_options {}
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  set_dont_use $::hold_cells
}

# Hold margin of the repairs on global routes and on the extracted
# routes, because hold inside a block times a few ps worse once the chip
# times it flat with its neighbours. Derivative B takes 2 ps more, because
# its sign-off read register-to-register hold 2.1 ps under the flow's
# (run b-3), and its target is +8 ps at the sign-off.
set routed_hold_margin 10.0
if {[info exists ::env(QEP_HOLD_MARGIN)] && $::env(QEP_HOLD_MARGIN) ne ""} {
  set routed_hold_margin $::env(QEP_HOLD_MARGIN)
}

# Derivative B's macro clock trunks are long, and the sign-off's extraction
# gives their wires more delay than the flow's, which takes hold slack from
# the macros' data pins. Repair those pins to a wider margin there: the
# constraints' 8 ps of hold uncertainty plus this setting, on every clock
# pin of the macros, the register files' write clocks included, which the
# register clock pins of the timer leave out (run b-4). The releases and
# the grade leave it unset.
proc hold_margin_at_macros {} {
  if {![info exists ::env(QEP_MACRO_HOLD_MARGIN)] || $::env(QEP_MACRO_HOLD_MARGIN) eq ""} {
    return
  }
  set pins {}
  foreach master $::macro_masters {
    foreach cell [get_cells -filter "ref_name == $master"] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
          lappend pins $pin
        }
      }
    }
  }
  set_clock_uncertainty -hold [expr {8.0 + $::env(QEP_MACRO_HOLD_MARGIN)}] $pins
  puts "setup: [llength $pins] macro clock pins repaired to $::env(QEP_MACRO_HOLD_MARGIN) ps more hold margin"
}

# Settings of the layout tool beyond OpenROAD's
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
