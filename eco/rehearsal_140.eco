# The NOR gate that drives the D input of u_core.u_reg_file.noise_write[7]
# moves to a spare of the register file's cluster 19 um away, and keeps its
# function. Of the NOR gates that drive one data pin alone, it is the
# nearest to a spare on release 3.1's final database (run 58), so the new
# wires stay short and the path's timing hardly changes. The change touches
# two cells and five nets: the output net _26622_, the input nets _02722_
# and net4611, the tie net that the spare leaves and the one that takes the
# old gate's inputs.

spare spare_reg_file_nor2_0 nor2

# spare inputs from the gate's input nets
disconnect spare_reg_file_nor2_0 A
disconnect spare_reg_file_nor2_0 B
connect spare_reg_file_nor2_0 A _02722_
connect spare_reg_file_nor2_0 B net4611

# output net to the spare
disconnect _53270_ Y
connect spare_reg_file_nor2_0 Y _26622_

# old gate tied off, output open
disconnect _53270_ A
disconnect _53270_ B
tie _53270_ A 0
tie _53270_ B 0
