# Mangaia-QEP sign-off configuration for ECO 1 (row counts) on release 1.0
include = ["signoff/qep.limits.toml", "signoff/qep_block.toml", "signoff/qep_modes.toml"]
name = "qep-eco1"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/1_synth.v"
def = "build/eco1/8_final.def"
gds = "build/eco1/8_final.gds"

# The ECO works on the routed release 1.0 layout and keeps its ports,
# pins, outline, every released cell in place and the clock tree
[frozen]
start = "build/qep/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_row_counts.*"]
reason = "the 97 flops of the row counts are new sinks of ungated core_clk leaves, as the ECO joins them to the tree"

# Targets from the plan's estimate of about 100 flops and a few hundred
# gates, about 1% of the block's 67,637 placed cells. Released cells keep
# their masters and places. Each new cell brings three to four nets.
[[goal]]
figure = "cells_added"
max = 680

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2400

# hand-off views, committed against those that make eco1-views builds
[[rebuilt]]
committed = "views/qep.lef"
built = "build/eco1/views/qep.lef"

[[rebuilt]]
committed = "views/qep_*.lib"
built = "build/eco1/views/qep_*.lib"

# planted faults for the ECO review's findings, in the patched copy, each
# caught by its bench run
[[fault]]
name = "e1_rows_issued_count_markers"
patch = "signoff/faults/e1_rows_issued_count_markers.patch"
fails = "bench:run/test=framing"

[[fault]]
name = "e2_copy_clears_high_words"
patch = "signoff/faults/e2_copy_clears_high_words.patch"
fails = "bench:run/test=reload"

[[fault]]
name = "e4_keep_event_wins_over_copy"
patch = "signoff/faults/e4_keep_event_wins_over_copy.patch"
fails = "bench:run/test=reload"
