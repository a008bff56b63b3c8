# Clock tree cells: buffers of size 4 and up. Sizes 1 and 2 at the leaves
# gave clock slews of up to 0.32 ns at the slow corner with eight registers
# to drive.
set_cts_config -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
