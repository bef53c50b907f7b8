# Power grid: M1 and M2 rails, M5 to M7 straps, an M8 and M9 mesh

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, supply pins on M9
# M8 carries no signals, so it runs at half the M9 pitch. That puts three
# straps of each rail over the bank row.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules, so these
# connections get an explicit cut pitch, in the bank grid too.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank macros
# The bank grid replaces the core straps over each bank and its halo. Three
# M5 pairs take the current off the bank's M4 rails, M6 pairs every 8 um
# join them to one M7 pair in the middle, and that pair lands on the M8
# straps above. The outer M6 pairs sit at the bank's ends, so that no point
# of an M5 strap lies more than 4 um from an M6 crossing.
# Offsets run from the bank's lower left corner to a strap's centre, which
# centres the M5 and M7 pairs on the bank.
#
# At the bank's ends the grid's halo is half the placement halo. pdngen sets
# no via on a rail that touches the grid's halo, so with the full halo the
# rails of the cell rows next to the row's placement halo had no via stack
# along the row, and hold buffers there read up to 27 mV on VSS.
set halo $::env(ULM_HALO)
set end_halo [expr {$halo / 2}]
define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo [list $halo $end_halo $halo $end_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.384
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 8.0 -offset 0.608
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 3.844
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8} -cut_pitch 0.078
