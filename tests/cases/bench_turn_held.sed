# ============================================================================
# bench_turn_held.sed : rtl/kvt.sv with the bio_ turn held at the command path
# ============================================================================

# The engine then waits for every command-path message, and run backpressure
# must fail at its turn case.
s/bio_prefer_engine <= ~bio_engine_turn;/bio_prefer_engine <= 1'b0;/
