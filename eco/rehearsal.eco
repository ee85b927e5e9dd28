# The NOR gate that drives the D input of u_reg_file.noise_write[19] moves to
# a spare of the register file's cluster 58 um away, and keeps its function.

spare spare_reg_file_nor2_0 nor2

# spare inputs from the gate's input nets
disconnect spare_reg_file_nor2_0 A
disconnect spare_reg_file_nor2_0 B
connect spare_reg_file_nor2_0 A _02661_
connect spare_reg_file_nor2_0 B net8216

# output net to the spare
disconnect _51710_ Y
connect spare_reg_file_nor2_0 Y _25804_

# old gate tied off, output open
disconnect _51710_ A
disconnect _51710_ B
tie _51710_ A 0
tie _51710_ B 0
