# CLOCKS
# The tester drives both clocks at 25 MHz during shift.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# CASE ANALYSIS
# Shift selects the scan path of every flop and holds the reset synchronizers released.
set_case_analysis 1 [get_ports test_mode]
# Shift mode is defined by scan enable high, so capture paths are not timed here.
set_case_analysis 1 [get_ports scan_en]

# PORT BUDGETS BY MODE
set scan_budget 16.0

source flow/sdc/common.sdc
