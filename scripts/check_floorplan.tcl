set failures 0
proc result {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
    return $::env($name)
}

# TARGETS
# Utilisation counts cells, taps and macros over the core, fill aside, and
# is held within 1 point of the specification's target on the routed
# database (STAGE routed). At global placement the tree and repair buffers
# are still missing, so the figure there is printed but not judged.
set level [require_env LEVEL]
set stage [require_env STAGE]
if {$stage ni {placed routed}} {
    puts "FAIL setup: STAGE is $stage, not placed or routed"
    exit 1
}
set targets {
    pitaya_engine  {utilisation 54.0 band 1.0 top_layer M6 halo 2.0 chains {0 1}}
    pitaya_linebuf {utilisation 46.0 band 1.0 top_layer M6 halo 2.0 chains {0 1}}
    pitaya_top     {top_layer M7 halo 1.0 chains {10 11} channel 12.0 aspect 1.4}
}
if {![dict exists $targets $level]} {
    puts "FAIL setup: no targets for $level"
    exit 1
}
set target [dict get $targets $level]

# DESIGN
foreach lef [require_env LEF_FILES] {
    read_lef $lef
}
set def_file [require_env DEF_FILE]
if {![file exists $def_file]} {
    puts "FAIL setup: $def_file does not exist"
    exit 1
}
read_def $def_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    ord::dbu_to_microns $value
}

# FLOW SETTINGS
set config_file [require_env CONFIG_FILE]
set settings {}
set config [open $config_file]
foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $config

set top_layer [dict get $target top_layer]
result routing_layers [expr {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] \
    "MAX_ROUTING_LAYER [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : {unset}}], target $top_layer"

set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$port getName]
            }
        }
    }
}
result pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] pins above $top_layer [lrange $high_pins 0 4]"

# Supply pins of the level sit on its top layer.
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
result supply_pins [expr {[dict keys $supply_layers] eq [list $top_layer]}] "supply pins on [dict keys $supply_layers]"

# MACROS
set macros {}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {[$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
}

set bad_orient {}
set outside {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
result macro_orientation [expr {[llength $macros] > 0 && [llength $bad_orient] == 0}] \
    "[llength $macros] macros, [llength $bad_orient] not in R0 or MY [lrange $bad_orient 0 3]"
result macro_inside [expr {[llength $outside] == 0}] "[llength $outside] macros outside the core [lrange $outside 0 3]"

# KEEP-OUTS
# No row may come nearer a macro than the halo.
set halo [ord::microns_to_dbu [dict get $target halo]]
set intrusions {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
        set macro [$inst getBBox]
        if {[$box xMin] < [$macro xMax] + $halo - 1 && [$macro xMin] - $halo + 1 < [$box xMax] &&
            [$box yMin] < [$macro yMax] + $halo - 1 && [$macro yMin] - $halo + 1 < [$box yMax]} {
            lappend intrusions "[$row getName] at [$inst getName]"
        }
    }
}
result keep_outs [expr {[llength $intrusions] == 0}] \
    "[llength $intrusions] rows inside a [dict get $target halo] um halo [lrange $intrusions 0 2]"

# UTILISATION
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100.0 * $cell_area / $core_area}]
if {[dict exists $target utilisation]} {
    set goal [dict get $target utilisation]
    set low [expr {$goal - [dict get $target band]}]
    set high [expr {$goal + [dict get $target band]}]
    if {$stage eq "routed"} {
        result utilisation [expr {$utilisation >= $low && $utilisation <= $high}] \
            [format "%.2f%% of the core (%.1f of %.1f um2), target %.1f%% (%.1f to %.1f on the routed database)" \
                $utilisation $cell_area $core_area $goal $low $high]
    } else {
        puts [format "INFO utilisation: %.2f%% of the core at global placement, not judged: the target %.1f%% (%.1f to %.1f) holds on the routed database" \
            $utilisation $goal $low $high]
    }
} else {
    result utilisation 1 [format "%.1f%% of the core, no target" $utilisation]
}

# PIN SIDES
proc side {port} {
    set die [[ord::get_db_block] getDieArea]
    set box [[lindex [$port getBPins] 0] getBBox]
    if {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    } elseif {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    }
    return none
}

