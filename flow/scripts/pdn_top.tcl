# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's own rows get the partitions' grid, and M7 straps run over the
# whole die. They carry the supply pins of the top.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays between M6 and M7 put cuts 34 nm apart, where the
# rules ask for 45 nm: a pitch of 78 nm leaves 46.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# PARTITION GRID
# The M7 straps land on the partitions' M6 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {pitaya_engine pitaya_linebuf} -orient {R0 MY} -halo 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
