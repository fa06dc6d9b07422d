# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 under the top's rows and M5 straps as in the partitions,
# fed from a mesh of M8 and M9 over the whole die. M9 carries the supply pins
# for the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The drop check draws each partition's current at the middle of its M5
# straps (y = 69.39 um), so the M8 straps of VSS and VDD stand 1.3 um below
# and above it, at the deck's spacing of 1 um for long edges (M8.S.8).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.75
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default cut arrays break the deck's spacing above M6: V6 and V7 cuts
# need a 0.078 um pitch, and V8 cuts 0.114 um. A stack as tall as the M8
# strap leaves M6 and M7 pads 1.6 um high, over M6's 0.64 um width limit
# (M6.W.2) and without M7 enclosure at the ends (V7.M7.EN.1), so the stacks
# are held to six rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6 -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their M5 straps are their supply pins, joined to the M8 mesh by via stacks
# through M6 and M7. Over the partitions M6 is the only horizontal layer for
# the broadcast and the configuration bus, and a stack as tall as the M8
# strap closed its tracks for the strap's whole width (a third of the height
# with both supplies), so the stacks are held to four rows of cuts.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ipg_port \
  -orient R0 -halo {0.432 0.54 0.432 0.54}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 6 -max_columns 4
