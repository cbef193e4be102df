# ----------------------------------------------------------------------------
# pdn.tcl  Power grid, M1 rails to the M9 mesh
# ----------------------------------------------------------------------------

source flow/platform.tcl

read_db $build_dir/2_spares.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Every via layer joins only the two strap layers next to it. The M7 straps
# sit on the M7 track grid and their pitch is a whole number of tracks, so
# every strap takes the same nine tracks. The keep-out's routing obstructions
# on M1 to M5 stop the rails and the M5 straps at its edge.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072  -pitch 5.4   -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412  -pitch 5.4   -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.336 -pitch 21.76 -offset 3.296
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800  -pitch 10.8  -offset 5.257
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.800  -pitch 10.8  -offset 2.000

# Cut pitches from V6 up are set by hand, because the generator's own
# arrays break the deck's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The macros' supply pins are M4 bars across their whole width. The core's
# M5 straps run over the macros and land on every bar.
define_pdn_grid -name macros -macro -cells $macro_names \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------
read_kit_liberty [db_flavours] SS
set_parasitics
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
stage_end pdn
