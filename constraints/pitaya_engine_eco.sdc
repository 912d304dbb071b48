# The signed-off constraints, at the period that CLK_PERIOD sets
source [file join [file dirname [info script]] pitaya_engine.sdc]
