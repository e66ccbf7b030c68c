# ----------------------------------------------------------------
# pdn.tcl: rails, macro straps and the M8/M9 mesh
# ----------------------------------------------------------------
source [file dirname [info script]]/setup.tcl

read_db $build_dir/2_floorplan.odb
read_corners ss
set_parasitics
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------
# M1 and M2 rails, M5 straps across the whole core and over the macros,
# and the mesh on M8 and M9, whose M9 straps are the block's supply pins.
# The M8 straps stand every 8 um. At 16 um the narrow M5 straps carried
# each SRAM's current up to 8 um to the mesh, and the static drop reached
# 2.88% at the NPH0 macro (run V14). Without the M5 straps' resistance it
# fell by 69%, without that of the stacks up to M8 by 40% (grid trial
# D1). The 8 um pitch halved it, for 0.7% of the M6 routing resource.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.4   -pitch 16.0 -offset 4.0

# The M1 and M2 rails lie on top of each other, and a full via array
# put a V1 cut every 42 nm along each of them (6.3 million cuts). Every
# detailed-route worker holds the grid's shapes in its window, and
# these cuts alone took its first pass from 30 to 47 GB (run M2); one
# cut every 0.54 um ties the rails as well.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0}
add_pdn_connect -grid core -layers {M2 M5}

# pdngen's default via arrays above M6 break the spacing rules, so the
# cut pitch is given for the stack from M5 and between the mesh layers.
# Across a whole M8 strap the stack's M6 pads stand 1.6 um tall, over
# the deck's largest M6 width across its direction (0.64 um, M6.W.2: 421
# markers in run V2), so each stack takes at most six rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------
# The SRAM supply pins are M4 bars across the macro, joined from the core
# M5 straps above them
define_pdn_grid -name sram -macro -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} \
  -voltage_domains CORE -cells {fakeram_256x128 fakeram7_2048x39 fakeram7_128x64}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
