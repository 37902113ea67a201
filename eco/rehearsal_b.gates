# ============================================================================
# rehearsal_b.gates : spare cells of rehearsal b beside cmd_ready_q
# ============================================================================

# Nets of the routed top at cmd_ready_q's AND (_117783_), with
# u_ingress.cmd_ready_q$_DFF_P_ on clock leaf clknet_leaf_134_clk:
#   net36840   ingress reset, active low, pin A
#   _022478_   core ready (value cache and displacement engine), pin B

# Next value of core_ready_q, cleared by the reset
spare  ready_next      and   A=_022478_ B=net36840 Y=ready_next_net

# core_ready_q itself. SE and SI keep their ties, so it stays off the scan
# chains.
spare  ready_register  flop  CLK=clknet_leaf_134_clk D=ready_next_net QN=ready_held_n_net

# The flop's output is inverted, so an inverter gives the AND its true value
spare  ready_held      inv   A=ready_held_n_net Y=ready_held_net
move   _117783_/B ready_held_net
