# ============================================================================
# bench_refill_any_epoch.sed : rtl/kvt_displace.sv writing table refills of any epoch
# ============================================================================

# A refill of a read sent before a core reset then writes its old row into
# the cache after the sweep, and run core_reset must fail at its old row case.
s/^  assign refill_request    = head_table & head_current & (mode == MODE_RUN);$/  assign refill_request    = head_table \& (mode == MODE_RUN);/
s/^                   | (head_table & ((mode != MODE_RUN) | ~head_current))$/                   | (head_table \& (mode != MODE_RUN))/
