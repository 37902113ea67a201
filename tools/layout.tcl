# ============================================================================
# layout.tcl : laypnr settings of both levels beyond OpenROAD
# ============================================================================

# laypnr's repair_design leaves the nets of ports under case analysis with
# all their loads (RSZ-9702). scan_en is held so in the functional mode, yet
# reaches every scan flop, so its net is buffered too.
set design_repair_options {-case_ports}
