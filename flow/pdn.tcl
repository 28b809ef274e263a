source $::env(PLAN_DIR)/grid.tcl

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid, rails to the M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 carries only the via stacks between the M6 straps and the M8 mesh
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$strap_pitch / 2 - 0.544}] \
  -pitch $strap_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_offset_y -starts_with $mesh_first_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_offset_x -starts_with $mesh_first_x

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants 45 nm between V6 cuts, more than pdngen leaves by default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# default V8 arrays on 1.6 um straps break the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their supply pins are M4 bars, joined by M5 straps over each macro.
# The grids keep no halo: the rows already stop short of the macros, and a
# halo edge next to a rail made pdngen drop that row's only vias to M5.
# Each queue bank draws about 10 mA at the workload on 6 x 17 um, so its
# grid carries its own M5, M6 and M7 straps down to the M8 mesh: with M5
# straps alone, a bank had an M7 strap of one net only over it, and the
# other net's current crossed up to 10 um of M6 straps (runs/ir_floorplan.rst).
# The checkpoint SRAMs draw as much on 33 x 47 um, under several core
# straps of each net, and keep M5 alone, so that wires still pass over them.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells {fakeregfile_32x46} -halo {0 0 0 0}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.2 -pitch 0.64 -offset 0.5
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 1.536 -offset 0.5
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.48 -pitch 2.048 -offset 0.5
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}

define_pdn_grid -name checkpoint -voltage_domains CORE -macro -cells {fakeram7_64x256} -halo {0 0 0 0}
add_pdn_stripe -grid checkpoint -layer M5 -width 0.12 -spacing 0.2 -pitch 2.0 -offset 0.5
add_pdn_connect -grid checkpoint -layers {M4 M5}
add_pdn_connect -grid checkpoint -layers {M5 M6}

# M8 and M9 have no resistance in the platform, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
