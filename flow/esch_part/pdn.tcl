# ============================================================================
# pdn.tcl : partition power grid, M1 to M6, pins on M6
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# The top joins the partition on its M6 straps, which are the supply pins.
# Nothing is drawn above M6.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Bank macros
# ----------------------------------------------------------------------------

# The banks draw about 3.6 mA each through their M4 pins. Most of the drop
# to them lies in the M5 run from the nearest M6 pin strap (runs/r09), so
# the M6 pitch is 2.7 um and the M5 straps over a bank are 0.216 um wide.
define_pdn_grid -name banks -voltage_domains CORE -macro \
  -cells fakeregfile_64x64 -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.5

add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
