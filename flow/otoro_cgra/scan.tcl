source $::env(OTORO_SCRIPTS)/scan_swap.tcl

# The reset synchronizers' flops have an asynchronous set, which no scan flop has, and
# stay out of the chains.
otoro_scan_swap scan_en {u_clk_reset_sync/* u_axil_reset_sync/*}
