..
   ----------------------------------------------------------------
   runs.rst: table of implementation runs
   ----------------------------------------------------------------

=====================
Tully-TLP Run Table
=====================

Each run below was made from the commit named, with the flow of that
commit. Slack is in ps at SS (0.63 V, 100 C) with 5% derates and 30 ps setup
uncertainty, on ideal clocks, and hold is the worst at FF. Timing after
placement uses wire estimates from placement. Figures that involve the SRAM
macros rest on their typical-only timing views and are estimates. A dash
means the stage was not reached.

=== ======= ================ ====== ========= ====== ======== ====== ============= =========
Run Commit  Stage            WNS    TNS (ns)  Hold   Overflow DRC    Area          Cells
=== ======= ================ ====== ========= ====== ======== ====== ============= =========
S1  5930f0d synthesis, x3    -      -         -      -        -      24,746 um2    178,388
P1  5930f0d placed (P-1)     -186.4 -534.8    -18.0  -        -      235 x 307 um  183,678
S2  ba2e900 synthesis        -211.7 -131.9    -      -        -      25,663 um2    185,748
S3  ea65d3a synthesis        -27.5  -9.3      -      -        -      25,838 um2    186,036
G1  ea65d3a global, legal    -      -         -      -        -      235 x 307 um  188,925
P2  ea65d3a placed (P-2)     -72.5  -29.9     -18.0  -        -      235 x 307 um  191,102
S4  847569a synthesis        -46.5  -9.3      -      -        -      25,719 um2    184,110
P3  847569a placed (P-3)     -45.9  -18.8     -18.1  -        -      235 x 307 um  188,634
S5  e2b9f03 synthesis        +13.0  -         -      -        -      25,761 um2    184,618
P4  e2b9f03 placed (P-4)     -41.7  -20.1     -17.9  -        -      235 x 307 um  189,056
T1  847569a clock tree on P3 -      -         -      -        -      235 x 307 um  -
P5  e625222 placed, chains   -46.8  -27.3     -14.8  -        -      235 x 305 um  186,029
G2  d3bdf29 CI, global       -      -         -      -        -      235 x 305 um  -
T2  eb79e26 clock tree on P5 -      -         -      -        -      235 x 305 um  -
H1  eb79e26 repair, hold, P5 -37.1  -26.4     -106.5 -        -      235 x 305 um  -
G3  031dd8e CI, global       -      -         -      -        -      235 x 305 um  -
G4  393b569 CI, global       -      -         -      -        -      235 x 305 um  -
G5  8a938fe CI, global       -      -         -      -        -      235 x 305 um  -
T3  66f2b0f clock trees, P5  -      -         -      -        -      235 x 305 um  -
S6  8a938fe synthesis        -      -         -      -        -      25,726 um2    184,122
P6  8a938fe placed, chains   -74.3  -42.4     -14.7  -        -      235 x 305 um  185,597
T4  66f2b0f clock tree on P6 -      -         -      -        -      235 x 305 um  -
R6  66f2b0f P6 to global     -39.4  -24.4     -78.8  0        -      235 x 305 um  209,541
P7  cbb598c P6 again, global -39.4  -24.4     -78.8  0        -      235 x 305 um  209,541
R7  cbb598c route of P7, 1st -      -         -      -        80,724 235 x 305 um  -
T5  861ef0d clock tree on P7 -      -         -      -        -      235 x 305 um  -
S7  9bd619b synthesis        -      -         -      -        -      25,745 um2    184,347
P8  861ef0d placed, chains   -131.5 -51.1     -      -        -      235 x 305 um  -
H2  861ef0d repair, hold, P8 -84.6  -30.3     -52.6  -        -      235 x 305 um  -
R8  861ef0d P8 global route   -      -         -      0        -      235 x 305 um  -
S8  319a16e synthesis        -      -         -      -        -      25,745 um2    184,347
P9  319a16e placed, chains   -131.5 -51.1     -      -        -      235 x 305 um  185,883
T6  aa83bb8 clock tree on P9 -      -         -      -        -      235 x 305 um  -
H3  657afb7 repair, hold, P9 -99.2  -28.6     -28.1  -        -      235 x 305 um  201,054
S9  89d08d7 synthesis, x4    -      -         -      -        -      -             184,360
R9  657afb7 H3 global route   -92.4  -28.8     -      0        -      235 x 305 um  -
P10 89d08d7 placed, x4       -89.7  -38.4     -      -        -      235 x 305 um  -
T7  89d08d7 clock tree, P10  -      -         -      -        -      235 x 305 um  -
H4  89d08d7 repair, hold, x4 -99.1  -23.6     -33.0  -        -      235 x 305 um  -
R10 e9876f9 H4 global route   -      -         -      0        -      235 x 305 um  -
P11 89d08d7 branch, x4       -95.7  -40.5     -      -        -      235 x 305 um  -
S10 4d8121e synthesis        -      -         -      -        -      25,752 um2    184,360
P12 4d8121e placed           -89.7  -38.4     -      -        -      235 x 305 um  -
T8  4d8121e clock tree, P12  -      -         -      -        -      235 x 305 um  -
H5  4d8121e repair, hold     -99.1  -23.6     -33.0  -        -      235 x 305 um  -
R11 4d8121e H5 global route   -96.3  -25.5     -      0        -      235 x 305 um  202,370
R12 ad71240 route, 2 passes  -      -         -      -        10,325 235 x 305 um  -
S11 1fbe527 synthesis        -      -         -      -        -      25,825 um2    184,723
P13 f001213 placed, x4       -222.1 -232.2    -      -        -      235 x 305 um  -
P14 f001213 P13, fanout 16   -      -         -      -        -      235 x 305 um  -
P15 f001213 P13, trees       -52.0  -21.6     -      -        -      235 x 305 um  -
P16 827f7dc placed           -36.6  -20.3     -14.9  -        -      235 x 305 um  186,026
T9  db3919e clock tree, P16  -      -         -      -        -      235 x 305 um  -
H6  db3919e repair, hold     -56.2  -1.2      -      -        -      235 x 305 um  -
R13 db3919e H6 global route   -60.3  -4.1      -      0        -      235 x 305 um  -
G6  827f7dc CI, global       -      -         -      -        -      235 x 305 um  -
V2  e542741 sign-off of R12  -96.0  -24.6     -164.1 -        9,386  235 x 305 um  -
V3  827f7dc P16, two checks  -      -         -      -        -      235 x 305 um  -
V4  f1be2be P16, 3 checks    -      -         -      -        -      235 x 305 um  -
S12 8d8e3c1 synth, polarity    -      -         -      -        -      24,400 um2    160,244
P17 8d8e3c1 placed, S12      -180.8 -81.2     -18.8  -        -      234 x 305 um  179,506
S13 8d8e3c1 S12 with buffers  -      -         -      -        -      25,500 um2    175,780
P18 8d8e3c1 placed, S13      -266.3 -141.4    -18.1  -        -      234 x 305 um  179,304
P19 de3ab62 P16 again        -36.6  -20.3     -14.9  -        -      235 x 305 um  186,041
P20 82e15e7 flops kept       -300.1 -151.6    -14.5  -        -      235 x 305 um  186,014
S14 0175c8f synth, ABC 650ps  -      -         -      -        -      25,900 um2    185,097
P21 0175c8f placed, S14      -253.0 -106.8    -14.6  -        -      235 x 305 um  185,893
M0  8605082 R13, 2 arenas     -      -         -      -        -      235 x 305 um  -
M1  8605082 R13 route, tcm    -      -         -      -        -      235 x 305 um  -
M2  8605082 R13, V1 0.54 um   -      -         -      -        -      235 x 305 um  -
G7  ac928a5 CI, global       -      -         -      -        -      235 x 305 um  -
G8  53c81ed CI, global       -      -         -      -        -      235 x 305 um  -
G9  03cd577 CI, global       -      -         -      -        -      235 x 305 um  -
T17 0175c8f tree on P21      -290.1 -144.9    -      -        -      235 x 305 um  -
H7  0175c8f hold, T17         -      -         -35.3  -        -      235 x 305 um  -
R15 0175c8f H7 global route  -191.3 -121.1    -      0        -      235 x 305 um  -
R16 0175c8f R15, first pass  -      -         -      -        73,616 235 x 305 um  -
T18 21432e6 new tree on P21  -251.7 -115.6    -      -        -      235 x 305 um  -
R17 21432e6 T18 global route -210.5 -84.0     -      0        -      235 x 305 um  -
P22 768e480 placed, S24 RTL   -38.3  -17.9     -14.8  -        -      235 x 305 um  188,304
T19 768e480 tree, repair     0.0    -         -      -        -      235 x 305 um  -
H8  768e480 hold, T19         -      -         -5.4   -        -      235 x 305 um  -
R18 768e480 H8 global route   0.0    -         -      0        -      235 x 305 um  -
W1  28037ef hand-off of R12  -      -         -      -        -      235 x 305 um  -
T10 0be2515 tree, node rule   -      -         -      -        -      235 x 305 um  -
T11 0be2515 SLVT leaves      -      -         -      -        -      235 x 305 um  -
T12 0be2515 level sizes      -      -         -      -        -      235 x 305 um  -
T13 585af0f tree, repair      -54.6  -         -      -        -      235 x 305 um  -
R14 585af0f T13 global route  -46.7  -         -      0        -      235 x 305 um  -
T14 5512cd4 tree, repair      -56.8  -1.2      -63.8  -        -      235 x 305 um  188,733
T15 63281f0 T16 less 2 fixes -      -         -96.3  -        -      235 x 305 um  188,977
T16 63281f0 tree, repair      -53.1  -1.5      -49.2  -        -      235 x 305 um  188,966
S15 7e3fc89 synth, cones 1   -      -         -      -        -      -             -
S17 24f2ad1 synth, cones 2   -      -         -      -        -      26,139 um2    187,043
S19 c3cc921 synth, cones 3   -      -         -      -        -      26,163 um2    187,360
S20 9e48db0 synth, cones 4   -      -         -      -        -      26,159 um2    187,278
S21 e800392 synth, cones 5   -      -         -      -        -      26,162 um2    187,301
S22 ed484df synth, cones 6   -      -         -      -        -      26,174 um2    187,489
S23 870d18c synth, cones 7   -      -         -      -        -      26,204 um2    187,792
S24 d805dd2 synth, cones 8   -      -         -      -        -      26,194 um2    187,531
S25 ca9d6b6 synth, reverted  -      -         -      -        -      26,155 um2    187,211
R19 726854c R18, 2x width    -      -         -      -        13,850 235 x 305 um  -
R20 84d6887 R18, 2x space    -      -         -      -        76,698 235 x 305 um  -
G10 84d6887 CI, global       -      -         -      -        -      235 x 305 um  -
R21 84d6887 clean rebuild    0.0    -         -      0        -      235 x 305 um  -
V5  84d6887 R21 hold, checks -      -         -      -        -      235 x 305 um  -
V6  84d6887 R21 fp, rtl      -      -         -      -        -      235 x 305 um  -
R22 e2c1baa clean rebuild    0.002  -         -      0        0      235 x 305 um  213,017
T21 a02b603 R22 tree, grt    -      -         -      0        -      235 x 305 um  -
V7  a02b603 R22 place, rtl   -      -         -      -        -      235 x 305 um  -
V8  a02b603 R22 global, rtl  -      -         -      -        -      235 x 305 um  -
V9  a02b603 port buffers     -      -         -      -        -      235 x 305 um  -
V10 a02b603 V8 unstitched    -      -         -      -        -      235 x 305 um  -
E1  2d530c0 ECO setup on R22  +0.1   -         -      -        -      235 x 305 um  -
E2  2d530c0 E1, names back   -      -         -      -        -      235 x 305 um  -
E3  7385724 VT swap on R22   -11.0  -0.011    -      -        -      235 x 305 um  -
V11 2d530c0 R22 final, s/o   -43.3  -0.76     -9.9   0        0      235 x 305 um  213,017
T22 59f98c6 tree on R22 P    -      -         -      -        -      235 x 305 um  -
G11 251f45d CI, global       -      -         -      -        -      235 x 305 um  -
G12 947ab7b CI, global       -      -         -      -        -      235 x 305 um  -
E4  7385724 ECO route trial   -      -         -      -        0      235 x 305 um  -
E5  0e1578b ECO setup, hold  +3.4   -         -40.5  -        -      235 x 305 um  -
E6  0e1578b ECO hold first   +3.4   -         +0.6   -        -      235 x 305 um  -
V12 2d530c0 R22 final, s/o   -      -         -      -        0      235 x 305 um  -
R23 0e1578b tree on, ECO     +3.2   -         +0.6   0        39     235 x 305 um  -
V13 0e1578b R23 final, s/o   -37.4  -         -12.7  -        -      235 x 305 um  -
G13 f9c1a96 CI, global       -      -         -      -        -      235 x 305 um  -
E7  5a72322 ECO route, R23    -61.2  -9.88     -      -        62     235 x 305 um  -
V14 5a72322 R23 final, s/o   -37.4  -1.03     -12.7  -        0      235 x 305 um  -
W2  5a72322 hand-off of R23  -      -         -      -        -      235 x 305 um  -
E8  6892da9 ECO setup trial  +3.4   -         -      -        -      235 x 305 um  -
E9  8c89e9e ECO repair, est. +3.4   -         +0.6   -        -      235 x 305 um  -
G14 42da11f CI, global       -      -         -      -        -      235 x 305 um  -
E10 cb49166 ECO, full route  -13.8  -0.047    -6.9   -        0      235 x 305 um  214,210
D1  90372e2 8 um M8, global  +0.3   -         -      0        -      235 x 305 um  -
W3  cb49166 hand-off of E10  -      -         -      -        -      235 x 305 um  -
E11 cb49166 ECO margin trial -3.0   -         +0.6   -        -      235 x 305 um  -
E12 70f7a23 VT swaps on E10  +0.4   0         -6.9   -        0      235 x 305 um  214,210
V15 cb49166 E10 final, s/o   -13.8  -0.047    -7.7   -        0      235 x 305 um  -
G15 90372e2 CI, global       -      -         -      -        -      235 x 305 um  -
W4  41e1379 hand-off of E12  -      -         -      -        -      235 x 305 um  214,210
V16 41e1379 E12 final, part  +0.5   0         -7.7   -        -      235 x 305 um  -
G16 dbb4ded CI, global       -      -         -      -        -      235 x 305 um  -
G17 20b565b CI, global       -      -         -      -        -      235 x 305 um  -
R24 90372e2 route, 8 um grid -38.0  -0.43     -11.2  0        0      235 x 305 um  -
E13 20b565b ECO, full route  +3.3   0         -40.8  -        0      235 x 305 um  -
V17 1d455d5 E12 final, clock -      -         -      -        -      235 x 305 um  -
V18 1d455d5 E13 final, part  met    -         -13.4  -        0      235 x 305 um  -
W5  1d455d5 hand-off of E13  -      -         -      -        -      235 x 305 um  215,209
E14 b766a9c swaps apart, E13 +3.3   0         -      -        0      235 x 305 um  -
V19 b766a9c E14 lvs, routing -      -         -      -        -      235 x 305 um  -
S26 9bf2a73 synth, R25, R26  -      -         -      -        -      26,207 um2    187,745
P23 9bf2a73 placed, S26 RTL   -39.8  -18.4     -14.9  -        -      235 x 305 um  188,397
G18 31c3109 CI, global       -      -         -      -        -      235 x 305 um  -
R25 31c3109 clean rebuild    +0.3   -         -10.1  0        0      235 x 305 um  -
E15 415cf49 ECO, full route  -0.7   -0.001    -12.8  -        0      235 x 305 um  216,459
F2  31c3109 swap stop check  -      -         -      -        -      235 x 305 um  -
V20 5af0f24 stopped, RTL     -      -         -      -        -      -             -
V21 b1d32f0 E15 final, s/o   -0.7   -0.001    -12.8  -        0      235 x 305 um  -
V22 b1d32f0 E15 power, ir     -      -         -      -        -      235 x 305 um  -
W6  b1d32f0 hand-off of E15  -      -         -      -        -      235 x 305 um  216,459
V23 56b4c60 cfgwait, old RTL -      -         -      -        -      -             -
V24 56b4c60 bench, cov, mut  -      -         -      -        -      -             -
S27 ac22a2b synthesis, R27   -      -         -      -        -      26,226 um2    188,067
P24 ac22a2b placed (R26)     -32.0  -16.3     -      -        -      235 x 305 um  -
G19 8540244 CI, global       -      -         -      -        -      235 x 305 um  -
E16 ac22a2b eco-fix, E15     -      -         -      -        262    235 x 305 um  -
E17 2fa22e3 slew split, E15  +3.2   -         -      -        -      235 x 305 um  -
R26 c5f16c3 rebuild, ECO     -0.4   -0.0004   +10.0  0        76,200 235 x 305 um  -
V25 4b684af rtl, R26 pre-ECO -      -         -      -        -      -             -
G20 4b684af CI, global       -      -         -      -        -      235 x 305 um  -
S28 064175a synthesis, R27   -      -         -      -        -      26,226 um2    188,067
P25 064175a placed (R27)     -32.0  -16.3     -      -        -      235 x 305 um  -
R27 ff88cd4 rebuild, ECO rte -0.4   -0.0004   +10.0  0        4      235 x 305 um  -
G21 2c16c5f CI, global       -      -         -      -        -      235 x 305 um  -
V26 e4f257c rtl, R27 pre-ECO -      -         -      -        -      -             -
=== ======= ================ ====== ========= ====== ======== ====== ============= =========

