source flow/setup.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT_DB)

# FILLERS
# Decap cells can break M1 spacing to wires placed before them. The router
# lays no signal wire on M1 here, so they go in after the route, with fillers
# of each threshold for the gaps that remain.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CHECKPOINT
write_db $out/fill.odb
write_def $out/fill.def
