# Mangaia-QEP sign-off configuration for derivative B of qep, the release
# 1.1 function laid out afresh at 1.0 GHz in a 1.25:1 outline
include = ["signoff/qep_b.limits.toml", "signoff/qep_block.toml", "signoff/qep_modes.toml"]
name = "qep-b"
design = "build/qep_b/design.json"

[files]
synth = "build/qep_b/1_synth.v"
def = "build/qep_b/6_final.def"
gds = "build/qep_b/6_final.gds"

# B connects to its neighbours as release 1.1 does, so it keeps that
# layout's ports and the edge and order of its pins. Its outline, pin
# places, cells and wires are its own.
[frozen]
start = "build/eco1/8_final.def"
keep = ["ports", "pin_order"]
reason = "the release 1.1 interface in a new outline: the same ports on the same edges in the same order, with the layout made afresh"

# hand-off views, committed against those that make b-views builds
[[rebuilt]]
committed = "views/b/qep.lef"
built = "build/qep_b/views/qep.lef"

[[rebuilt]]
committed = "views/b/qep_*.lib"
built = "build/qep_b/views/qep_*.lib"

# planted faults for the review findings of release 1.0 and of ECO 1, made
# by make b-sources from those in signoff/faults for B's copy of
# the sources, each caught by its bench run
[[fault]]
name = "r1_row_carry_next_row"
patch = "build/qep_b/faults/r1_row_carry_next_row.patch"
fails = "bench:run/test=wholerow"

[[fault]]
name = "r2_row255_returns_credit"
patch = "build/qep_b/faults/r2_row255_returns_credit.patch"
fails = "bench:run/test=backpressure"

[[fault]]
name = "r3_chunk_ends_at_beat_255"
patch = "build/qep_b/faults/r3_chunk_ends_at_beat_255.patch"
fails = "bench:run/test=framing"

[[fault]]
name = "s1_apply_keeps_answer"
patch = "build/qep_b/faults/s1_apply_keeps_answer.patch"
fails = "bench:run/test=reload"

[[fault]]
name = "s2_copy_ignores_full_sets"
patch = "build/qep_b/faults/s2_copy_ignores_full_sets.patch"
fails = "bench:run/test=reload"

[[fault]]
name = "s3_reply_taken_as_read"
patch = "build/qep_b/faults/s3_reply_taken_as_read.patch"
fails = "bench:run/test=ring"

[[fault]]
name = "s4_reset_drops_silently"
patch = "build/qep_b/faults/s4_reset_drops_silently.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "e1_rows_issued_count_markers"
patch = "build/qep_b/faults/e1_rows_issued_count_markers.patch"
fails = "bench:run/test=framing"

[[fault]]
name = "e2_copy_clears_high_words"
patch = "build/qep_b/faults/e2_copy_clears_high_words.patch"
fails = "bench:run/test=reload"

[[fault]]
name = "e4_keep_event_wins_over_copy"
patch = "build/qep_b/faults/e4_keep_event_wins_over_copy.patch"
fails = "bench:run/test=reload"
