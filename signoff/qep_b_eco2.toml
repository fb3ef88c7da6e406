# Mangaia-QEP sign-off configuration for ECO 2 (wrap flags) on derivative B
include = ["signoff/qep_b.limits.toml", "signoff/qep_block.toml", "signoff/qep_modes.toml"]
name = "qep-b-eco2"
design = "build/qep_b_eco2/design.json"

[files]
synth = "build/qep_b_eco2/1_synth.v"
def = "build/qep_b_eco2/8_final.def"
gds = "build/qep_b_eco2/8_final.gds"

# The ECO is made in metal on B's routed layout with its spare cells
[frozen]
start = "build/qep_b/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
# M1 is not listed: the check counts every via on M1 as a change of M1,
# and each new connection to a spare cell's M1 pin needs a VIA12, which
# the V1 mask carries. The M1 mask itself is held by the own GDS
# comparison (make check-gds-layers), which finds it equal to B's.
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a metal-only change on B's routed layout of release 1.4, whose cells, places, fill and clock tree stay as released, with V5 to V9 and M6 to M9 held and the new wiring on M2 to M5 and V1 to V4 alone"

# Spare cells take the new logic, so no cell is added, removed, moved or
# resized, and the rewired nets stay few
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# hand-off views, committed against those that the ECO's views build
[[rebuilt]]
committed = "views/b_eco2/qep.lef"
built = "build/qep_b_eco2/views/qep.lef"

[[rebuilt]]
committed = "views/b_eco2/qep_*.lib"
built = "build/qep_b_eco2/views/qep_*.lib"

# B's planted faults, made by make b-eco2-sources from those in
# signoff/faults for the ECO's copy of the sources, each caught by its
# bench run
[[fault]]
name = "r1_row_carry_next_row"
patch = "build/qep_b_eco2/faults/r1_row_carry_next_row.patch"
fails = "bench:run/test=wholerow"

[[fault]]
name = "r2_row255_returns_credit"
patch = "build/qep_b_eco2/faults/r2_row255_returns_credit.patch"
fails = "bench:run/test=backpressure"

[[fault]]
name = "r3_chunk_ends_at_beat_255"
patch = "build/qep_b_eco2/faults/r3_chunk_ends_at_beat_255.patch"
fails = "bench:run/test=framing"

[[fault]]
name = "s1_apply_keeps_answer"
patch = "build/qep_b_eco2/faults/s1_apply_keeps_answer.patch"
fails = "bench:run/test=reload"

[[fault]]
name = "s2_copy_ignores_full_sets"
patch = "build/qep_b_eco2/faults/s2_copy_ignores_full_sets.patch"
fails = "bench:run/test=reload"

[[fault]]
name = "s3_reply_taken_as_read"
patch = "build/qep_b_eco2/faults/s3_reply_taken_as_read.patch"
fails = "bench:run/test=ring"

[[fault]]
name = "s4_reset_drops_silently"
patch = "build/qep_b_eco2/faults/s4_reset_drops_silently.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "e1_rows_issued_count_markers"
patch = "build/qep_b_eco2/faults/e1_rows_issued_count_markers.patch"
fails = "bench:run/test=framing"

[[fault]]
name = "e2_copy_clears_high_words"
patch = "build/qep_b_eco2/faults/e2_copy_clears_high_words.patch"
fails = "bench:run/test=reload"

[[fault]]
name = "e4_keep_event_wins_over_copy"
patch = "build/qep_b_eco2/faults/e4_keep_event_wins_over_copy.patch"
fails = "bench:run/test=reload"
