# ============================================================================
# bench_retry_counted_as_miss.sed : rtl/kvt_cmd_table.sv flagging a retry as a miss
# ============================================================================

# A miss that found no free read sets the miss flag and not the retry flag, so
# its next lookup counts as a miss after a refill. The retrieve takes the guard
# there, and its next miss goes to the displacement engine. Run refill must
# fail at its miss streams.
s/retried\[i\] <= park_retry;/retried[i] <= 1'b0;/
s/if (park_retry) begin/if (park_retry) begin missed[i] <= 1'b1;/
