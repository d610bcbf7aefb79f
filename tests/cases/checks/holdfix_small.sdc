# Clocks and port delays of the small hold-fix case, as in functional mode
create_clock -name clk_core -period 6.944 [get_ports clk_core]
create_clock -name clk_tdc -period 13.888 -waveform {0 6.944} [get_ports clk_tdc]
create_clock -name clk_rd -period 10.0 [get_ports clk_rd]

set_input_delay -clock clk_tdc -min 0.8 [get_ports tdc_valid]
set_input_delay -clock clk_tdc -max 6.5 [get_ports tdc_valid]
set_input_delay -clock clk_rd -min 0.0 [get_ports thru_in_valid]
set_input_delay -clock clk_rd -max 5.0 [get_ports thru_in_valid]
