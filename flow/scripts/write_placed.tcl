read_db 3_3_place_gp.odb
write_def 3_3_place_gp.def
write_verilog -remove_cells {TAPCELL*} 3_3_place_gp.v

# A copy for the equivalence check, without the scan outputs, which the RTL
# ties low.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells {TAPCELL*} 3_3_place_gp_noscan.v
