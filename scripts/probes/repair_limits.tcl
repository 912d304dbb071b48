# PROBE P1: ELECTRICAL REPAIR WITHOUT THE PLACEMENT'S BUFFERS
# Reads a placed database, takes out the buffers that timing-driven
# placement kept (named rebuffer*), and repairs slew, capacitance and fanout
# again on placement estimates, to count what the limits alone need.
# Environment: LIBS (slow-corner Liberty files, cells first), ODB, SDC,
# DONT_USE_CELLS, PLATFORM_DIR. Run in the router's shell (openroad or the
# flow's executable): openroad -exit scripts/probes/repair_limits.tcl
foreach f $::env(LIBS) { read_liberty $f }
read_db $::env(ODB)
read_sdc $::env(SDC)
source /work/main/flow/scripts/partition_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
remove_buffers [get_cells rebuffer*]
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout
repair_design -verbose
