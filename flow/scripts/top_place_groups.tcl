# GROUPS HELD THROUGH GLOBAL PLACEMENT
# top_strip.tcl frees them for legalisation. The keep-outs beside the
# partitions' pins stay.
source [file join [file dirname [info script]] top_strip_registers.tcl]
source [file join [file dirname [info script]] top_dispatch_queues.tcl]
source [file join [file dirname [info script]] top_request_registers.tcl]
source [file join [file dirname [info script]] top_response_registers.tcl]
source [file join [file dirname [info script]] top_pin_access.tcl]
