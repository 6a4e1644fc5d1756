# standard cell grid
# M1 and M2 rails on every row, M5 and M6 straps every 20 rows (5.4 um). The M6 straps are the pins
# that the top feeds from its M7 straps, so no cell is more than 2.7 um of M5 from one.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# The SRAMs block M1 to M4 and bring their supply out as M4 stripes across the whole macro. M5
# straps every 2.16 um over each macro join those stripes to the core's M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
