# Kenora-EC functional mode

# dsp_clk
create_clock -name dsp_clk -period 9.435 [get_ports dsp_clk]
set_clock_uncertainty -setup 0.3 [get_clocks dsp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks dsp_clk]

# cnv_clk
create_clock -name cnv_clk -period 28.306 [get_ports cnv_clk]
set_clock_uncertainty -setup 0.8 [get_clocks cnv_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cnv_clk]

# hclk
create_clock -name hclk -period 13.333 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift and the reset bypass off, since both are test controls that stay low in operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Double the derate on the SRAMs, whose only Liberty view is typical.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Drive and load the ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Limit slew on the whole design. The SRAM address and mask pins carry a 0.04 ns limit that
# no cell meets, and sign-off holds them to a design limit instead, not to one of a clock.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# Transmit stream
set dsp [at_mean_arrival dsp_clk]
set_input_delay {*}$dsp -max 4.2 [get_ports {tx_valid tx_last tx_data[*]}]
set_input_delay {*}$dsp -min 0.0 [get_ports {tx_valid tx_last tx_data[*]}]
set_output_delay {*}$dsp -max 4.2 [get_ports tx_ready]
set_output_delay {*}$dsp -min 0.0 [get_ports tx_ready]

# Cancelled receive stream
set_output_delay {*}$dsp -max 3.8 [get_ports {rx_valid rx_data[*]}]
set_output_delay {*}$dsp -min 0.0 [get_ports {rx_valid rx_data[*]}]

# dsp stop acknowledge
set_output_delay {*}$dsp -max 4.7 [get_ports dsp_stop_ack]
set_output_delay {*}$dsp -min 0.0 [get_ports dsp_stop_ack]

# ADC data, valid from 11.3 ns after a rising edge at the pin until 2.0 ns after the next
set_input_delay -clock cnv_clk -max 11.3 [get_ports {adc_data[*]}]
set_input_delay -clock cnv_clk -min 2.0 [get_ports {adc_data[*]}]

# DAC data, due 12.7 ns before the next rising edge at the pin
set_output_delay -clock cnv_clk -max 12.7 [get_ports {dac_data[*] dac_valid}]
set_output_delay -clock cnv_clk -min 0.0 [get_ports {dac_data[*] dac_valid}]

# cnv stop acknowledge
set cnv [at_mean_arrival cnv_clk]
set_output_delay {*}$cnv -max 14.1 [get_ports cnv_stop_ack]
set_output_delay {*}$cnv -min 0.0 [get_ports cnv_stop_ack]

# AHB-Lite
set ahb [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_input_delay {*}$ahb -max 6.7 $ahb_inputs
set_input_delay {*}$ahb -min 0.0 $ahb_inputs
set_output_delay {*}$ahb -max 6.7 $ahb_outputs
set_output_delay {*}$ahb -min 0.0 $ahb_outputs

# Scan ports, idle in operation, at half the period of each chain's clock: chains 0 to 13 on dsp_clk,
# 14 on cnv_clk with falling-edge flops at its head, 15 on hclk
set dsp_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                                scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set dsp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                                 scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$dsp -max 4.7 $dsp_scan_inputs
set_input_delay {*}$dsp -min 0.0 $dsp_scan_inputs
set_output_delay {*}$dsp -max 4.7 $dsp_scan_outputs
set_output_delay {*}$dsp -min 0.0 $dsp_scan_outputs
set_input_delay {*}$cnv -clock_fall -max 14.1 [get_ports {scan_in[14]}]
set_input_delay {*}$cnv -clock_fall -min 0.0 [get_ports {scan_in[14]}]
set_output_delay {*}$cnv -max 14.1 [get_ports {scan_out[14]}]
set_output_delay {*}$cnv -min 0.0 [get_ports {scan_out[14]}]
set_input_delay {*}$ahb -max 6.7 [get_ports {scan_in[15]}]
set_input_delay {*}$ahb -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb -max 6.7 [get_ports {scan_out[15]}]
set_output_delay {*}$ahb -min 0.0 [get_ports {scan_out[15]}]

# Resets
# dsp_rst_n is asynchronous and feeds only its synchronizer, so bound its wire as a crossing.
set_max_delay 9.435 -ignore_clock_latency -from [get_ports dsp_rst_n]
# dsp_rst_n has no clock, so it has no hold relation.
set_false_path -hold -from [get_ports dsp_rst_n]
# cnv_rst_n is asynchronous and feeds only its synchronizer, so bound its wire as a crossing.
set_max_delay 9.435 -ignore_clock_latency -from [get_ports cnv_rst_n]
# cnv_rst_n has no clock, so it has no hold relation.
set_false_path -hold -from [get_ports cnv_rst_n]
# hrst_n is asynchronous and feeds only reset synchronizers, so bound its wire as a crossing.
set_max_delay 9.435 -ignore_clock_latency -from [get_ports hrst_n]
# hrst_n has no clock, so it has no hold relation.
set_false_path -hold -from [get_ports hrst_n]

# Crossings
# Synchronizers, Gray pointers and held words into dsp_clk must settle within the fastest period.
set_max_delay 9.435 -ignore_clock_latency -from [get_clocks {cnv_clk hclk}] -to [get_clocks dsp_clk]
# The clocks are asynchronous, so a crossing into dsp_clk has no hold relation.
set_false_path -hold -from [get_clocks {cnv_clk hclk}] -to [get_clocks dsp_clk]
# Synchronizers, Gray pointers and held words into cnv_clk must settle within the fastest period.
set_max_delay 9.435 -ignore_clock_latency -from [get_clocks {dsp_clk hclk}] -to [get_clocks cnv_clk]
# The clocks are asynchronous, so a crossing into cnv_clk has no hold relation.
set_false_path -hold -from [get_clocks {dsp_clk hclk}] -to [get_clocks cnv_clk]
# Synchronizers and held words into hclk must settle within the fastest period.
set_max_delay 9.435 -ignore_clock_latency -from [get_clocks {dsp_clk cnv_clk}] -to [get_clocks hclk]
# The clocks are asynchronous, so a crossing into hclk has no hold relation.
set_false_path -hold -from [get_clocks {dsp_clk cnv_clk}] -to [get_clocks hclk]
