# synthesis with every module kept, for the cell counts by unit alone
UNIT_SYNTHESIS = gatesyn tools/synth_units.tcl
