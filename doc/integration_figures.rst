..
   ----------------------------------------------------------------
   integration_figures.rst: generated figures of the integration notes
   ----------------------------------------------------------------

   Written by make integration-figures in run W4, commit 41e1379.

.. |run| replace:: W4 (commit 41e1379)
.. |layout_run| replace:: E12
.. |signoff_run| replace:: V15
.. |tx0_spread_ss| replace:: 55.0 ps
.. |tx0_setup_ss| replace:: 15.0 ps
.. |tx0_hold_ss| replace:: 37.5 ps
.. |rx0_insertion_ss| replace:: 129.8 to 137.3 ps
.. |rx0_skew_ss| replace:: 7.4 ps
.. |rx0_setup_ss| replace:: 236.8 ps
.. |rx0_hold_ss| replace:: 232.7 ps
.. |tx1_spread_ss| replace:: 23.4 ps
.. |tx1_setup_ss| replace:: 44.5 ps
.. |tx1_hold_ss| replace:: 43.9 ps
.. |rx1_insertion_ss| replace:: 129.3 to 135.6 ps
.. |rx1_skew_ss| replace:: 6.4 ps
.. |rx1_setup_ss| replace:: 257.2 ps
.. |rx1_hold_ss| replace:: 214.0 ps
.. |tx0_spread_ff| replace:: 29.2 ps
.. |tx0_setup_ff| replace:: 48.5 ps
.. |tx0_hold_ff| replace:: 51.8 ps
.. |rx0_insertion_ff| replace:: 71.6 to 79.6 ps
.. |rx0_skew_ff| replace:: 8.1 ps
.. |rx0_setup_ff| replace:: 259.6 ps
.. |rx0_hold_ff| replace:: 249.1 ps
.. |tx1_spread_ff| replace:: 20.7 ps
.. |tx1_setup_ff| replace:: 60.0 ps
.. |tx1_hold_ff| replace:: 57.5 ps
.. |rx1_insertion_ff| replace:: 71.7 to 78.8 ps
.. |rx1_skew_ff| replace:: 7.0 ps
.. |rx1_setup_ff| replace:: 269.6 ps
.. |rx1_hold_ff| replace:: 239.7 ps
.. |lclk_mean_ss| replace:: 254.0 ps
.. |lclk_mean_tt| replace:: 204.7 ps
.. |lclk_mean_ff| replace:: 180.2 ps
.. |scan_ck_mean_ss| replace:: 366.6 ps
.. |scan_ck_mean_tt| replace:: 297.5 ps
.. |scan_ck_mean_ff| replace:: 260.1 ps
.. |chain0_length| replace:: 3,081
.. |chain1_length| replace:: 3,081
.. |chain2_length| replace:: 3,080
.. |chain3_length| replace:: 3,080
.. |chain4_length| replace:: 3,081
.. |chain5_length| replace:: 3,080
.. |chain6_length| replace:: 3,080
.. |chain7_length| replace:: 3,081
.. |chain8_length| replace:: 3,080
.. |chain9_length| replace:: 3,080
.. |chain10_length| replace:: 3,081
.. |chain11_length| replace:: 3,080
.. |chain12_length| replace:: 1,380
.. |chain13_length| replace:: 1,380
.. |chain14_length| replace:: 1,381
.. |chain15_length| replace:: 1,379
.. |chain_lengths| replace:: 1,379 to 3,081
.. |north_pins| replace:: 652
.. |east_pins| replace:: 1,064
.. |south_pins| replace:: 35
.. |west_pins| replace:: 1,211
.. |vdd_pins| replace:: 15 on M9
.. |vss_pins| replace:: 15 on M9
.. |outline| replace:: 239.17 x 313.20 um
.. |signoff_verdict| replace:: SIGNOFF FAIL
.. |ir_vss| replace:: 2.88% (20.2 mV)
.. |ir_vss_place| replace:: ``u_np_queue.u_nph0.u_macro``
.. |ir_vdd| replace:: 2.85% (20.0 mV)
.. |ir_vdd_place| replace:: ``u_np_queue.u_nph0.u_macro``
.. |power| replace:: 162.3 mW
.. |macro_power| replace:: 75.4 mW
.. |power_clock| replace:: 22.1 mW
.. |power_sequential| replace:: 41.6 mW
.. |power_combinational| replace:: 23.2 mW
