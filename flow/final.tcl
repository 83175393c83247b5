# ------------------------------------------------------------------------------
# final.tcl
# Filler, final database, netlist and merged GDS
# ------------------------------------------------------------------------------

set design_input $::env(FLOW_OUT)/eco/$::env(DESIGN_NAME).odb
source [file dirname [info script]]/setup.tcl

set out_dir $::env(FLOW_OUT)/final
file mkdir $out_dir
set name $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)

# ==============================================================================
# Filler
# ==============================================================================

# Every row is filled, as the kit's deck expects. The platform has no fill
# rules for ASAP7, so no metal fill is added.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ==============================================================================
# Database, DEF and netlist
# ==============================================================================

write_db      $out_dir/$name.odb
write_def     $out_dir/$name.def
write_verilog -remove_cells $::env(FILL_CELLS) $out_dir/$name.v

# ==============================================================================
# GDS
# ==============================================================================

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $::env(LIB_VTS) {
    lappend lefs $platform/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}
lappend lefs $platform/lef/$::env(MACRO_CELL).lef

set command [list $::env(PYTHON_EXE) scripts/merge_gds.py --def $out_dir/$name.def \
    --tech $::env(GDS_TECH) --allow-empty $::env(GDS_ALLOW_EMPTY) --out $out_dir/$name.gds]
foreach lef $lefs {
    lappend command --lef $lef
}
foreach gds $::env(GDS_CELLS) {
    lappend command --gds $gds
}
exec {*}$command >@ stdout 2>@ stderr