proc expected_side {level name} {
    switch $level {
        pitaya_engine {
            return [expr {[regexp {^(rec|ref|chr)_} $name] ? "west" : "east"}]
        }
        pitaya_linebuf {
            return west
        }
        default {
            return [expr {[regexp {^(rec|ref|chr)[0-3]_} $name] ? "west" : "north"}]
        }
    }
}

set misplaced {}
foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$port getName]
    if {[llength [$port getBPins]] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    set found [side $port]
    set wanted [expected_side $level $name]
    if {$found ne $wanted} {
        lappend misplaced "$name $found"
        continue
    }
    # At the top, each engine's streams leave beside that engine.
    if {$level eq "pitaya_top" && [regexp {^(rec|ref|chr)([0-3])_} $name -> stream index]} {
        set engine [[$block findInst u_engine$index] getBBox]
        set pin [[lindex [$port getBPins] 0] getBBox]
        if {[$pin yMin] < [$engine yMin] || [$pin yMax] > [$engine yMax]} {
            lappend misplaced "$name beside another engine"
        }
    }
}
result pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their side [lrange $misplaced 0 4]"

# CHANNELS AND OUTLINE
if {[dict exists $target channel]} {
    set limit [dict get $target channel]
    set wide {}
    foreach a $macros {
        foreach b $macros {
            if {$a eq $b} {
                continue
            }
            set box_a [$a getBBox]
            set box_b [$b getBBox]
            set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
            set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
            if {$overlap_x > 0 && [$box_b yMin] >= [$box_a yMax]} {
                set gap [um [expr {[$box_b yMin] - [$box_a yMax]}]]
            } elseif {$overlap_y > 0 && [$box_b xMin] >= [$box_a xMax]} {
                set gap [um [expr {[$box_b xMin] - [$box_a xMax]}]]
            } else {
                continue
            }
            set nearest 1
            foreach c $macros {
                if {$c ne $a && $c ne $b} {
                    set box_c [$c getBBox]
                    if {[$box_c xMin] >= [$box_a xMax] && [$box_c xMax] <= [$box_b xMin] && $overlap_y > 0} {
                        set nearest 0
                    }
                    if {[$box_c yMin] >= [$box_a yMax] && [$box_c yMax] <= [$box_b yMin] && $overlap_x > 0} {
                        set nearest 0
                    }
                }
            }
            if {$nearest && $gap > $limit + 0.001} {
                lappend wide "[$a getName]-[$b getName] [format %.3f $gap]"
            }
        }
    }
    result channels [expr {[llength $wide] == 0}] "[llength $wide] channels wider than $limit um [lrange $wide 0 3]"
}
if {[dict exists $target aspect]} {
    set aspect [expr {double([$die dy]) / [$die dx]}]
    set wanted [dict get $target aspect]
    result outline [expr {abs($aspect - $wanted) <= 0.01 * $wanted}] [format "height over width %.3f, target %.2f" $aspect $wanted]
}

# SCAN CHAINS
# Each chain runs from scan_in[k] through SI and QN to scan_out[k], inside
# the level, with all of its flops on one clock source (at the top, the clk
# chain also on the storage gates). Every scan flop is in exactly one chain,
# and the reset synchronisers in none.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_source {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] || $input eq "NULL"} {
            return [$inst getName]
        }
        set net [$input getNet]
    }
    return ""
}

# The port or cell that drives the net, back through port and repair
# buffers and inverter pairs. Repair on the routed line buffer put a clock
# inverter (CKINVDC) into a chain, so those count as inverters too.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || $input eq "NULL"} {
            return [$inst getName]
        }
        set net [$input getNet]
    }
    return ""
}

# The end of a chain behind its scan output: back through port buffers and
# the AND gate with test_mode that holds the output low outside test mode.
proc chain_end {port} {
    set source [source_of [$port getNet]]
    set inst [[ord::get_db_block] findInst $source]
    if {$inst eq "NULL" || ![string match AND2* [[$inst getMaster] getName]]} {
        return $source
    }
    set inputs [lmap pin {A B} {source_of [[$inst findITerm $pin] getNet]}]
    set others [lsearch -all -inline -not -exact $inputs test_mode]
    if {[llength $others] != 1} {
        return $source
    }
    return [lindex $others 0]
}

