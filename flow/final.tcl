# ============================================================================
# final.tcl -- supply mesh resistance for the final drop analysis
# ============================================================================

# The platform gives M8 and M9 no resistance, and the drop analysis stops on
# the mesh without it. The values are those of the extraction rules (kohm/um).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
