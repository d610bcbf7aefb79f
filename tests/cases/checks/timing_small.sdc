# Clocks of the small timing case, as in functional mode
create_clock -name clk_core -period 6.944 [get_ports clk_core]
create_clock -name clk_tdc -period 13.888 -waveform {0 6.944} [get_ports clk_tdc]
create_clock -name clk_rd -period 10.0 [get_ports clk_rd]