Records:

* S1, first synthesis and the choice of ``ISSUE_ENTRIES``: 01_first_synthesis.rst
* P1, first placement of the full block: 02_first_placement.rst
* P2, placement of the pipelined RTL: 04_second_placement.rst
* S2 and S3, timing on ideal wires before and after pipelining the units:
  03_packer_depth.rst
* S4, P3, S5 and P4, registered reset copies and the packer's start path:
  05_reset_copies_and_packer.rst
* T1 and T2, first clock trees on the P3 and P5 placements, the settings
  tried and the lane branches: 06_first_clock_tree.rst
* P5 and G2, scan chains and fanout trees built from the placement:
  07_scan_and_buffer_removal.rst
* H1, setup repair after the tree and hold in both modes:
  08_tree_repair_and_hold.rst
* P6 and R6, the first pass from synthesis to global route:
  10_full_pass_p6.rst
* R6 detailed route stopped for memory, and the logic checks on its
  netlist: 11_route_memory_and_logic_checks.rst
* T3 and T4, leaf clock gates, lane leaf buffers and the fanout trees of
  the constant test inputs, on the P5 and P6 placements:
  09_leaf_gates_and_lane_leaves.rst
* B1 and B2, the bench's random starts and the flit receiver's flush:
  12_random_start_and_receiver_flush.rst
