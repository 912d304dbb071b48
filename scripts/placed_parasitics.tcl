proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "placed_parasitics: $name is not set"
        exit 1
    }
    return $::env($name)
}

# PLACED LEVEL
foreach lef [require_env LEF_FILES] {
    read_lef $lef
}
foreach library [require_env LIB_FILES] {
    read_liberty $library
}
read_def [require_env DEF_FILE]

# ESTIMATED WIRES
# The level's own layer resistance and capacitance, as its flow uses them
source [require_env RC_FILE]
set spef [require_env SPEF_FILE]
estimate_parasitics -placement -spef_file $spef
if {![file exists $spef] || [file size $spef] == 0} {
    puts "placed_parasitics: no parasitics written to $spef"
    exit 1
}
puts "placed_parasitics: [llength [get_nets *]] nets estimated into $spef"
