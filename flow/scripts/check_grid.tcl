# SUPPLY CHECK
# Every instance must reach both supply nets through the grid.
foreach net {VDD VSS} {
    check_power_grid -net $net
}
