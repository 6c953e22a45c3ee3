source flow/setup.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_DIR)/func.sdc
source flow/parasitics.tcl

# GLOBAL PLACEMENT
# A product may place without the timing-driven mode, whose repair buffers
# every net that it reads as slow before the tree and the real repair.
set options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {[info exists ::env(GLOBAL_PLACE_TIMING)] && !$::env(GLOBAL_PLACE_TIMING)} {
  global_placement {*}$options
} else {
  global_placement -timing_driven {*}$options
}

# CHECKPOINT
write_db $out/global_place.odb
write_def $out/global_place.def
