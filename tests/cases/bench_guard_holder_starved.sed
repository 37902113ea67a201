# ============================================================================
# bench_guard_holder_starved.sed : rtl/kvt_probe.sv keeping the guard holder out of the engine
# ============================================================================

# A guard holder whose b0 an engine page-in took then reads it again and
# again, each refill dropped for the next lock on the row, and run refill
# must fail at its guard holder beside a stream of lists and stores.
s/& (~is_retrieve | (holds_guard & ~retry_lookup) | engine_turn)) begin/\& ~is_retrieve) begin/
