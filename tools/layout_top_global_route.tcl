# ============================================================================
# layout_top_global_route.tcl   laypnr settings ahead of the top's global route
# ============================================================================

# laypnr's repair_design would otherwise buffer thousands of nets over the
# tiles against crosstalk, which no limit of the specification asks for,
# and overflow the channels with the buffers.
set_signoff_parts -noise_cures 0

# The repair's buffers keep the fence that they are put in.
source [file join [file dirname [info script]] .. flow fence_buffers.tcl]
