# clock gates for banks of enable flops, with their test enable left for the layout to join to scan_en
# A register whose clear lies on a path with an exception keeps its enable multiplexer, and the reset
# constraint covers every path from rst_n, the core reset's bypass into u_ctrl, u_epoch and u_replay too.
# For synthesis alone, that bound is kept only to the sample clock's reset synchronizer, whose paths need it.
unset_path_exceptions -setup -from [get_ports rst_n]
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_ports rst_n] -to [get_cells {u_smp_reset.*}]

# eight registers a gate at most, the fanout limit, and none on a synchronizer stage
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8 -except {*stage1_q* *stage2_q* *_sync*}
