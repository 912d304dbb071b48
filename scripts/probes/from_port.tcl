# PROBE P5: THE PATHS FROM ONE INPUT PORT
# Worst setup path from the port named by PORT, with the clock in full.
# Environment: LIBS, ODB, SDC, SPEF, PORT.
foreach f $::env(LIBS) { read_liberty $f }
read_db $::env(ODB)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
report_checks -path_delay max -from [get_ports $::env(PORT)] -format full_clock_expanded -digits 1 -fields {fanout cap slew}
