# ============================================================================
# bench_unconfirmed_bit_dropped.sed : rtl/kvt_egress.sv never marking unconfirmed
# ============================================================================

# A retrieve answered without a key check then looks confirmed, and runs s1
# and collision must fail.
s/header = {op, status, last, tag, unconfirmed, 8'd0, host_id};/header = {op, status, last, tag, 1'b0, 8'd0, host_id};/
