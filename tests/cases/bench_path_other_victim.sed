# ============================================================================
# bench_path_other_victim.sed : rtl/kvt_displace.sv starting the path at slot 1
# ============================================================================

# The insert's moves then leave the one path that the interface gives, and
# runs displace and collision must fail.
s/^            pick          <= 1'b0;$/            pick          <= 1'b1;/
