# The NOR gate that drives the D input of u_core.u_row_cache.ring_write_ptr[1]
# moves to a spare of the row cache's cluster 12 um away, and keeps its
# function. Of the NOR gates that drive one data pin alone, it is the
# nearest to a spare (run 47's final database), so the new wires stay short
# and the path's timing hardly changes. The change touches two cells and
# five nets: the output net _24644_, the input nets _24643_ and net9550, the
# tie net that the spare leaves and the one that takes the old gate's inputs
# (spare_row_cache_low_3 and spare_row_cache_low_12 here).

spare spare_row_cache_nor2_4 nor2

# spare inputs from the gate's input nets
disconnect spare_row_cache_nor2_4 A
disconnect spare_row_cache_nor2_4 B
connect spare_row_cache_nor2_4 A _24643_
connect spare_row_cache_nor2_4 B net9550

# output net to the spare
disconnect _51236_ Y
connect spare_row_cache_nor2_4 Y _24644_

# old gate tied off, output open
disconnect _51236_ A
disconnect _51236_ B
tie _51236_ A 0
tie _51236_ B 0
