
# REQUEST WORD LIVE INTO CLK_ADC
# The live flag is held like the command word: it rises with a new request word, before the
# request is synchronized, and falls only in a reset of clk_apb. Its path to the acceptance
# logic is bounded to one clk_adc period without hold. The flag is the spare flop that release
# 1.7 joined in metal.
set request_live [get_cells {spare_g008_flop_0}]
set_max_delay $adc_period -ignore_clock_latency -from $request_live -to [get_clocks clk_adc]
set_false_path -hold -from $request_live -to [get_clocks clk_adc]
