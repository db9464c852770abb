# ============================================================================
# global_connect.tcl : supply pins of cells added by a step
# ============================================================================

# Buffers and resized cells from placement and repair come without supply
# connections. The rules of the power grid step are kept in the database.
global_connect
