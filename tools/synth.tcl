proc env_or {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

lassign $argv level out
file mkdir $out

# LIBRARIES
set_thread_count [env_or THREADS 4]
read_liberty -dont_use [env_or DONT_USE_CELLS] {*}[env_or LIB_FILES]
set_tie_cells -per_port -high [env_or TIEHI_CELL_AND_PORT] -low [env_or TIELO_CELL_AND_PORT]
set_port_buffer [lindex [env_or MIN_BUF_CELL_AND_PORTS] 0]

# REGISTERS
# Registers stay as written, each with its own polarity, so that the scan
# swap, the equivalence check and the sign-off reset check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# SOURCES
set options [list -top $level -ignore_assertions]
foreach dir [env_or INCLUDE_DIR] {
    lappend options -include $dir
}
foreach module [env_or BLACKBOXES] {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}[env_or RTL_FILES]

# Counting runs keep the units apart, so that cells can be told by unit.
if {[env_or KEEP_MODULES] ne ""} {
    set_keep_hierarchy [env_or KEEP_MODULES]
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [env_or SDC_FILE]

# Synthesis times with the constraints' own derates, as layout does. An extra
# late derate of 5% above them cost the engine 526 cells (1.8%) on paths
# that layout then met with room to spare (run record Area recovery).

# Clock gates and synchronisers keep their cells whatever their inputs.
set kept [get_cells -quiet -hierarchical {*u_icg *u_cg_* *u_sync*}]
if {[llength $kept]} {
    set_dont_touch $kept
}

# BUILD
# High effort searches longer for smaller cells at the same timing: the
# engine came out at 27,947 cells against 28,537 at the default effort, in
# 40 s against 8 s (run record Area recovery).
synthesize -stages $out/stages -effort high
report_results
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
write_netlist $out/$level.v
