..
   ----------------------------------------------------------------
   integration_figures.rst: generated figures of the integration notes
   ----------------------------------------------------------------

   Written by make integration-figures in run W6, commit bf35d3e.

.. |run| replace:: W6 (commit bf35d3e)
.. |layout_run| replace:: E15
.. |signoff_run| replace:: V22
.. |tx0_spread_ss| replace:: 55.0 ps
.. |tx0_setup_ss| replace:: 13.2 ps
.. |tx0_hold_ss| replace:: 40.1 ps
.. |rx0_insertion_ss| replace:: 129.6 to 135.8 ps
.. |rx0_skew_ss| replace:: 6.3 ps
.. |rx0_setup_ss| replace:: 235.2 ps
.. |rx0_hold_ss| replace:: 236.8 ps
.. |tx1_spread_ss| replace:: 20.9 ps
.. |tx1_setup_ss| replace:: 38.3 ps
.. |tx1_hold_ss| replace:: 49.6 ps
.. |rx1_insertion_ss| replace:: 129.4 to 136.1 ps
.. |rx1_skew_ss| replace:: 6.8 ps
.. |rx1_setup_ss| replace:: 261.4 ps
.. |rx1_hold_ss| replace:: 214.8 ps
.. |tx0_spread_ff| replace:: 29.7 ps
.. |tx0_setup_ff| replace:: 45.6 ps
.. |tx0_hold_ff| replace:: 54.8 ps
.. |rx0_insertion_ff| replace:: 71.9 to 78.6 ps
.. |rx0_skew_ff| replace:: 6.8 ps
.. |rx0_setup_ff| replace:: 259.2 ps
.. |rx0_hold_ff| replace:: 252.7 ps
.. |tx1_spread_ff| replace:: 18.5 ps
.. |tx1_setup_ff| replace:: 58.1 ps
.. |tx1_hold_ff| replace:: 59.3 ps
.. |rx1_insertion_ff| replace:: 71.6 to 79.1 ps
.. |rx1_skew_ff| replace:: 7.5 ps
.. |rx1_setup_ff| replace:: 271.8 ps
.. |rx1_hold_ff| replace:: 240.9 ps
.. |lclk_mean_ss| replace:: 249.5 ps
.. |lclk_mean_tt| replace:: 198.8 ps
.. |lclk_mean_ff| replace:: 173.2 ps
.. |scan_ck_mean_ss| replace:: 357.9 ps
.. |scan_ck_mean_tt| replace:: 287.7 ps
.. |scan_ck_mean_ff| replace:: 249.4 ps
.. |chain0_length| replace:: 3,072
.. |chain1_length| replace:: 3,072
.. |chain2_length| replace:: 3,072
.. |chain3_length| replace:: 3,072
.. |chain4_length| replace:: 3,072
.. |chain5_length| replace:: 3,072
.. |chain6_length| replace:: 3,072
.. |chain7_length| replace:: 3,072
.. |chain8_length| replace:: 3,072
.. |chain9_length| replace:: 3,072
.. |chain10_length| replace:: 3,072
.. |chain11_length| replace:: 3,072
.. |chain12_length| replace:: 1,380
.. |chain13_length| replace:: 1,380
.. |chain14_length| replace:: 1,381
.. |chain15_length| replace:: 1,379
.. |chain_lengths| replace:: 1,379 to 3,072
.. |north_pins| replace:: 652
.. |east_pins| replace:: 1,064
.. |south_pins| replace:: 35
.. |west_pins| replace:: 1,211
.. |vdd_pins| replace:: 15 on M9
.. |vss_pins| replace:: 15 on M9
.. |outline| replace:: 239.17 x 313.20 um
.. |signoff_verdict| replace:: SIGNOFF PARTIAL
.. |ir_vss| replace:: 1.89% (13.2 mV)
.. |ir_vss_place| replace:: ``lclk_trunk_1``
.. |ir_vdd| replace:: 2.00% (14.0 mV)
.. |ir_vdd_place| replace:: ``lclk_trunk_2``
.. |power| replace:: 162.3 mW
.. |macro_power| replace:: 75.4 mW
.. |power_clock| replace:: 22.1 mW
.. |power_sequential| replace:: 41.4 mW
.. |power_combinational| replace:: 23.4 mW
