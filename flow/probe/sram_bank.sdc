# Buffer bank probe constraints

# Core clock
create_clock -name CORE_CLK -period 0.88888 [get_ports clk]
set_clock_uncertainty -setup 0.027 [get_clocks CORE_CLK]
set_clock_uncertainty -hold 0.008 [get_clocks CORE_CLK]
