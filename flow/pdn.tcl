# ------------------------------------------------------------------------------
# pdn.tcl : power grid for Bijapur-GFP
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# The keep-out's routing blockages on M1 to M5 stop the rails and the M5 straps
# at its edge. M6 and the layers above cross it. M6 and M8 both run east to
# west, so M7 straps under the M9 straps join them. M7 to M9 stand at 10.8 um:
# at 21.6 um the M6 runs to the nearest M7 strap carried most of the static
# drop (4.06% on VDD in route-10).

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.056 -pitch 10.8 -offset 3.528
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.000 -pitch 10.8 -offset 3.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.000 -pitch 10.8 -offset 3.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The kit's deck wants 45 nm between V6 cuts, and pdngen packs them at 34, so
# the M6 to M7 vias get a wider cut pitch. V8 cuts likewise.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# A register file's M4 supply pins are 8 um long and met one core M5 strap,
# so its whole current went through one via a pin and then along M6 to the
# next M7 strap: its pins read the worst drop of the block. Over each macro
# its own grid has M5 at 1.8 um, M6 at 2.7 um and M7 at 5.4 um, joined to the
# core's M8. Trial grids on the routed database that sign-off read in
# route-10, with its instance power, gave a worst VDD drop of 27.6 mV with
# the old grid, 21.4 mV with M7 to M9 at 10.8 um and 7.0 mV with this macro
# grid as well (1.00% VDD, 0.81% VSS).

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 2.0 \
    -orient {R0 MY}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 1.000 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8}