* F1, the floorplan check and the design report on planted faults:
  13_checks_on_damaged_layouts.rst
* T5, an lclk trunk built by script: 14_lclk_trunk.rst
* P7, R7, S7, P8, H2 and R8, the pass repeated on a new machine, its
  detailed route, and the pass of the current RTL: 15_pass_p7_and_p8.rst
* S8, B3, P9, T6, H3, R9, S9, P10, T7, H4, R10 and P11, the lclk trunk on
  M6 and M7 and its sizing on the global route, the pop condition off the
  tag lookup, and a packer trial: 16_trunk_on_m6_m7.rst
* S10, P12, T8, H5, R11, R12 and V1, the first routed pass and its full
  sign-off run: 17_first_routed_pass.rst
* V2, the complete sign-off run of R12's layout: 18_complete_signoff_run.rst
* S11, P13 to P16, V3, T9, H6 and R13, buffer trees before repair and the
  next pass to global route: 19_buffer_trees.rst
* S12, P17, S13 and P18, flops storing their inverted value, not kept:
  20_flop_polarity.rst
* M0 to M2, the detailed router's memory and the grid's V1 cuts:
  23_route_memory.rst
* P19 to P21, S14, P22, T19, H8 and R18, the spread between placements,
  the packer's logic depth and the pass of the current RTL to global
  route: 24_placement_spread.rst