# The top's storage gates (dispatch queue and channel) open with the rest in
# the test modes, so the top's clk chain may also take their flops.
proc storage_gate {source} {
    expr {[string match u_dispatch.u_cg_queue.* $source] || [string match u_channel.*u_cg_* [string map {\\ {}} $source]]}
}

# The engine's register gates are open whenever scan_en is high, so a chain
# may take their flops: each such gate counts as the source that clocks it.
proc through_register_gate {source} {
    set inst [[ord::get_db_block] findInst $source]
    if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
        return $source
    }
    if {[source_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
        return $source
    }
    clock_source $inst
}

set scan_flops {}
set successor {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    dict set scan_flops [$inst getName] $inst
    set before [source_of [[$inst findITerm SI] getNet]]
    if {[dict exists $successor $before]} {
        dict lappend successor $before [$inst getName]
    } else {
        dict set successor $before [list [$inst getName]]
    }
}

set seen {}
set chain_faults {}
foreach index [dict get $target chains] {
    set current "scan_in\[$index\]"
    set length 0
    set sources {}
    while {[dict exists $successor $current]} {
        set next [dict get $successor $current]
        if {[llength $next] != 1} {
            lappend chain_faults "$current feeds SI of [llength $next] flops"
        }
        set current [lindex $next 0]
        if {[dict exists $seen $current]} {
            lappend chain_faults "$current in two chains or a loop"
            break
        }
        dict set seen $current $index
        dict set sources [clock_source [dict get $scan_flops $current]] 1
        if {[string match *u_sync* $current]} {
            lappend chain_faults "synchroniser flop $current in chain $index"
        }
        incr length
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$out eq "NULL" || [chain_end $out] ne $current || $length == 0} {
        lappend chain_faults "chain $index does not end at scan_out\[$index\]"
    }
    set own_sources [dict keys $sources]
    if {$level eq "pitaya_top"} {
        set own_sources [lmap source $own_sources {expr {[storage_gate $source] ? [continue] : $source}}]
    }
    if {$level eq "pitaya_engine"} {
        set own_sources [lsort -unique [lmap source $own_sources {through_register_gate $source}]]
    }
    if {[llength $own_sources] != 1} {
        lappend chain_faults "chain $index has clock sources [dict keys $sources]"
    }
    puts "chain $index: $length flops, clock [dict keys $sources]"
}
set outside_chains [expr {[dict size $scan_flops] - [dict size $seen]}]
if {$outside_chains != 0} {
    lappend chain_faults "$outside_chains scan flops in no chain"
}
foreach inst [$block getInsts] {
    if {[string match *u_sync* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend chain_faults "[$inst getName] is a scan flop"
    }
}

# The top wires each partition's chains to its own scan ports, the outputs
# through their gates and buffers.
if {$level eq "pitaya_top"} {
    foreach {instance first} {u_engine0 0 u_engine1 2 u_engine2 4 u_engine3 6 u_linebuf 8} {
        foreach k {0 1} {
            set bit [expr {$first + $k}]
            foreach {pin port} [list scan_in\[$k\] scan_in\[$bit\] scan_out\[$k\] scan_out\[$bit\]] {
                set iterm [[$block findInst $instance] findITerm $pin]
                if {[string match scan_in* $pin]} {
                    set wired [expr {[source_of [$iterm getNet]] eq $port}]
                } else {
                    set wired [expr {[chain_end [$block findBTerm $port]] eq $instance}]
                }
                if {!$wired} {
                    lappend chain_faults "$instance/$pin not wired to $port"
                }
            }
        }
    }
}
result scan_chains [expr {[llength $chain_faults] == 0}] \
    "[llength [dict get $target chains]] chains, [dict size $seen] of [dict size $scan_flops] scan flops, faults: [lrange $chain_faults 0 4]"

puts "$failures checks failed"
exit [expr {$failures > 0}]
