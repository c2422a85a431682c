# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 and M6 straps over cells and macros alike, and M7 to M9
# up to the block's supply pins on M8 and M9.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 12.8

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# REGISTER FILE GRID
# A register file draws 7.8 mW in the sign-off's power model on 8.4 x 33.6 um,
# six times the density of a 256x128 SRAM. Under the core's M7 straps, 21.6 um
# apart, its current ran 8 um along M6, 8 um along M7 and 11 um along M8,
# which held 22 of the 27.4 mV of run full-4. It gets M5 straps every 1.08 um
# and three M7 pairs of its own.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 0.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid regfiles -layers {M7 M8}

# MACRO GRID
# The core's M5 straps cross every macro's M4 supply stripes. The grid has no
# halo, because a halo as wide as the row cut ends on the VSS rail along a
# macro's lower edge, and pdngen then drops that rail's vias to M5. Under the
# bitmap the rail was fed from one end over 38 um (21.9 mV in run full-4).
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -default
add_pdn_connect -grid macros -layers {M4 M5}
