# ------------------------------------------------------------------------------
# synth_read.tcl
# Synthesis of the reset read logic for the functional ECO
# ------------------------------------------------------------------------------

# Run from the project root: gatesyn tools/synth_read.tcl. The sources and
# the output come from the environment.

set sources [split $::env(READ_SOURCES)]
set out_dir $::env(READ_OUT)
set top     thp_reset_read_netlist
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT comes first, since it sets the units. The logic takes the same
# libraries as the region logic, so that both ECOs draw from one set of
# cells. Cells that the platform bars for pin access stay out.
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
set_dont_use { *x1p*_ASAP7* *xp*_ASAP7* }

set_thread_count 1

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

read_rtl -top $top {*}$sources
read_sdc $::env(READ_SDC)

synthesize -goal speed
write_netlist -flat -noattr $out_dir/$top.v

report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
report_checks -path_count 5 -from [get_ports {*_n reset}] > $out_dir/paths_registers.rpt
