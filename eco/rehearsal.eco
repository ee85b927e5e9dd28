# The NOR gate that drives the D input of u_reg_file.noise_write[29] moves to
# a spare of the register file's cluster 47 um away, and keeps its function.

spare spare_reg_file_nor2_0 nor2

# spare inputs from the gate's input nets
disconnect spare_reg_file_nor2_0 A
disconnect spare_reg_file_nor2_0 B
connect spare_reg_file_nor2_0 A _02306_
connect spare_reg_file_nor2_0 B net11915

# output net to the spare
disconnect _51393_ Y
connect spare_reg_file_nor2_0 Y _25714_

# old gate tied off, output open
disconnect _51393_ A
disconnect _51393_ B
tie _51393_ A 0
tie _51393_ B 0
