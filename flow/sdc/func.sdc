# CLOCKS
create_clock -name core_clk -period 8.51 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# CASE ANALYSIS
# Test mode bypasses the reset synchronizers and enables the clock gates, so it is held low outside test.
set_case_analysis 0 [get_ports test_mode]
# The chip ties scan enable low outside test.
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS BY MODE
set scan_budget 3.8

source flow/sdc/common.sdc