* S15 to S25, the deepest cones shortened in the RTL and timed without
  wires, ports unchanged: 22_packer_cones.rst
* T17, H7, R15, R16, T18 and R17, the pass of P21 with the former and
  the new trees, and the first route pass with sparse V1 cuts:
  27_pass_r15_to_r17.rst
* W1, the hand-off views, lane report, east pin order and integration
  figures of R12's layout: the Tully-TLP Lane Report, the Tully-TLP East
  Edge Pin Order and the Tully-TLP Integration Notes, with the faults
  that each generator was seen to fail on in the commits that added them
* T10 to T13 and R14, the lclk trunk placed by its sinks, the scan_en
  and test_mode trees and the scan clock legs: 25_lclk_trunk_by_sinks.rst
* T14 to T16, RX entry gates cloned under the storage branch and SRAM
  clock taps on the lclk trunk, with hold at FF before repair:
  26_hold_causes.rst
* R19 to R21, V5, V6 and G10, the lclk trunk's wire rule, a rebuild from an
  empty folder and the logic checks before the final stage:
  28_trunk_spacing_and_rebuild.rst
* R22, T21, T22, E1 to E3, V7 to V11 and G11, the lclk trunk's crossing
  of the SRAMs on the global route, the first route of the current RTL
  to no violation, the ECO stage's route, the scan stitch in the rtl
  check and the sign-off run of R22's final layout:
  29_trunk_over_macros.rst
