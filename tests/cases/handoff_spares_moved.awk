# ============================================================================
# handoff_spares_moved.awk : spare map with one cell moved
# ============================================================================

# The first spare is moved by one micron in x, so the map check must refuse
# the map against the layout
BEGIN { FS = ","; OFS = "," }
NR == 2 { $4 = sprintf("%.3f", $4 + 1.0) }
{ print }
