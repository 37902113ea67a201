# ============================================================================
# layout_top.tcl : laypnr settings of the top beyond OpenROAD
# ============================================================================

# laypnr's repairs also sharpen the edges of nets into or over hardened
# blocks and of resets against crosstalk (RSZ-9972), which neither Liberty's
# limits nor sign-off's timing asks for. At the top that buffered 6,000 nets
# at global routing. The setting stays with the database.
set_signoff_parts -noise_cures 0

# laypnr's hold repair also pads ends that already meet the margin. Only the
# ends that miss it are repaired.
set hold_repair_options {-hold_missed_only}