* R23, E4 to E6, V12, V13 and G13, the ECO stage that routes only the nets
  it changed, the scan clock legs on extracted wires, and sign-off
  checks of R22's and R23's final layouts: 30_eco_in_place.rst

* E7 to E9, V14, W2 and G14, the ECO route over the new cells, the
  changed nets' estimates, the first complete sign-off run of a current
  layout and the hand-off of R23's final layout:
  31_eco_route_neighbours.rst
* E10 to E12, D1, W3, W4, V15, V16 and G15, the ECO stage with every
  net routed again, its margins and threshold swaps, the grid's drop by
  layer, the hand-off and sign-off runs of the ECO layouts:
  32_eco_full_route.rst
* R24, E13, V17, V18, W5 and G17, the route with the 8 um M8 grid, the
  ECO stage's last slew and hold repair, the open nets of the swap step
  and the clocks check: 33_grid_route_and_hold_fix.rst
* S26, P23, R25 and G18, the intake and completion slot repair (findings
  R25 and R26) and the rebuild of its layout: 34_intake_repair.rst
* E15, F2, V20 to V22 and W6, the ECO route and final layout of the
  RTL of 9bf2a73, its sign-off run and hand-off:
  35_eco_route_and_signoff.rst
* V23 to V25, S27, P24, R26, E16, E17, G19 and G20, the configuration wait
  repair (finding R27), the ECO stage's late hold and slew steps, and the
  rebuild of the layout: 36_configuration_wait.rst
