# Layout tool settings

# Pad only the ends that miss the hold margin. By default the repair also
# keeps slack in hand at ends that meet the margin narrowly, which put a
# hold buffer on most row carry and scan hops.
set hold_repair_options {-hold_missed_only}

