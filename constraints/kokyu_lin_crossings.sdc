# CLK_ADC RESET INTO CLK_APB
# rst_adc_n also enters a plain two-flop synchronizer on clk_apb. The wire to its first stage
# is bounded to one clk_adc period, and hold does not apply across the two clocks. Every bound
# in this file is the period of the mode (adc_period, set by the file that sources this one),
# because shift gives the port 5 ns of input delay, more than a functional period.
set adc_reset_sync [get_cells {u_apb_cdc.u_adc_reset_sync.stage1_q*}]
set_max_delay $adc_period -ignore_clock_latency -from [get_ports rst_adc_n] -to $adc_reset_sync
set_false_path -hold -from [get_ports rst_adc_n] -to $adc_reset_sync

# APB REQUEST INTO CLK_ADC
# The request level enters a two-flop synchronizer. Its path is bounded to one clk_adc period,
# and hold does not apply across the two clocks.
set request_sync [get_cells {u_apb_cdc.u_req_sync.stage1_q*}]
set_max_delay $adc_period -ignore_clock_latency -from [get_clocks clk_apb] -to $request_sync
set_false_path -hold -from [get_clocks clk_apb] -to $request_sync

# The command word is held while the request is high and is taken only after the synchronized
# request is seen, so its paths are bounded to one clk_adc period without hold.
set command [get_cells {u_apb_cdc.cmd_write_q* u_apb_cdc.cmd_addr_q* u_apb_cdc.cmd_wdata_q*}]
set_max_delay $adc_period -ignore_clock_latency -from [get_clocks clk_apb] -to $command
set_false_path -hold -from [get_clocks clk_apb] -to $command

# ACKNOWLEDGE INTO CLK_APB
# The acknowledge level enters a two-flop synchronizer, bounded like the request.
set acknowledge_sync [get_cells {u_apb_cdc.u_ack_sync.stage1_q*}]
set_max_delay $adc_period -ignore_clock_latency -from [get_clocks clk_adc] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk_adc] -to $acknowledge_sync

# The response is held while the acknowledge is high and is taken only after the synchronized
# acknowledge is seen, so its paths are bounded to one clk_adc period without hold.
set response [get_cells {u_apb_slave.rdata_q* u_apb_slave.rsp_error_q*}]
set_max_delay $adc_period -ignore_clock_latency -from [get_clocks clk_adc] -to $response
set_false_path -hold -from [get_clocks clk_adc] -to $response
