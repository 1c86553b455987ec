
# COMMAND HELD INTO CLK_APB
# The level that the clk_adc side holds from the acceptance of a command until its acknowledge
# falls enters a two-flop synchronizer, bounded like the acknowledge. Its first stage is the
# spare flop that release 1.6 joined in metal.
set held_sync [get_cells {spare_g006_flop_0}]
set_max_delay $adc_period -ignore_clock_latency -from [get_clocks clk_adc] -to $held_sync
set_false_path -hold -from [get_clocks clk_adc] -to $held_sync
