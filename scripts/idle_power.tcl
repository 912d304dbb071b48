proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "idle_power: FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

proc require_file {file} {
    if {![file exists $file]} {
        puts "idle_power: FAIL $file does not exist"
        exit 1
    }
    return $file
}

# DESIGN AT THE TYPICAL CORNER
foreach library [require_env LIB_FILES] {
    read_liberty [require_file $library]
}
foreach netlist [require_env NETLISTS] {
    read_verilog [require_file $netlist]
}
link_design pitaya_top

foreach {instance file} [require_env PARASITICS] {
    if {$instance eq "top"} {
        read_spef [require_file $file]
    } else {
        read_spef -path $instance [require_file $file]
    }
}

set ::env(SIGNOFF_MODE) func
read_sdc [require_file [require_env SDC_FILE]]

# CLOCK SLEW WITHOUT A TREE
# Before the tree is built each clock gate drives all its registers alone,
# and the slew of several nanoseconds that follows caps every activity on
# the net at one transition a slew. The clock pins take the sign-off limit
# on clock slew instead.
set wires [require_env WIRES]
if {$wires eq "estimated"} {
    set clock_pins [concat [all_registers -clock_pins] [get_pins -hierarchical */GCLK]]
    set_assigned_transition [require_env CLOCK_SLEW] $clock_pins
    puts "idle_power: no clock tree, [llength $clock_pins] clock pins at [require_env CLOCK_SLEW] ps"
}

# ACTIVITY
# Each run's dump holds its window alone, with the simulated design under
# pitaya_tb/dut.
set run [require_env RUN]
read_vcd -scope pitaya_tb/dut [require_file [require_env VCD_FILE]]

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
set counts {}
foreach line [split $annotation "\n"] {
    if {[regexp {^(\S+)\s+(\d+)$} [string trim $line] -> origin count]} {
        dict set counts $origin $count
    }
}
if {![dict exists $counts vcd] || ![dict exists $counts unannotated]} {
    puts "idle_power: FAIL no annotation summary"
    exit 1
}
set pins [tcl::mathop::+ {*}[dict values $counts]]
puts "idle_power: [dict get $counts vcd] of $pins pins annotated"

# POWER
set json [require_env POWER_FILE]
report_power -format json -digits 6 > $json
report_power
puts "idle_power: $run power written to $json"

# TOP CELLS
# The power of each of the top's own cells in the workload, for the top's
# drop analysis (top_ir.tcl). The partitions' cells are left out.
if {[info exists ::env(INSTANCE_POWER_FILE)] && $::env(INSTANCE_POWER_FILE) ne ""} {
    set out [open $::env(INSTANCE_POWER_FILE) w]
    set count 0
    foreach cell [get_cells *] {
        if {[get_property $cell is_hierarchical]} {
            continue
        }
        set name [get_full_name $cell]
        if {[regexp {^u_(engine[0-3]|linebuf)/} $name]} {
            continue
        }
        lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage total
        puts $out "$name\t$total"
        incr count
    }
    close $out
    puts "idle_power: power of $count top cells written to $::env(INSTANCE_POWER_FILE)"
}
