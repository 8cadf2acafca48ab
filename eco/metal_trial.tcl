# TRIAL CHANGE
# A buffer pair made of spares on a net that runs 1.5 mm from the west edge towards the centre,
# with 2.5 ns of setup slack. The function is unchanged, and the long wire now runs between the
# two spares.
metal_buffer_pair net14476 rebuffer14476/Y rebuffer33898/A sg13g2_buf_8 sg13g2_buf_2
