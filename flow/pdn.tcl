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
# west, so sparse M7 straps under the M9 straps join them.

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.056 -pitch 21.6 -offset 3.528
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.000 -pitch 21.6 -offset 3.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.000 -pitch 21.6 -offset 3.000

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
# Each macro's M4 supply pins meet the M5 straps that cross it. Its vias to M6
# follow the rule above.

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 2.0 \
    -orient {R0 MY}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
