..
   ----------------------------------------------------------------
   integration_figures.rst: generated figures of the integration notes
   ----------------------------------------------------------------

   Written by make integration-figures in run W1, commit 28037ef.

.. |run| replace:: W1 (commit 28037ef)
.. |layout_run| replace:: R12
.. |signoff_run| replace:: V2
.. |tx0_spread_ss| replace:: 21.1 ps
.. |tx0_setup_ss| replace:: 49.5 ps
.. |tx0_hold_ss| replace:: 45.9 ps
.. |rx0_insertion_ss| replace:: 153.4 to 160.0 ps
.. |rx0_skew_ss| replace:: 6.6 ps
.. |rx0_setup_ss| replace:: 312.8 ps
.. |rx0_hold_ss| replace:: 168.2 ps
.. |tx1_spread_ss| replace:: 28.7 ps
.. |tx1_setup_ss| replace:: 50.7 ps
.. |tx1_hold_ss| replace:: 38.1 ps
.. |rx1_insertion_ss| replace:: 141.8 to 147.7 ps
.. |rx1_skew_ss| replace:: 5.8 ps
.. |rx1_setup_ss| replace:: 301.3 ps
.. |rx1_hold_ss| replace:: 180.0 ps
.. |tx0_spread_ff| replace:: 28.2 ps
.. |tx0_setup_ff| replace:: 69.5 ps
.. |tx0_hold_ff| replace:: 49.3 ps
.. |rx0_insertion_ff| replace:: 81.2 to 88.0 ps
.. |rx0_skew_ff| replace:: 6.8 ps
.. |rx0_setup_ff| replace:: 295.8 ps
.. |rx0_hold_ff| replace:: 217.9 ps
.. |tx1_spread_ff| replace:: 34.1 ps
.. |tx1_setup_ff| replace:: 68.9 ps
.. |tx1_hold_ff| replace:: 43.1 ps
.. |rx1_insertion_ff| replace:: 76.9 to 83.2 ps
.. |rx1_skew_ff| replace:: 6.3 ps
.. |rx1_setup_ff| replace:: 291.4 ps
.. |rx1_hold_ff| replace:: 222.5 ps
.. |lclk_mean_ss| replace:: 313.2 ps
.. |lclk_mean_tt| replace:: 258.6 ps
.. |lclk_mean_ff| replace:: 231.7 ps
.. |scan_ck_mean_ss| replace:: 435.0 ps
.. |scan_ck_mean_tt| replace:: 360.4 ps
.. |scan_ck_mean_ff| replace:: 320.0 ps
.. |chain0_length| replace:: 3,038
.. |chain1_length| replace:: 3,038
.. |chain2_length| replace:: 3,038
.. |chain3_length| replace:: 3,038
.. |chain4_length| replace:: 3,038
.. |chain5_length| replace:: 3,037
.. |chain6_length| replace:: 3,038
.. |chain7_length| replace:: 3,038
.. |chain8_length| replace:: 3,037
.. |chain9_length| replace:: 3,038
.. |chain10_length| replace:: 3,038
.. |chain11_length| replace:: 3,037
.. |chain12_length| replace:: 1,380
.. |chain13_length| replace:: 1,379
.. |chain14_length| replace:: 1,381
.. |chain15_length| replace:: 1,378
.. |chain_lengths| replace:: 1,378 to 3,038
.. |north_pins| replace:: 652
.. |east_pins| replace:: 1,064
.. |south_pins| replace:: 35
.. |west_pins| replace:: 1,211
.. |vdd_pins| replace:: 15 on M9
.. |vss_pins| replace:: 15 on M9
.. |outline| replace:: 238.90 x 313.20 um
.. |signoff_verdict| replace:: SIGNOFF FAIL
.. |ir_vss| replace:: 1.89% (13.2 mV)
.. |ir_vss_place| replace:: ``u_np_queue.u_nph0.u_macro``
.. |ir_vdd| replace:: 1.60% (11.2 mV)
.. |ir_vdd_place| replace:: ``u_np_queue.u_nph0.u_macro``
.. |power| replace:: 159.4 mW
.. |macro_power| replace:: 75.4 mW
