# ----------------------------------------------------------------
# synth.tcl: Yosys synthesis at the slow corner
# ----------------------------------------------------------------
yosys -import
package require json

set design    tully_tlp
set build_dir $::env(FLOW_BUILD)
set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set period_ps $::env(CLOCK_PERIOD_PS)

# ----------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------
# Logic maps to LVT at SS (0.63 V, 100 C). RVT and SLVT are read only so
# that any instantiated cell of theirs resolves; repair picks SLVT later.
set mapping_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set other_libs {}
foreach vt {RVT SLVT} {
  lappend other_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram7_2048x39 fakeram7_128x64} {
  lappend other_libs $lib_dir/$macro.lib
}

foreach lib [concat $mapping_libs $other_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# DFFHQx4 is the only flop with a Q pin and has no scan twin, so flops
# must map to DFFHQN, which the floorplan swaps for SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------
set project [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set sources {}
foreach file [dict get $project files] {
  if {[file pathtype $file] ne "absolute"} {
    set file [file normalize $file]
  }
  lappend sources $file
}

read_slang --top $design -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy {*}$sources
setattr -unset init
hierarchy -check -top $design

# Each TX pin keeps its own output register. Equal bits of the two lanes
# would otherwise share one register, which can sit by only one pin. The
# reset copies are equal by design and must stay one per unit.
yosys proc
setattr -set keep 1 {tx_lane*/t:$*dff*}
setattr -set keep 1 {reset_copy*/t:$*dff*}

# Register arrays become flops word by word, each named after its own
# index as in the RTL. Left to the synthesis script, memory_share widens
# such an array: the limit of window 4 came out as bits 53 to 105 of
# window 0's, and the comparison with the RTL could not pair such flops.
yosys memory -nowiden

# Every flop stays its own cell. opt_merge joined flops of equal D (the
# per-port reset synchronizers, pointer MSBs beside their Gray bit), and
# their RTL registers then had no partner in the rtl check.
setattr -set keep 1 {t:$*dff*}

# ----------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------
# No adder map: the FA and HA cells make slow ripple chains at this size,
# so adders stay as gates for ABC and the Kogge-Stone carry map.
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -run :fine -extra-map $carry_map
synth -top $design -flatten -run fine: -noabc -extra-map $carry_map
opt -purge

# Flops keep the name of the register they hold
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraint_file $build_dir/objects/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set abc_libs {}
foreach lib $mapping_libs {
  lappend abc_libs -liberty $lib
}
# ABC's delay target leaves the flops' own delays and the wires out of
# the period: clock to QN (75 ps), setup (55 ps), uncertainty (30 ps)
# and about 190 ps of wires and placement buffers. Mapped to the full
# period, the packer's deepest cones kept 50 to 85 ps without wires and
# missed by 36 to 300 ps after placement, as placements varied.
set abc_target [expr {$period_ps - 350}]
abc {*}$abc_libs {*}$dont_use_args -constr $constraint_file -D $abc_target

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------
tee -o $build_dir/reports/synth_check.txt check
tee -o $build_dir/reports/synth_stat.txt stat {*}$abc_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
