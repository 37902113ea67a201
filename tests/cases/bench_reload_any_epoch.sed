# ============================================================================
# bench_reload_any_epoch.sed : rtl/kvt_displace.sv loading stash refills of any epoch
# ============================================================================

# Answers to a stash reload cut by a second core reset then end the next
# reload early, and run both_resets must fail at its stash cut case.
s/^  assign reload_load = head_stash & head_current & (mode != MODE_RUN);$/  assign reload_load = head_stash \& (mode != MODE_RUN);/
