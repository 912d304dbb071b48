# SCAN FLOPS
# Every flop but those of the reset synchronisers becomes the scan flop of its
# size and threshold. SDFH has the same QN, CLK and D as DFFHQN, so the cell
# is replaced in place and only SE and SI are new.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set replaced 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    if {[string match *u_sync* [$inst getName]]} {
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr replaced
}
puts "scan_replace: $replaced flops replaced by scan flops"
