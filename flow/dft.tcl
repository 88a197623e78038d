# SCAN CONFIGURATION
# Chains are split by clock, so the ring_clk flops form a chain of their own.
# The length is set from the flop count, since the chain limit alone gives fewer, longer chains.
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isSequential]} {
    incr flops
  }
}
set_dft_config -max_length [expr {($flops + 15) / 16}] -max_chains 17 -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
