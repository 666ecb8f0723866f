source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/settings/route.tcl
load_stage $::env(FLOW_FINAL_FROM)

# FILL
filler_placement $filler_cells
check_placement -verbose
connect_supplies
check_supplies

# FINAL VIEWS
save_stage 6_final
write_def $out/6_final.def
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $out/6_final.v

# GDS
# KLayout reads the LEFs named in its technology file relative to the DEF, so
# the flow writes a copy of the platform's file with absolute paths. The
# fakeram macros have no layout in the platform and stay empty cells.
exec $::env(FLOW_PYTHON) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $out/klayout.lyt \
  --lef-files $technology_lef {*}$stdcell_lefs {*}$macro_lefs --reference-dir $out
set gds_files {}
foreach flavor $threshold_flavors {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) [join $empty_gds_cells |]
exec klayout -zz -rd design_name=$design_name -rd in_def=$out/6_final.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$out/6_final.gds \
  -rd tech_file=$out/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
