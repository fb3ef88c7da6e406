# Mangaia-QEP sign-off configuration for the 1.2 GHz grade of qep, the
# release 1.1 function laid out afresh at a core_clk period of 827.3 ps
include = ["signoff/qep_1g2.limits.toml", "signoff/qep_block.toml"]
name = "qep-1g2"
design = "build/qep_1g2/design.json"

[files]
synth = "build/qep_1g2/1_synth.v"
def = "build/qep_1g2/6_final.def"
gds = "build/qep_1g2/6_final.gds"

# The constraints take the grade's periods: core_clk at 827.3 ps and
# ring_clk at 4000 ps, the chip's 250 MHz as in the releases (the
# testbench runs ring_clk at 4008 ps at every core period)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { QEP_CORE_PERIOD_PS = "827.3", QEP_RING_PERIOD_PS = "4000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { QEP_CORE_PERIOD_PS = "827.3", QEP_RING_PERIOD_PS = "4000" }

# The grade is a drop-in for release 1.1 at the chip, so it keeps that
# layout's ports, pins, pin order and outline. Its cells, wires and clock
# tree are its own.
[frozen]
start = "build/eco1/8_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in for release 1.1: the same ports, pins, pin order and outline, with the layout made afresh"

# hand-off views, committed against those that make g1g2-views builds
[[rebuilt]]
committed = "views/1g2/qep.lef"
built = "build/qep_1g2/views/qep.lef"

[[rebuilt]]
committed = "views/1g2/qep_*.lib"
built = "build/qep_1g2/views/qep_*.lib"

# planted faults for the review findings of release 1.0 and of ECO 1, made
# by make g1g2-sources from those in signoff/faults for the grade's copy of
# the sources, each caught by its bench run
[[fault]]
name = "r1_row_carry_next_row"
patch = "build/qep_1g2/faults/r1_row_carry_next_row.patch"
fails = "bench:run/test=wholerow"

[[fault]]
name = "r2_row255_returns_credit"
patch = "build/qep_1g2/faults/r2_row255_returns_credit.patch"
fails = "bench:run/test=backpressure"

[[fault]]
name = "r3_chunk_ends_at_beat_255"
patch = "build/qep_1g2/faults/r3_chunk_ends_at_beat_255.patch"
fails = "bench:run/test=framing"

[[fault]]
name = "s1_apply_keeps_answer"
patch = "build/qep_1g2/faults/s1_apply_keeps_answer.patch"
fails = "bench:run/test=reload"

[[fault]]
name = "s2_copy_ignores_full_sets"
patch = "build/qep_1g2/faults/s2_copy_ignores_full_sets.patch"
fails = "bench:run/test=reload"

[[fault]]
name = "s3_reply_taken_as_read"
patch = "build/qep_1g2/faults/s3_reply_taken_as_read.patch"
fails = "bench:run/test=ring"

[[fault]]
name = "s4_reset_drops_silently"
patch = "build/qep_1g2/faults/s4_reset_drops_silently.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "e1_rows_issued_count_markers"
patch = "build/qep_1g2/faults/e1_rows_issued_count_markers.patch"
fails = "bench:run/test=framing"

[[fault]]
name = "e2_copy_clears_high_words"
patch = "build/qep_1g2/faults/e2_copy_clears_high_words.patch"
fails = "bench:run/test=reload"

[[fault]]
name = "e4_keep_event_wins_over_copy"
patch = "build/qep_1g2/faults/e4_keep_event_wins_over_copy.patch"
fails = "bench:run/test=reload"