* S28, P25, R27, G21 and V26, the rebuild of the layout on a new machine and
  the ECO route's last violations beside supply via stacks:
  37_supply_via_violations.rst

R27 repeats R26's figures up to the ECO route, whose DRC count is that
after its pass 24. The route of the nets at those 4 violations that
followed in the same session had 442 after its tenth pass and was
stopped before a database was written, so R27 has no final layout. G21
is ``.ci/run`` with an empty HOME on a clean clone of commit 2c16c5f:
passed in 1,163 s (bench 18 of 18, coverage, mutants, the flow through
global placement with its checks, the early sign-off run, the scan
shift simulation and the four-state reset check).

R26's slack is its ECO setup step's own at SS, its hold the
``late_func`` step's at FF, both with the changed nets on placement
estimates, and its DRC count that of its one-pass detailed route. Its
ECO route was stopped in pass 53 with 4 violations left from pass 22
on, before it wrote a database, so R26 has no final layout. V25 is the
``rtl`` check alone on R26's database before the ECO route.

R25's slack is its global route's estimate after repair and its hold the
ECO step's at FF in ``func`` on its extracted route. E15's slack is the
swap step's own at SS on its ECO route, its hold sign-off's at FF (V21). V20 was
stopped after its checks of the RTL alone (see the record). V21's
slack and hold are sign-off's worst at SS and FF in both modes.

R24's slack and hold are the ECO steps' own before their repair on
R24's extracted wires (setup at SS after the hold steps, hold at FF in
``func``). E13's setup is the swap step's at SS and its hold the fix
step's at FF in ``func``, both on the layout whose 89 nets of swapped
cells had lost their wires. V17 ran the clocks check alone, in 10,977
s at 3 jobs. G17 is ``.ci/run`` on a clean clone of commit 20b565b
with an empty HOME: passed in 1,324 s, beside R24's route. V18's
setup passed in both modes at every corner; the check prints only the
failing items' figures.

E10's slack and hold come from a timing session of the flow on its
final layout with the views' SPEF, and D1's slack is the global route
stage's after its repair. E11 gives the repair's slack with the changed
nets unrouted, and E12's the swap step's own at SS with E10's SPEF (its
hold, at FF in ``func``, from a session of its own). V15's hold is the
worst of both modes at FF. Run G15 is ``.ci/run`` on a clean clone of
commit 90372e2 with an empty HOME: passed in 1,010 s. G16, the same on
commit dbb4ded, passed in 1,157 s.

