# ============================================================================
# bench_retrieve_through_engine.sed : rtl/kvt_probe.sv sending retrieves to the engine
# ============================================================================

# A retrieve that misses again then waits for the engine, so misses are served
# one at a time, and run refill must fail at its misses beside the engine.
s/& (~is_retrieve | (holds_guard & ~retry_lookup) | engine_turn)) begin/) begin/
