# Mangaia-QEP sign-off configuration for the block qep, release 1.0
include = ["signoff/qep.limits.toml", "signoff/qep_block.toml", "signoff/qep_modes.toml"]
design = "design.json"

[files]
synth = "build/qep/1_synth.v"
def = "build/qep/6_final.def"
gds = "build/qep/6_final.gds"

# planted faults for the high review findings, each caught by its bench run
[[fault]]
name = "r1_row_carry_next_row"
patch = "signoff/faults/r1_row_carry_next_row.patch"
fails = "bench:run/test=wholerow"

[[fault]]
name = "r2_row255_returns_credit"
patch = "signoff/faults/r2_row255_returns_credit.patch"
fails = "bench:run/test=backpressure"

[[fault]]
name = "r3_chunk_ends_at_beat_255"
patch = "signoff/faults/r3_chunk_ends_at_beat_255.patch"
fails = "bench:run/test=framing"

[[fault]]
name = "s1_apply_keeps_answer"
patch = "signoff/faults/s1_apply_keeps_answer.patch"
fails = "bench:run/test=reload"

[[fault]]
name = "s2_copy_ignores_full_sets"
patch = "signoff/faults/s2_copy_ignores_full_sets.patch"
fails = "bench:run/test=reload"

[[fault]]
name = "s3_reply_taken_as_read"
patch = "signoff/faults/s3_reply_taken_as_read.patch"
fails = "bench:run/test=ring"

[[fault]]
name = "s4_reset_drops_silently"
patch = "signoff/faults/s4_reset_drops_silently.patch"
fails = "bench:run/test=core_reset"
