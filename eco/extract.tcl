# PARASITICS OF THE ROUND
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_DEF)

# The platform's via resistances are set in the library's units, so one
# library is read for them. The technology LEF gives every cut 0 ohm.
read_liberty [lindex $::env(LIB_FILES) 0]
source $::env(PLATFORM_DIR)/setRC.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
