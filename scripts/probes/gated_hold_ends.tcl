# PROBE P6: WHERE HOLD CHAINS END, GATED OR FREE
# For each chain of hold buffers in a routed database: the pin it ends at (SI,
# D or other) and whether the flop at its end, and the flop or port that
# drives its start, is clocked through a clock gate. Counts go to stdout.
# With LIBS (one corner), SDC and SPEF it also gives the mean and range of
# the clock arrival at gated and at free flops. Environment: ODB, and LIBS,
# SDC and SPEF for the arrivals.
if {[info exists ::env(LIBS)]} {
    foreach lib $::env(LIBS) { read_liberty $lib }
}
read_db $::env(ODB)
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# A flop is gated when its clock, back through buffers and inverters, comes
# from a clock gate.
proc gated {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} { return "-" }
    set net [$clock getNet]
    for {set i 0} {$i < 40 && $net ne "NULL"} {incr i} {
        set source [driver $net]
        if {$source eq ""} { return free }
        set cell [$source getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} { return gated }
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return free }
        set net [input_net $cell]
    }
    return free
}

set counts {}
set skew_pairs {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} { continue }
    set source [driver [input_net $inst]]
    if {$source ne "" && [string match hold* [[$source getInst] getName]]} { continue }
    set start "port"
    if {$source ne ""} {
        set start [gated [$source getInst]]
    }
    set current $inst
    set end ""
    for {set i 0} {$i < 80} {incr i} {
        set load ""
        foreach iterm [[output_net $current] getITerms] {
            if {[$iterm isInputSignal]} { set load $iterm; break }
        }
        if {$load eq ""} { break }
        if {[string match hold* [[$load getInst] getName]]} {
            set current [$load getInst]
            continue
        }
        set end $load
        break
    }
    if {$end eq ""} { continue }
    set pin [[$end getMTerm] getName]
    if {$pin ni {SI D}} { set pin other }
    set key "$pin [gated [$end getInst]] from [expr {$start eq "-" ? "other" : $start}]"
    dict incr counts $key
    if {$pin in {SI D} && $start in {gated free}} {
        lappend skew_pairs [list $key [[$source getInst] getName] [[$end getInst] getName]]
    }
}
foreach key [lsort [dict keys $counts]] {
    puts "gated_hold_ends: [format %-28s $key] [dict get $counts $key]"
}

# CLOCK ARRIVALS
if {[info exists ::env(LIBS)]} {
    read_sdc $::env(SDC)
    read_spef $::env(SPEF)
    set_propagated_clock [all_clocks]
    set arrivals {}
    foreach inst [$block getInsts] {
        set kind [gated $inst]
        if {$kind eq "-" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { continue }
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
        dict lappend arrivals $kind $arrival
    }
    foreach kind [dict keys $arrivals] {
        set values [lsort -real [dict get $arrivals $kind]]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "gated_hold_ends: %s flops %d, clock arrival mean %.1f ps, from %.1f to %.1f ps" \
            $kind [llength $values] $mean [lindex $values 0] [lindex $values end]]
    }

    # Capture less launch clock arrival on the paths that got hold buffers
    set skews {}
    foreach pair $skew_pairs {
        lassign $pair key launch capture
        set skew [expr {[get_property [get_pins $capture/CLK] arrival_min_rise] \
            - [get_property [get_pins $launch/CLK] arrival_min_rise]}]
        dict lappend skews $key $skew
    }
    foreach key [lsort [dict keys $skews]] {
        set values [dict get $skews $key]
        puts [format "gated_hold_ends: %-28s capture less launch arrival, mean %.1f ps, largest %.1f ps" \
            $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex [lsort -real $values] end]]
    }
}
