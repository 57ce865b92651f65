# Power grid: M1/M2 rails, M5 to M7 straps, M8/M9 mesh with the block pins on M9, SRAM straps

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# Vertical and horizontal layers alternate from M5 to M9, and each strap meets
# only its neighbours: M5 (vertical) under M6 (horizontal), M7 (vertical) and
# the M8/M9 mesh. In run r06 the grid went from the M5 straps straight to M8,
# and each via stack left a 1.6 um M6 pad (180 M6.W.2 markers, over the 0.64 um
# limit) and V7 cuts without M7 enclosure (24 V7.M7.EN.1). With M6 and M7 straps
# under that width every via joins two straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.7 um. With 5.4 um, the channels between the SRAM pairs had one
# strap over their rows above the last M6 strap, and the SRAM clock buffers in the top
# row reached it along 5 um of M1 and M2 rail: run r08 dropped 3.41% of VDD there
# (limit 3%). On r08's placement the finer pitch gave 1.64% on VDD and 1.69% on VSS.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays from M6 up leave 34 nm between cuts, and the rules want
# 45. Between M8 and M9 they break the layout's cut rules too.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The SRAM supplies are M4 stripes across the whole macro. M5 straps over each
# macro pick them up and join the core grid's M6 straps, which run over the
# macros, and stay over a micron away from the pin edge in either orientation.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.2 -pitch 2.0 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
