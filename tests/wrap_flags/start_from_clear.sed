/^    past_valid <= 1'b1;$/a\
\
  always_comb\
    if (!past_valid)\
      assume (clear);
