/^ *if (clear)$/{
  N
  /\n *issued_wrapped <= 1'b0;$/d
}
s/^\( *\)else if (row_taken && issued_count == 32'hFFFF_FFFF)$/\1if (row_taken \&\& issued_count == 32'hFFFF_FFFF)/
