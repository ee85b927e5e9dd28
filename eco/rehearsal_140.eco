# The NOR gate that drives the D input of u_core.u_reg_file.noise_write[8]
# moves to a spare of the register file's cluster 10 um away, and keeps its
# function. Of the register file's NOR gates that drive one data pin alone,
# it is the nearest to a spare of that cluster (run 46's final database), so
# the new wires stay short and the path's timing hardly changes. The change
# touches two cells and four nets: the output net _26790_, the input nets
# _03227_ and net5098, and the tie net spare_reg_file_low_2, which the spare
# leaves and the old gate's inputs join.

spare spare_reg_file_nor2_1 nor2

# spare inputs from the gate's input nets
disconnect spare_reg_file_nor2_1 A
disconnect spare_reg_file_nor2_1 B
connect spare_reg_file_nor2_1 A _03227_
connect spare_reg_file_nor2_1 B net5098

# output net to the spare
disconnect _53530_ Y
connect spare_reg_file_nor2_1 Y _26790_

# old gate tied off, output open
disconnect _53530_ A
disconnect _53530_ B
tie _53530_ A 0
tie _53530_ B 0
