source flow/setup.tcl
set out $::env(STAGE_DIR)
read_db $::env(INPUT_DB)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M1 and M2 rails reach the M9 pins through M5 and M6 straps and narrow
# M7 straps under the M8 and M9 mesh. At a pitch of 10.8 um the thin rails
# and M5 straps lost 3.5% over the ring, so M5 and M6 stand every 5.4 um.
# A stack from M6 straight to M9 would leave M7 pads as wide as an M9 strap,
# over the deck's 0.64 um limit for M7, so M7 carries straps of its own. The
# cuts of the upper connections are spread to meet the deck's via spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0 -pitch 21.6 -offset 2.528
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRIDS
# Each SRAM has its supply on horizontal M4 rails. Dense M5 straps over the
# macro pick them up and meet the core M6 straps above.
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram_256x64} -halo {1.0 1.0 1.0 1.0} \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Every tap and macro must reach the block pins before any cell is placed.
check_power_grid -net VDD
check_power_grid -net VSS

# CHECKPOINT
write_db $out/pdn.odb
write_def $out/pdn.def
