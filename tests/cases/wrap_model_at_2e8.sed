# The model's wrap at 2^8 instead of 2^32, to match wrap_flags_at_2e8.sed
s/localparam longint COUNT_WRAP = 64'h100000000;/localparam longint COUNT_WRAP = 64'h100;/
