# Timed database for the checks

# Read a layout database with the functional constraints, and with the best
# parasitics at hand for the given corners: the flow's extraction beside the
# database, else an extraction of its routes, else placement estimates.
# Clocks are propagated only where the database holds a clock tree.
proc open_timed_database {path corners} {
  if {![file exists $path]} {
    error "checks: no database $path"
  }
  read_db $path
  set block [ord::get_db_block]
  set ::database_name $path

  set ::has_clock_tree 1
  foreach clock {core_clk ring_clk} {
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential]} {
        set ::has_clock_tree 0
      }
    }
  }
  set ::clock_tree_built $::has_clock_tree
  read_constraints $::env(SDC_FUNC)

  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }

  # Take each corner's own extraction if the flow wrote one, else the shared one
  set stem [file rootname $path]
  set found {}
  foreach corner $corners {
    foreach candidate [list ${stem}_$corner.spef $stem.spef] {
      if {[file exists $candidate]} {
        dict set found $corner $candidate
        break
      }
    }
  }
  if {$routed && [dict size $found] == [llength $corners]} {
    dict for {corner spef} $found {
      read_spef -corner $corner $spef
    }
    set ::parasitics_source "parasitics from [join [lsort -unique [dict values $found]] { and }]"
  } elseif {$routed} {
    set spef [file join $::env(CHECK_SCRATCH) [file tail $stem].spef]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    set ::parasitics_source "parasitics extracted from its routes"
  } else {
    estimate_parasitics -placement
    set ::parasitics_source "placement estimates of parasitics"
  }
  set tree [expr {$::has_clock_tree ? "a clock tree" : "ideal clocks"}]
  puts "checks: $path with $tree and $::parasitics_source"
  return $block
}