V14's DRC column is the routing check's count of rule markers. E8 and
E9 give the repair's slack with the changed nets unrouted. Run G14 is
``.ci/run`` on a clean clone of commit 42da11f with an empty HOME:
passed in 1,024 s.

E5 and E6 ran working copies of the ECO stage's repair steps, equal to
those of commit 0e1578b but for the delay buffers after hold repair,
and their slack figures are those of the repair with the changed nets
unrouted (E5's hold is the hold step after its setup step). R23's
slack and hold figures are the same, from its ECO steps; its DRC
column is the ECO route's count when it was stopped, whose route step
is that of the next commit. R23's final layout is its detailed route
without the ECO repair.

Run G3 is ``.ci/run`` on a clean clone of commit 031dd8e, with the scan
shift simulation (passed, 16 chains of 1,378 to 3,039 flops) and the
four-state reset check (passed, 11 outputs known over 50 cycles): 2,277 s
in all, passed. Run G4, on commit 393b569, added coverage to the bench
and the stitch that keeps each clock gate's flops together: 2,403 s,
passed. Run G5, on commit 8a938fe with the RX entry gates on ``scan_en``,
passed in 2,566 s (bench 106 s, coverage 122 s, mutants 307 s, early
sign-off, scan shift of 16 chains and the reset check). In H1 the setup
figures are after the tree's repair at SS
and the hold figure is the functional repair's end at FF. In T14 to T16
the hold figure is before hold repair, and T15 ran the flow of 63281f0
without its storage root buffer and with the SRAM taps measured from
the macros' middles.

Runs G7, G8 and G9 are ``make ci THREADS=4`` on clean clones of commits
ac928a5, 53c81ed and 03cd577 beside the locked limits, with an empty home
folder: all three passed, G8 (the RTL of the packer's cones) in about 17
minutes, with 29 of 30 drawn mutants caught, scan chains of 1,379 to
3,081 flops shifted and the floorplan check passing at 56.0% and 1.300.

Run G11 is ``make ci THREADS=4`` on a clean clone of commit 251f45d
beside the locked limits, with an empty home folder, beside the detailed
route of R22: it passed in about 33 minutes. Run G12 repeated it on
commit 947ab7b, beside sign-off run V11: passed in about 21 minutes. In R22 the DRC column is
the detailed router's count at its last pass, and in V11 the slack and
hold are the sign-off run's worst at SS and FF, its DRC column the
router's count, not the deck's.

Run G10 is ``make ci THREADS=4`` on a clean clone of commit 84d6887 beside
the locked limits, with an empty home folder, beside the placement of run
R21: it passed in about 43 minutes. The DRC column of R19 and R20 is the
router's count after its second and first pass, and R21's slack is the
global route stage's last line.

Run G6 is ``make ci THREADS=4`` on a clean clone of commit 827f7dc
beside the locked limits, on a shared machine: lock, design, bench,
coverage and mutants passed, the flow to global placement with its
checks, the floorplan and scan check, the early sign-off run (lock,
placement, exceptions, constrained and sdc), the scan shift simulation
(16 chains of 1,378 to 3,050 flops) and the four-state reset check all
passed. Run V2's hold figure is the worst of both modes at FF, and its
DRC column counts the routing check's rule violations.

Run G1 is the continuous-integration flow on a clean clone (synthesis
414 s, floorplan 60 s, grid 318 s, global placement with legalization
837 s, 44 minutes in all with the bench and mutants on a loaded machine).
Its floorplan check passed, and the early sign-off passed lock, taps, sdc
(25 items), constrained (19) and exceptions (3). It does not repair timing,
so it gives no slack.

The synthesis rows give timing on ideal wires, without placement. In S3
the 512 TX data and 16 control ports fail by up to 35 ps on ideal clocks
(the forwarded clock's own delay is left out until the tree is built), and
27 packer endpoints fail by up to 27.5 ps.

In S5 the ideal-wire slack is that of the lclk paths (+13.0 ps); the TX
ports fail by 17.1 ps there for want of the forwarded clock's own delay,
and its TNS was not recorded.

The DRC figure of R7 is the router's count after its first pass, not a
check of a finished route. Runs marked x4 ran at 4 threads, the others
at 8. S9 and P10 were made from a branch whose RTL and flow equal
those of commit 89d08d7. P11 is a trial change of the packer on a branch,
not merged (see its record). The P8 and H2 figures are the repair's own
last lines, and H2's hold is the functional session's end at FF.
