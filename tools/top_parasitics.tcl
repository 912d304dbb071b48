# The top's layer parasitics file under the router: the flow's own settings,
# then two of the router's.
source [file join [file dirname [info script]] .. flow scripts top_rc.tcl]

# Estimates foretell extraction once the router has the platform's extraction
# rules. Without them, the clock offsets set on placement estimates came out
# of extraction with the partitions up to 27 ps late, and on the global
# routes up to 33 ps early, which cost 3,400 hold buffers in the channel.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules

# Repair otherwise buffers long nets, resets and the partitions' inputs
# against crosstalk, which no limit of the specification asks for. Over the
# partitions that took thousands of buffers and overflowed global routing.
set_signoff_parts -noise_cures 0
