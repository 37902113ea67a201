# ============================================================================
# rehearsal_b.gates : spare cells of rehearsal b beside cmd_ready_q
# ============================================================================

# Nets of the routed top at cmd_ready_q's AND (_110139_), with
# u_ingress.cmd_ready_q$_DFF_P_ on clock leaf clknet_leaf_381_clk:
#   net45310   core ready (value cache and displacement engine), pin A
#   net40027   ingress reset, active low, pin C

# Next value of core_ready_q, cleared by the reset
spare  ready_next      and   A=net45310 B=net40027 Y=ready_next_net

# core_ready_q itself. SE and SI keep their ties, so it stays off the scan
# chains.
spare  ready_register  flop  CLK=clknet_leaf_381_clk D=ready_next_net QN=ready_held_n_net

# The flop's output is inverted, so an inverter gives the AND its true value
spare  ready_held      inv   A=ready_held_n_net Y=ready_held_net
move   _110139_/A ready_held_net
