# ============================================================================
# pdn_post.tcl   Steps after the grid tool: bank straps, then via stacks
# ============================================================================

set pdn_post_dir [file dirname [file normalize $::env(POST_PDN_TCL)]]
source [file join $pdn_post_dir pdn_banks.tcl]
source [file join $pdn_post_dir pdn_stacks.tcl]
