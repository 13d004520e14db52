# Kenora-EC scan shift mode

# dsp_clk port, 25 MHz scan clock
create_clock -name dsp_clk -period 40.0 [get_ports dsp_clk]
set_clock_uncertainty -setup 0.3 [get_clocks dsp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks dsp_clk]

# cnv_clk port, 25 MHz scan clock
create_clock -name cnv_clk -period 40.0 [get_ports cnv_clk]
set_clock_uncertainty -setup 0.8 [get_clocks cnv_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cnv_clk]

# hclk port, 25 MHz scan clock
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold shift and the reset bypass on. test_mode keeps every synchronized reset inactive,
# and scan_en selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Chains 0 to 13 shift on dsp_clk
set dsp [at_mean_arrival dsp_clk]
set dsp_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                           scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set dsp_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                            scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$dsp -max 20.0 $dsp_inputs
set_input_delay {*}$dsp -min 0.0 $dsp_inputs
set_output_delay {*}$dsp -max 20.0 $dsp_outputs
set_output_delay {*}$dsp -min 0.0 $dsp_outputs

# Chain 14 shifts on cnv_clk. Its head flops capture on the falling edge, so the tester
# drives scan_in[14] from that edge.
set cnv [at_mean_arrival cnv_clk]
set_input_delay {*}$cnv -clock_fall -max 20.0 [get_ports {scan_in[14]}]
set_input_delay {*}$cnv -clock_fall -min 0.0 [get_ports {scan_in[14]}]
set_output_delay {*}$cnv -max 20.0 [get_ports {scan_out[14]}]
set_output_delay {*}$cnv -min 0.0 [get_ports {scan_out[14]}]

# Chain 15 shifts on hclk
set ahb [at_mean_arrival hclk]
set_input_delay {*}$ahb -max 20.0 [get_ports {scan_in[15]}]
set_input_delay {*}$ahb -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb -max 20.0 [get_ports {scan_out[15]}]
set_output_delay {*}$ahb -min 0.0 [get_ports {scan_out[15]}]

# Scan enable, which reaches every domain
set_input_delay {*}$dsp -max 20.0 [get_ports scan_en]
set_input_delay {*}$dsp -min 0.0 [get_ports scan_en]
set_input_delay {*}$cnv -max 20.0 -add_delay [get_ports scan_en]
set_input_delay {*}$cnv -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ahb -max 20.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ahb -min 0.0 -add_delay [get_ports scan_en]

# Functional inputs, which the tester holds at mid-cycle too
set dsp_functional [get_ports {tx_valid tx_last tx_data[*]}]
set_input_delay {*}$dsp -max 20.0 $dsp_functional
set_input_delay {*}$dsp -min 0.0 $dsp_functional
# The tester changes adc_data at the rising edge, so it is stable at the falling edge that the
# ADC flops capture on. The latest change counts from the falling edge, the earliest from the
# rising one.
set_input_delay {*}$cnv -clock_fall -max 20.0 [get_ports {adc_data[*]}]
set_input_delay {*}$cnv -min 0.0 -add_delay [get_ports {adc_data[*]}]
set ahb_functional [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready}]
set_input_delay {*}$ahb -max 20.0 $ahb_functional
set_input_delay {*}$ahb -min 0.0 $ahb_functional

# Functional outputs, which toggle while the chains shift; the tester strobes them at mid-cycle.
set dsp_functional [get_ports {tx_ready rx_valid rx_data[*] dsp_stop_ack}]
set_output_delay {*}$dsp -max 20.0 $dsp_functional
set_output_delay {*}$dsp -min 0.0 $dsp_functional
set cnv_functional [get_ports {dac_data[*] dac_valid cnv_stop_ack}]
set_output_delay {*}$cnv -max 20.0 $cnv_functional
set_output_delay {*}$cnv -min 0.0 $cnv_functional
set ahb_functional [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_output_delay {*}$ahb -max 20.0 $ahb_functional
set_output_delay {*}$ahb -min 0.0 $ahb_functional

# Resets
# dsp_rst_n is asynchronous and feeds only its synchronizer, so bound its wire as a crossing.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports dsp_rst_n]
# dsp_rst_n has no clock, so it has no hold relation.
set_false_path -hold -from [get_ports dsp_rst_n]
# cnv_rst_n is asynchronous and feeds only its synchronizer, so bound its wire as a crossing.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports cnv_rst_n]
# cnv_rst_n has no clock, so it has no hold relation.
set_false_path -hold -from [get_ports cnv_rst_n]
# hrst_n is asynchronous and feeds only reset synchronizers, so bound its wire as a crossing.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports hrst_n]
# hrst_n has no clock, so it has no hold relation.
set_false_path -hold -from [get_ports hrst_n]

# Crossings
# Each chain stays in one domain; what still crosses is functional logic, bounded by one scan period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {cnv_clk hclk}] -to [get_clocks dsp_clk]
# The scan clocks are timed apart, so a crossing into dsp_clk has no hold relation.
set_false_path -hold -from [get_clocks {cnv_clk hclk}] -to [get_clocks dsp_clk]
# Each chain stays in one domain; what still crosses is functional logic, bounded by one scan period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {dsp_clk hclk}] -to [get_clocks cnv_clk]
# The scan clocks are timed apart, so a crossing into cnv_clk has no hold relation.
set_false_path -hold -from [get_clocks {dsp_clk hclk}] -to [get_clocks cnv_clk]
# Each chain stays in one domain; what still crosses is functional logic, bounded by one scan period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {dsp_clk cnv_clk}] -to [get_clocks hclk]
# The scan clocks are timed apart, so a crossing into hclk has no hold relation.
set_false_path -hold -from [get_clocks {dsp_clk cnv_clk}] -to [get_clocks hclk]
