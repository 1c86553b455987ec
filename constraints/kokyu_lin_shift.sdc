# CLOCKS
set adc_period 10000
create_clock -name clk_adc -period $adc_period [get_ports clk_adc]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] kokyu_lin_electrical.sdc]
source /opt/signoff/sdc.tcl
set adc_edge [at_mean_arrival clk_adc]
set apb_edge [at_mean_arrival clk_apb]

# CLK_ADC PORTS
set adc_inputs [get_ports {rst_adc_n scan_en raw_0[*] raw_1[*] raw_2[*] raw_3[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$adc_edge -max 5000 $adc_inputs
set_input_delay {*}$adc_edge -min 0 $adc_inputs
set adc_outputs [get_ports {dith_0[*] dith_1[*] dith_2[*] dith_3[*] dout_0[*] dout_1[*] dout_2[*] dout_3[*] dout_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$adc_edge -max 5000 $adc_outputs
set_output_delay {*}$adc_edge -min 0 $adc_outputs

# CLK_APB PORTS
set apb_inputs [get_ports {apb_presetn apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[8]}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

source [file join [file dirname [info script]] kokyu_lin_crossings.sdc]
