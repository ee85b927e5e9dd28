# The NOR gate that drives the D input of u_core.u_reg_file.noise_write[0]
# moves to a spare of the register file's cluster 34 um away, and keeps its
# function. Of the register file's NOR gates that drive one data pin alone,
# it is the nearest to this spare, so the new wires stay short and the path's
# timing hardly changes. The change touches two cells and five nets: the
# output net _25832_, the input nets net4509 and net5141, the tie net that
# the spare leaves and the one that takes the gate's inputs
# (spare_reg_file_low_2 and spare_reg_file_low_12 here).

spare spare_reg_file_nor2_0 nor2

# spare inputs from the gate's input nets
disconnect spare_reg_file_nor2_0 A
disconnect spare_reg_file_nor2_0 B
connect spare_reg_file_nor2_0 A net4509
connect spare_reg_file_nor2_0 B net5141

# output net to the spare
disconnect _51607_ Y
connect spare_reg_file_nor2_0 Y _25832_

# old gate tied off, output open
disconnect _51607_ A
disconnect _51607_ B
tie _51607_ A 0
tie _51607_ B 0
