# clocks
# The speed grade turtledove_hdr_140 runs the pixel clock at 140 MHz, every
# other top at 120 MHz. Synthesis gives the design as an object, the timer as
# its name.
set top [current_design]
if {[string match {_*_p_*} $top]} { set top [get_name $top] }
set pix_period [expr {$top eq "turtledove_hdr_140" ? 7.142 : 8.333}]
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.25 [get_clocks pix_clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {pix_clk cfg_clk}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# transition limits
# Clock pins are held to 0.5 ns and every other pin to 1.263 ns, the last
# index but one of the kit's delay tables, so that no delay is read from the
# tables' last segment.
set_max_transition 0.5 -clock_path [all_clocks]
set_max_transition 1.263 [current_design]

# functional use holds the test controls low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival pix_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# pixel input stream, west edge
# Bits 15:12 and 31:28 of the containers are ignored and reach no logic. They
# keep the budget, counted from the clock edge, because the timer lists an
# input without loads as an unconstrained endpoint when its delay has a
# reference pin.
set pixel_bits [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 16 17 18 19 20 21 22 23 24 25 26 27} { format {s_axis_tdata[%d]} $bit }]
set pixel_inputs [get_ports [concat $pixel_bits {s_axis_tvalid s_axis_tuser s_axis_tlast}]]
set container_bits [get_ports {s_axis_tdata[12] s_axis_tdata[13] s_axis_tdata[14] s_axis_tdata[15] s_axis_tdata[28] s_axis_tdata[29] s_axis_tdata[30] s_axis_tdata[31]}]
set_input_delay {*}$pix_outside -max 3.3 $pixel_inputs
set_input_delay {*}$pix_outside -min 0.0 $pixel_inputs
set_input_delay -clock pix_clk -max 3.3 $container_bits
set_input_delay -clock pix_clk -min 0.0 $container_bits
set_output_delay {*}$pix_outside -max 3.3 [get_ports s_axis_tready]
set_output_delay {*}$pix_outside -min 0.0 [get_ports s_axis_tready]

# output stream, east edge
set_input_delay {*}$pix_outside -max 3.3 [get_ports m_axis_tready]
set_input_delay {*}$pix_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$pix_outside -max 3.3 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$pix_outside -min 0.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}]

# dram master, through the interconnect
set axi_inputs [get_ports {m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid m_axi_awready m_axi_wready m_axi_bresp* m_axi_bvalid}]
set axi_outputs [get_ports {m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_rready m_axi_awaddr* m_axi_awlen* m_axi_awvalid m_axi_wdata* m_axi_wlast m_axi_wvalid m_axi_bready}]
set_input_delay {*}$pix_outside -max 4.6 $axi_inputs
set_input_delay {*}$pix_outside -min 0.0 $axi_inputs
set_output_delay {*}$pix_outside -max 4.6 $axi_outputs
set_output_delay {*}$pix_outside -min 0.0 $axi_outputs

# register port
# reg_addr[1:0] is ignored and reaches no logic, so its budget too is counted
# from the clock edge.
set word_address [lmap bit {2 3 4 5 6 7 8 9 10 11} { format {reg_addr[%d]} $bit }]
set register_inputs [get_ports [concat $word_address {reg_req reg_we reg_wdata*}]]
set byte_offset [get_ports {reg_addr[0] reg_addr[1]}]
set_input_delay {*}$cfg_outside -max 10.0 $register_inputs
set_input_delay {*}$cfg_outside -min 0.0 $register_inputs
set_input_delay -clock cfg_clk -max 10.0 $byte_offset
set_input_delay -clock cfg_clk -min 0.0 $byte_offset
set_output_delay {*}$cfg_outside -max 10.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {reg_ack reg_rdata*}]

# scan inputs
# The first flop of each chain keeps its scan-data check in this mode, so the
# scan inputs carry the budget of the west edge on the clock of their chain.
# The scan outputs are gated by scan_en and stay low here.
set_input_delay {*}$pix_outside -max 3.3 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$pix_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$cfg_outside -max 3.3 [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[8]}]

# sram reads
# Reads never come in consecutive cycles and every row-cache wrapper captures
# A_DOUT two edges after the read, which its own assertion checks, so the
# read data gets two cycles for setup and keeps the hold check of one.
set sram_outputs [get_pins -hierarchical */A_DOUT*]
set_multicycle_path -setup 2 -through $sram_outputs
set_multicycle_path -hold 1 -through $sram_outputs

# clock domain crossings
# The register port handshake, the address, data and read data that it
# qualifies, and each domain's reset as seen by the other cross through
# synchronizers or are held stable while sampled. Each direction is bounded
# to one pixel clock period and has no hold check.
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks cfg_clk]

# asynchronous resets
# Both resets are asserted asynchronously and released through the reset
# synchronizers, so the ports are bounded like a crossing and have no hold check.
set_max_delay $pix_period -ignore_clock_latency -from [get_ports {pix_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {pix_rst_n cfg_rst_n}]
