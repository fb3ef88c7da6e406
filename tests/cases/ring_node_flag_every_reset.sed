# Bad input for the ring node test: a node that sets the refused flag at every core reset
s/assign lost = core_reset_in_ring \&\& unconfirmed;/assign lost = core_reset_in_ring;/
