# CLOCKS
set adc_period 888.8
create_clock -name clk_adc -period $adc_period [get_ports clk_adc]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] kokyu_lin_electrical.sdc]
source /opt/signoff/sdc.tcl
set adc_edge [at_mean_arrival clk_adc]
set apb_edge [at_mean_arrival clk_apb]

# SOUTH EDGE
set raw_ports [get_ports {raw_0[*] raw_1[*] raw_2[*] raw_3[*]}]
set_input_delay {*}$adc_edge -max 320 $raw_ports
set_input_delay {*}$adc_edge -min 0 $raw_ports
set dither_ports [get_ports {dith_0[*] dith_1[*] dith_2[*] dith_3[*]}]
set_output_delay {*}$adc_edge -max 320 $dither_ports
set_output_delay {*}$adc_edge -min 0 $dither_ports

# NORTH EDGE
set dout_ports [get_ports {dout_0[*] dout_1[*] dout_2[*] dout_3[*] dout_valid}]
set_output_delay {*}$adc_edge -max 400 $dout_ports
set_output_delay {*}$adc_edge -min 0 $dout_ports

# WEST EDGE, APB
set apb_inputs [get_ports {apb_presetn apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# WEST EDGE, RESET AND SCAN
set adc_half [expr {0.5 * $adc_period}]
set apb_half [expr {0.5 * 10000}]
set adc_inputs [get_ports {rst_adc_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$adc_edge -max $adc_half $adc_inputs
set_input_delay {*}$adc_edge -min 0 $adc_inputs
set_input_delay {*}$apb_edge -max $apb_half [get_ports {scan_in[8]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[8]}]
set adc_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$adc_edge -max $adc_half $adc_outputs
set_output_delay {*}$adc_edge -min 0 $adc_outputs
set_output_delay {*}$apb_edge -max $apb_half [get_ports {scan_out[8]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[8]}]

source [file join [file dirname [info script]] kokyu_lin_crossings.sdc]
