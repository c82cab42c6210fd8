# STATUS BIT TRIAL
# The first memory's BIST fail flag leaves the partition inverted.
eco_invert_register_read {u_bist.mbist_fail[0]}
