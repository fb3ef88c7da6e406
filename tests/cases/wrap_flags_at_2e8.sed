# Wrap flags set where a count passes 2^8 - 1 instead of 2^32 - 1
s/row_taken \&\& issued_count == 32'hFFFF_FFFF/row_taken \&\& issued_count == 32'h0000_00FF/
s/row_kept \&\& kept_count == 32'hFFFF_FFFF/row_kept \&\& kept_count == 32'h0000_00FF/
