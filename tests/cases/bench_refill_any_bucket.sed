# ============================================================================
# bench_refill_any_bucket.sed : rtl/kvt_cmd_table.sv matching refills without the bucket
# ============================================================================

# A refill then releases a command waiting for another bucket's read under
# the same tag and space, which reads its bucket again, and run core_reset
# must fail at its old read case.
s/^          & (read_bucket_q\[r\] == refill_bucket)) begin$/          ) begin/
