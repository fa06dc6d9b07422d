# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 under every row, straps on M5, which are the block's
# supply pins. The straps are 5.4 um apart. At 2.16 um global routing did
# not converge (port run 14), and at 5.4 um a flit macro meets one or two
# straps of each net on its M4 bars, which dropped 0.80% (port run 11).
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# A macro's current reaches the straps along its M4 bars, at 5 ohm/um, from
# the middle of the macro, so a pair of straps runs over the middle of each
# flit column, 26.352 um apart as the columns are. The same pitch puts one
# pair over the route table and one over the logic between.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 26.352 -offset 4.024
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# macro grids
# The macros' supply pins are M4 bars, which the M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram7_256x34} \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
