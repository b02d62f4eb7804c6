# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9 that
# carries the block's supply pins. The adapter feeds the mesh at only 20
# points per rail, so M8 and M9 are wide to spread the current from them.
# Neither layer carries signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
# M5 has half the usual pitch, so that the cells in the narrow channels
# between macro halos are near a strap of each net.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.706 -pitch 2.5 -offset 2.0

# mesh
# M8 is at its maximum width of 2 um.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
# M9 may be at most 2 um wide (deck rule M9.W.5), so each M9 supply strap of
# the old mesh (8 um, centres 10 um apart, VSS and VDD in turn) becomes a group
# of three 2 um straps, 1.333 um apart (the deck and the technology LEF ask
# 1 um between wide M9 edges). The middle strap of each group keeps the old
# centre, since the feed points sit there. pdngen keeps only the first
# statement's straps on a layer where several would lie this close, so one
# statement draws all six straps of a pitch; the list starts at the middle
# VSS strap, whose group's west strap would lie outside the core.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.333 -pitch 20.0 -offset 1.528 \
  -nets {VSS VSS VDD VDD VDD VSS}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 and V8 cuts closer than the deck allows, so both get a
# wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# M5 straps over each macro reach its M4 supply pins, and the core M6
# straps cross above. They are wide because a macro draws up to 11 mA. The
# offset keeps the last strap off the pin edge, where no via fits.
define_pdn_grid -name macros -macro -voltage_domains CORE -orient {R0 MY} \
  -cells {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} -halo {1.5 1.5 1.5 1.5}
add_pdn_stripe -grid macros -layer M5 -width 0.408 -spacing 0.942 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
