# ============================================================================
# bench_class_without_record.sed : rtl/kvt_pkg.sv choosing classes without the record
# ============================================================================

# A value near a class boundary then gets an extent too small for the record
# and the value, and run collision must fail at its class boundaries.
s/(\([0-9]*\) - RECORD_BYTES)/(\1)/g
