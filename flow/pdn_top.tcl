# ============================================================================
# pdn_top.tcl   Top power grid, hub rails to the M9 bump mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The core is the L polygon, so no strap enters the notch. M8 and M9 run
# over the tiles, whose signals cross them on M6 and M7 only. The M9 straps
# are the top's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

# The floorplan repeats the M5 straps' pitch and offset, and keeps the
# ends of the relay fences clear of them.
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.1   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.0

# The M8 to M9 via arrays are spread out: the default pitch breaks the
# cut spacing rule of V8.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The grid tool's M5 to M8 arrays mark the crossings; the post-grid script
# replaces them with stacks that keep the kit's M6, V6 and V7 rules.
add_pdn_connect -grid top -layers {M5 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Via stacks from the M8 mesh down to each tile's M5 supply straps
define_pdn_grid -name tiles -macro -cells {fpa_tile} -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M8}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAMs' supply pins run on M4 across the macro. M5 straps cross them
# and join the mesh above.
define_pdn_grid -name srams -macro -cells {fakeram7_256x256 fakeram_256x64} -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8}
