# clocks
# The crossings are bounded by the functional pixel period, 7.142 ns in the
# speed grade turtledove_hdr_140 and 8.333 ns in every other top. Synthesis
# gives the design as an object, the timer as its name.
set top [current_design]
if {[string match {_*_p_*} $top]} { set top [get_name $top] }
set pix_period [expr {$top eq "turtledove_hdr_140" ? 7.142 : 8.333}]

create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]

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

# The tester holds test_mode and scan_en high for the whole shift, which
# bypasses the reset synchronizers and selects the scan input of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets released while it shifts, and test_mode routes
# them straight to every flop, so they are held inactive in this mode.
set_case_analysis 1 [get_ports {pix_rst_n cfg_rst_n}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival pix_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# ports
# Every port is held to the tester's budget of 10 ns in this mode, the scan
# ports on the clock of their chain.
set pix_inputs [get_ports {s_axis_tdata[0] s_axis_tdata[1] s_axis_tdata[2] s_axis_tdata[3] s_axis_tdata[4] s_axis_tdata[5] s_axis_tdata[6] s_axis_tdata[7] s_axis_tdata[8] s_axis_tdata[9] s_axis_tdata[10] s_axis_tdata[11] s_axis_tdata[16] s_axis_tdata[17] s_axis_tdata[18] s_axis_tdata[19] s_axis_tdata[20] s_axis_tdata[21] s_axis_tdata[22] s_axis_tdata[23] s_axis_tdata[24] s_axis_tdata[25] s_axis_tdata[26] s_axis_tdata[27] s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid m_axi_awready m_axi_wready m_axi_bresp* m_axi_bvalid scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pix_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_rready m_axi_awaddr* m_axi_awlen* m_axi_awvalid m_axi_wdata* m_axi_wlast m_axi_wvalid m_axi_bready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$pix_outside -max 10.0 $pix_inputs
set_input_delay {*}$pix_outside -min 0.0 $pix_inputs
set_output_delay {*}$pix_outside -max 10.0 $pix_outputs
set_output_delay {*}$pix_outside -min 0.0 $pix_outputs

set cfg_inputs [get_ports {reg_req reg_we reg_addr[2] reg_addr[3] reg_addr[4] reg_addr[5] reg_addr[6] reg_addr[7] reg_addr[8] reg_addr[9] reg_addr[10] reg_addr[11] reg_wdata* scan_in[8]}]
set cfg_outputs [get_ports {reg_ack reg_rdata* scan_out[8]}]
set_input_delay {*}$cfg_outside -max 10.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 10.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# The ignored container bits and reg_addr[1:0] reach no logic. Their budget is
# counted from the clock edge, because the timer lists an input without loads
# as an unconstrained endpoint when its delay has a reference pin.
set container_bits [get_ports {s_axis_tdata[12] s_axis_tdata[13] s_axis_tdata[14] s_axis_tdata[15] s_axis_tdata[28] s_axis_tdata[29] s_axis_tdata[30] s_axis_tdata[31]}]
set byte_offset [get_ports {reg_addr[0] reg_addr[1]}]
set_input_delay -clock pix_clk -max 10.0 $container_bits
set_input_delay -clock pix_clk -min 0.0 $container_bits
set_input_delay -clock cfg_clk -max 10.0 $byte_offset
set_input_delay -clock cfg_clk -min 0.0 $byte_offset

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
