# ============================================================================
# bench_finish_at_handoff.sed : rtl/kvt.sv finishing commands at the handoff
# ============================================================================

# A retrieve parked behind a store of its key is then released before the
# store's response is accepted, and run backpressure must fail at its payload
# order case.
s/^    \.finish_valid        (finish_valid),$/    .finish_valid        (done_valid),/
s/^    \.finish_tag          (finish_tag),$/    .finish_tag          (done_tag),/
