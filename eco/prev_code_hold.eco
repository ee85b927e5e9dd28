# The previous-code macro takes no delay write of read row 0 (Turtledove-HDR
# specification, row caches). Written against the final layout of release 1.2.
#
#   row_zero           = (u_row_cache.read_row == 0), spares of the frame cluster
#   row_zero[1] to [4] = row_zero delayed by one to four spare flops of the
#                        frame cluster
#   prev_write         = delay_write & ~row_zero[4]
#   prev_enable        = mem_read | prev_write
#
# The flops' outputs and the write net take the names of the RTL's registers
# and net (u_row_cache.row_zero, u_row_cache.prev_write).
#
# The row-cache spares stand on the path of net10571 (delay_write inverted)
# and net9046 (mem_read inverted) from the control flops to the macros. Their
# buf_8 spares drive write and enable to the first cells of the macro's own
# branches of the write and enable trees, load_slew12124 and rebuffer10761,
# which keep their polarity.

spare spare_frame_nor2_0 nor2
spare spare_frame_nor2_1 nor2
spare spare_frame_nor2_2 nor2
spare spare_frame_nor2_3 nor2
spare spare_frame_nor2_4 nor2
spare spare_frame_nor2_5 nor2
spare spare_frame_nor2_6 nor2
spare spare_frame_nand2_0 nand2
spare spare_frame_nand2_1 nand2
spare spare_frame_nand2_2 nand2
spare spare_frame_inv_0 inv
spare spare_frame_inv_1 inv
spare spare_frame_flop_3 flop
spare spare_frame_flop_0 flop
spare spare_frame_flop_1 flop
spare spare_frame_flop_2 flop
spare spare_row_cache_nor2_0 nor2
spare spare_row_cache_inv_0 inv
spare spare_row_cache_nand2_0 nand2
spare spare_row_cache_buf8_0 buf8
spare spare_row_cache_buf8_1 buf8

net row_zero_bits_0_1
net row_zero_bits_2_3
net row_zero_bits_0_3
net row_zero_bits_4_5
net row_zero_bits_6_7
net row_zero_bits_4_7
net row_zero_bits_8_9
net row_zero_bit_10
net row_zero_bits_8_10
net row_zero_bits_0_7
net row_zero_any
net row_zero
net u_row_cache.row_zero[1]
net u_row_cache.row_zero[2]
net u_row_cache.row_zero[3]
net u_row_cache.row_zero[4]
net u_row_cache.prev_write
net prev_write_n
net prev_enable
net prev_write_drive
net prev_enable_drive

# zero detect of read_row
disconnect spare_frame_nor2_0 A
disconnect spare_frame_nor2_0 B
connect spare_frame_nor2_0 A u_row_cache.read_row[0]
connect spare_frame_nor2_0 B u_row_cache.read_row[1]
connect spare_frame_nor2_0 Y row_zero_bits_0_1

disconnect spare_frame_nor2_1 A
disconnect spare_frame_nor2_1 B
connect spare_frame_nor2_1 A u_row_cache.read_row[2]
connect spare_frame_nor2_1 B u_row_cache.read_row[3]
connect spare_frame_nor2_1 Y row_zero_bits_2_3

disconnect spare_frame_nand2_0 A
disconnect spare_frame_nand2_0 B
connect spare_frame_nand2_0 A row_zero_bits_0_1
connect spare_frame_nand2_0 B row_zero_bits_2_3
connect spare_frame_nand2_0 Y row_zero_bits_0_3

disconnect spare_frame_nor2_2 A
disconnect spare_frame_nor2_2 B
connect spare_frame_nor2_2 A u_row_cache.read_row[4]
connect spare_frame_nor2_2 B u_row_cache.read_row[5]
connect spare_frame_nor2_2 Y row_zero_bits_4_5

disconnect spare_frame_nor2_3 A
disconnect spare_frame_nor2_3 B
connect spare_frame_nor2_3 A u_row_cache.read_row[6]
connect spare_frame_nor2_3 B u_row_cache.read_row[7]
connect spare_frame_nor2_3 Y row_zero_bits_6_7

disconnect spare_frame_nand2_1 A
disconnect spare_frame_nand2_1 B
connect spare_frame_nand2_1 A row_zero_bits_4_5
connect spare_frame_nand2_1 B row_zero_bits_6_7
connect spare_frame_nand2_1 Y row_zero_bits_4_7

disconnect spare_frame_nor2_4 A
disconnect spare_frame_nor2_4 B
connect spare_frame_nor2_4 A u_row_cache.read_row[8]
connect spare_frame_nor2_4 B u_row_cache.read_row[9]
connect spare_frame_nor2_4 Y row_zero_bits_8_9

