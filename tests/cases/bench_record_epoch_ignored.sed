# ============================================================================
# bench_record_epoch_ignored.sed : rtl/kvt_confirm.sv taking replies of any epoch
# ============================================================================

# A record reply to a read sent before a core reset is then taken for a
# current read, and run collision must fail at its core-reset cases.
s/if (beat_epoch == epoch_q) begin/if (1'b1) begin/
