# ============================================================================
# bench_free_list_newer_first.sed : rtl/kvt_alloc.sv giving newer extents first
# ============================================================================

# An extent read into the second prefetch register goes ahead of the one
# already waiting, so the lists are no longer first in, first out, and runs
# ahb, delete_list and collision must fail.
/^        end else begin$/{
n
s/^          ahead_second_q\[c\] <= arriving_extent\[c\];$/          ahead_second_q[c] <= ahead_first_q[c];\
          ahead_first_q[c] <= arriving_extent[c];/
}
