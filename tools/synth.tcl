set out $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first file sets the units (ps, fF), and the SRAM views come last.
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_256x256.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef

# CELL CHOICE
# RVT serves only the port drivers of the constraints. DFFHQx4 and the
# falling-edge flops have no scan twin, scan flops and clock gates come only
# from the RTL or the scan swap, and latches are not wanted anywhere.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDF* ICG* DHL* DLL* DFFASRHQN*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# DESIGN
read_rtl -top qujing_slh {*}$::env(SYNTH_FILES)
# Units stay grouped for the cell count, with logic optimised across their
# borders. Small modules such as the clock block are flattened, so that the
# constraints name their cells as the flat layout does.
set_keep_hierarchy -all -across -min_size 400
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_dont_touch [get_cells -hierarchical {*u_scan_enable_buf *u_scan_in_gate *u_scan_out_gate}]

# The grade's and the derivative's constraints source the base files by
# their path from the project root, so that folder is readable too.
read_sdc -read_dir /opt/signoff -read_dir [pwd] $::env(SDC_DIR)/func.sdc

# SYNTHESIS
synthesize -effort medium -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/qujing_slh.v
report_results > $out/results.txt
report_design_area > $out/area.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt

# CELLS BY UNIT
# Cells of the top level, and cells that synthesis made up inside the small
# flattened modules, carry no unit name and count as top.
set units {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [lindex [split $name /.] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  dict incr units $unit
}
set listing [open $out/cells_by_unit.txt w]
set total 0
foreach unit [lsort [dict keys $units]] {
  puts $listing [format "%-14s %7d" $unit [dict get $units $unit]]
  incr total [dict get $units $unit]
}
puts $listing [format "%-14s %7d" total $total]
close $listing
