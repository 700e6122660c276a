# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails on every row, M5 straps up the rows and M6 straps across
# them. The M6 straps are the partition's supply pins, which the top joins
# from M7. The M5 pitch of 2.7 um keeps every rail segment between the banks
# fed from both ends; at 5.4 um a segment beside a bank halo had one strap and
# dropped 0.99% (part-signoff-1).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# BANKS
# The banks' supplies are M4 stripes across their width. The core's M5
# straps run over each bank and drop onto them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_connect -grid banks -layers {M4 M5}