disconnect spare_frame_inv_0 A
connect spare_frame_inv_0 A u_row_cache.read_row[10]
connect spare_frame_inv_0 Y row_zero_bit_10

disconnect spare_frame_nand2_2 A
disconnect spare_frame_nand2_2 B
connect spare_frame_nand2_2 A row_zero_bits_8_9
connect spare_frame_nand2_2 B row_zero_bit_10
connect spare_frame_nand2_2 Y row_zero_bits_8_10

disconnect spare_frame_nor2_5 A
disconnect spare_frame_nor2_5 B
connect spare_frame_nor2_5 A row_zero_bits_0_3
connect spare_frame_nor2_5 B row_zero_bits_4_7
connect spare_frame_nor2_5 Y row_zero_bits_0_7

disconnect spare_frame_inv_1 A
connect spare_frame_inv_1 A row_zero_bits_0_7
connect spare_frame_inv_1 Y row_zero_any

disconnect spare_frame_nor2_6 A
disconnect spare_frame_nor2_6 B
connect spare_frame_nor2_6 A row_zero_any
connect spare_frame_nor2_6 B row_zero_bits_8_10
connect spare_frame_nor2_6 Y row_zero

# Four flops without reset on the pixel clock. Their reset pins join the
# nearest tie net of the registers without reset that has room for four. The
# first flop hangs on a leaf that the timer puts about 0.09 ns after the other
# three's, so that no hop of the shift runs into a later clock.

disconnect spare_frame_flop_3 D
disconnect spare_frame_flop_3 CLK
disconnect spare_frame_flop_3 RESET_B
connect spare_frame_flop_3 D row_zero
connect spare_frame_flop_3 CLK clknet_leaf_71_pix_clk_trunk_net_2
connect spare_frame_flop_3 RESET_B control_tie_11_738_net
connect spare_frame_flop_3 Q u_row_cache.row_zero[1]

disconnect spare_frame_flop_0 D
disconnect spare_frame_flop_0 CLK
disconnect spare_frame_flop_0 RESET_B
connect spare_frame_flop_0 D u_row_cache.row_zero[1]
connect spare_frame_flop_0 CLK clknet_leaf_55_pix_clk_trunk_net_2
connect spare_frame_flop_0 RESET_B control_tie_11_738_net
connect spare_frame_flop_0 Q u_row_cache.row_zero[2]

disconnect spare_frame_flop_1 D
disconnect spare_frame_flop_1 CLK
disconnect spare_frame_flop_1 RESET_B
connect spare_frame_flop_1 D u_row_cache.row_zero[2]
connect spare_frame_flop_1 CLK clknet_leaf_55_pix_clk_trunk_net_2
connect spare_frame_flop_1 RESET_B control_tie_11_738_net
connect spare_frame_flop_1 Q u_row_cache.row_zero[3]

disconnect spare_frame_flop_2 D
disconnect spare_frame_flop_2 CLK
disconnect spare_frame_flop_2 RESET_B
connect spare_frame_flop_2 D u_row_cache.row_zero[3]
connect spare_frame_flop_2 CLK clknet_leaf_55_pix_clk_trunk_net_2
connect spare_frame_flop_2 RESET_B control_tie_11_738_net
connect spare_frame_flop_2 Q u_row_cache.row_zero[4]

# write and enable of the previous-code macro
disconnect spare_row_cache_nor2_0 A
disconnect spare_row_cache_nor2_0 B
connect spare_row_cache_nor2_0 A net10571
connect spare_row_cache_nor2_0 B u_row_cache.row_zero[4]
connect spare_row_cache_nor2_0 Y u_row_cache.prev_write

disconnect spare_row_cache_inv_0 A
connect spare_row_cache_inv_0 A u_row_cache.prev_write
connect spare_row_cache_inv_0 Y prev_write_n

disconnect spare_row_cache_nand2_0 A
disconnect spare_row_cache_nand2_0 B
connect spare_row_cache_nand2_0 A net9046
connect spare_row_cache_nand2_0 B prev_write_n
connect spare_row_cache_nand2_0 Y prev_enable

disconnect spare_row_cache_buf8_0 A
connect spare_row_cache_buf8_0 A u_row_cache.prev_write
connect spare_row_cache_buf8_0 X prev_write_drive

disconnect spare_row_cache_buf8_1 A
connect spare_row_cache_buf8_1 A prev_enable
connect spare_row_cache_buf8_1 X prev_enable_drive

# the macro's branches leave the shared write and enable nets
disconnect load_slew12124 A
connect load_slew12124 A prev_write_drive
disconnect rebuffer10761 A
connect rebuffer10761 A prev_enable_drive
