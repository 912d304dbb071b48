fconfigure stdout -buffering line
proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "top_ir: FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

proc require_file {file} {
    if {![file exists $file]} {
        puts "top_ir: FAIL $file does not exist"
        exit 1
    }
    return $file
}

# LAYOUT
foreach lef [require_env LEF_FILES] {
    read_lef [require_file $lef]
}
read_def [require_file [require_env DEF_FILE]]
set block [ord::get_db_block]

# RESISTANCE
# The drop analysis takes each layer's resistance a square from the database,
# which the kit's LEF leaves unset. The platform's figures a micron of
# minimum-width wire, times that width, give it, and its via figures give
# the cuts'. M8, M9 and their vias, which the top leaves empty, take M7's.
set layer_ohms {}
proc set_layer_rc {args} {
    global layer_ohms
    set options [dict create {*}$args]
    set name [expr {[dict exists $options -layer] ? [dict get $options -layer] : [dict get $options -via]}]
    dict set layer_ohms $name [expr {[dict get $options -resistance] * 1000.0}]
}
proc set_wire_rc {args} {}
source [require_file [require_env RC_FILE]]
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "ROUTING"} {
        set from [expr {[dict exists $layer_ohms $name] ? $name : "M7"}]
        set width [ord::dbu_to_microns [[$tech findLayer $from] getWidth]]
        $layer setResistance [expr {[dict get $layer_ohms $from] * $width}]
    } elseif {[$layer getType] eq "CUT"} {
        $layer setResistance [dict get $layer_ohms [expr {[dict exists $layer_ohms $name] ? $name : "V7"}]]
    }
}
foreach name {M1 M2 M7 V1} {
    puts [format "top_ir: %s at %.3f ohm" $name [[$tech findLayer $name] getResistance]]
}

# POWER
# The top's own cells draw their workload power. A partition's current enters
# through the vias from the M7 straps onto its M6 pins all over its area, so
# the drop inside it is judged at its own level, and the drop in those vias
# below; in this analysis it draws nothing, unless POINT_LOADS names
# partitions whose own power is drawn at one point, as the top's sign-off run
# does.
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set drawn 0
set power 0.0
set lines [split [read [open [require_file [require_env INSTANCE_POWER_FILE]]]] "\n"]
foreach line $lines {
    if {$line eq ""} {
        continue
    }
    lassign [split $line "\t"] name watts
    if {![dict exists $instances $name]} {
        puts "top_ir: FAIL no instance $name in the layout"
        exit 1
    }
    set inst [dict get $instances $name]
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set power [expr {$power + $watts}]
    incr drawn
}
if {[info exists ::env(POINT_LOADS)]} {
    foreach {name watts} $::env(POINT_LOADS) {
        psm::set_inst_power [$block findInst $name] [sta::cmd_scene] $watts
        set power [expr {$power + $watts}]
        puts "top_ir: $name draws [format %.1f [expr {$watts * 1e3}]] mW at one point"
    }
}
puts [format "top_ir: %d cells drawing %.2f mW" $drawn [expr {$power * 1e3}]]

# PARTITIONS' VIAS
# Each partition's current leaves the M7 pins through the via arrays that
# land on its M6 supply pins all over its area. The drop in those arrays is
# the partition's current over their conductance (cuts over a cut's
# resistance, V6 between M6 and M7); it adds to the worst drop of the top's
# own cells below, which bounds the two together. PARTITION_POWER gives each
# partition's power in W by its master's name.
set supply [require_env SUPPLY_VOLTS]
set partition_power [require_env PARTITION_POWER]
set cut_ohms [[$tech findLayer V6] getResistance]
set partition_drop {VDD 0.0 VSS 0.0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![dict exists $partition_power $master]} {
        puts "top_ir: FAIL no power given for partition $master ([$inst getName])"
        exit 1
    }
    set amps [expr {[dict get $partition_power $master] / $supply}]
    set box [$inst getBBox]
    foreach name {VDD VSS} {
        set cuts 0
        foreach swire [[$block findNet $name] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] || [set via [$shape getBlockVia]] eq "NULL"} {
                    continue
                }
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
                    continue
                }
                foreach cut [$via getBoxes] {
                    if {[[$cut getTechLayer] getName] eq "V6"} {
                        incr cuts
                    }
                }
            }
        }
        if {$cuts == 0} {
            puts "top_ir: FAIL no V6 cut of $name over [$inst getName]"
            exit 1
        }
        set volts [expr {$amps * $cut_ohms / $cuts}]
        puts [format "top_ir: %s %s %.1f mA through %d V6 cuts, %.4f mV" [$inst getName] $name \
            [expr {$amps * 1e3}] $cuts [expr {$volts * 1e3}]]
        dict set partition_drop $name [expr {max([dict get $partition_drop $name], $volts)}]
    }
}

# DROP
# Each net is fed over its pins on M7, as the specification's budget of 1%
# for the top assumes.
set limit [require_env LIMIT_PCT]
set failed 0
set summary [open [file join [require_env OUT_DIR] top_ir.txt] w]
foreach {net ground} {VDD 0 VSS 1} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$ground ? 0 : $supply}]
    set file [file join [require_env OUT_DIR] $net.voltage.csv]
    analyze_power_grid -net $net -voltage_file $file
    set worst 0.0
    set place {}
    set rows [split [read [open $file]] "\n"]
    foreach row [lrange $rows 1 end] {
        set fields [split $row ,]
        if {[llength $fields] < 6} {
            continue
        }
        set volts [lindex $fields 5]
        set drop [expr {$ground ? $volts : $supply - $volts}]
        if {$drop > $worst} {
            set worst $drop
            set place "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
        }
    }
    set worst [expr {$worst + [dict get $partition_drop $net]}]
    set pct [expr {100.0 * $worst / $supply}]
    set verdict [expr {$pct <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "top_ir: %s %s %.3f%% (%.2f mV, with %.4f mV in a partition's vias) at %s, limit %s%%" \
        $verdict $net $pct [expr {$worst * 1e3}] [expr {[dict get $partition_drop $net] * 1e3}] $place $limit]
    puts $summary [format "%s %.4f" $net $pct]
}
close $summary
exit [expr {$failed ? 1 : 0}]
