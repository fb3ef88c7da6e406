# Bad input for the ring node test: the mark of an unconfirmed command without the outstanding read
s/unconfirmed <= push || !fifo_empty || outstanding_next != 4'd0;/unconfirmed <= push || !fifo_empty;/
