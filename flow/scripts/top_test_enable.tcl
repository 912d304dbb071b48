# TEST ENABLE
# test_mode holds the clock gates open in the test modes and is a constant 0
# under the functional constraints that the flow reads, so repair leaves its
# net alone. The gates stand beside the partitions, 340 um apart, and sign-off
# holds the net to the slew limit in every mode. Its case analysis is lifted
# while the limits are repaired, and the constraints are read again after.
unset_case_analysis [get_ports test_mode]
repair_design_helper
read_sdc [file normalize [file join [file dirname [info script]] .. .. constraints $::env(DESIGN_NAME).sdc]]
