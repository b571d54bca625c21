# Top clock-tree cell choice

# Keep the two weakest buffers out of the tree and of its long-wire repair. The repair takes any buffer, and put
# sg13g2_buf_1 on clock wires of up to 1.6 mm, which cost 0.5 ns each on the way to the far engines and 0.96 ns of
# slew once extracted (run record T6). post_cts.tcl frees them again for timing repair.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
