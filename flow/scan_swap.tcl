source flow/setup.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set enable_buffer [$block findInst u_clocks.u_scan_enable_buf]
set enable_net [[$enable_buffer findITerm Y] getNet]

# SWAP
# Each flop is rebuilt as its scan twin of the same size and threshold, under
# the same name and place. The synchronizer first stages and the flags named
# noscan stay plain.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[123]_ASAP7_75t_S?L)$} $master_name {SDFH\1} twin_name]} continue
  set name [$inst getName]
  if {[string match *noscan* $name] || [string match *stage1_q* $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $enable_net
  $twin setOrient $orientation
  $twin setLocation {*}$location
  $twin setPlacementStatus $status
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept kept plain"

global_connect

# CHECKPOINT
write_db $out/scan_swap.odb
write_def $out/scan_swap.def
