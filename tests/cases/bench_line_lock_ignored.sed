# ============================================================================
# bench_line_lock_ignored.sed : rtl/kvt_vcache.sv ignoring queued responses' locks
# ============================================================================

# A store may then write a line whose value still waits to be read out, and
# run backpressure must fail at its line-lock case.
s/if (lock_valid\[i\] && lock_index\[i\] == index_q) begin/if (lock_valid[i] \&\& 1'b0) begin/
