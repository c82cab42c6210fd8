# STATUS BIT TRIAL
# STATUS bit 9, port 1's missed flag, reads inverted.
eco_invert_register_read {u_regs.missed[1]}
