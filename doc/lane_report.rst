..
   ----------------------------------------------------------------
   lane_report.rst: TX and RX lane timing of the routed layout
   ----------------------------------------------------------------

=====================
Tully-TLP Lane Report
=====================

The two TX and two RX lanes of ``tully_tlp`` are timed below on the
extracted parasitics of the routed layout at SS and FF, one timing
session for each corner, in mode ``func``. This file is written by
``make lane-report`` and is not edited by hand.

The inputs of the run are listed below.

=========== ================================================================================
Item        Source
=========== ================================================================================
Run         W4
Commit      41e1379
Layout      run run E12
Database    ``build/tully_tlp/6_final.odb`` (SHA-256 fd9c8f568019)
Constraints ``constraints/func.sdc``
SPEF, SS    ``build/tully_tlp/views/tully_tlp.spef`` (SHA-256 2720ab8405b3 without its date)
SPEF, FF    ``build/tully_tlp/views/tully_tlp.spef`` (SHA-256 2720ab8405b3 without its date)
=========== ================================================================================

The kit has one set of extraction rules, so both corners may read one
SPEF. Figures through the SRAM macros rest on their typical-only views,
but no lane path passes a macro.

1. Summary
==========

Each lane's targets are given below with the figures of run W4
(commit 41e1379) in ps.

======================= ============== ===== ====== ===== ======
Lane and figure         Target         SS    Result FF    Result
======================= ============== ===== ====== ===== ======
TX0 arrival spread      at most 100 ps 55.0  pass   29.2  pass
TX0 setup slack, window at least 0 ps  15.0  pass   48.5  pass
TX0 hold slack, window  at least 0 ps  37.5  pass   51.8  pass
TX1 arrival spread      at most 100 ps 23.4  pass   20.7  pass
TX1 setup slack, window at least 0 ps  44.5  pass   60.0  pass
TX1 hold slack, window  at least 0 ps  43.9  pass   57.5  pass
RX0 insertion, least    at most 200 ps 129.8 pass   71.6  pass
RX0 insertion, greatest at most 200 ps 137.3 pass   79.6  pass
RX0 skew                at most 50 ps  7.4   pass   8.1   pass
RX0 setup slack, window at least 0 ps  236.8 pass   259.6 pass
RX0 hold slack, window  at least 0 ps  232.7 pass   249.1 pass
RX1 insertion, least    at most 200 ps 129.3 pass   71.7  pass
RX1 insertion, greatest at most 200 ps 135.6 pass   78.8  pass
RX1 skew                at most 50 ps  6.4   pass   7.0   pass
RX1 setup slack, window at least 0 ps  257.2 pass   269.6 pass
RX1 hold slack, window  at least 0 ps  214.0 pass   239.7 pass
======================= ============== ===== ====== ===== ======

Every figure meets its target at both corners.

2. TX Lanes
===========

Each TX lane's 256 data and 8 control bits leave their output flops on the
rising edge of ``lclk``, and ``tx_ckN`` rises on the falling edge, half a
period later. Bit arrivals are given after the rising edge at the ``lclk``
pin and clock arrivals after the falling edge, so that all of them are
after the edge that made them. Early is the earlier of the rising and
falling arrival at the fast derate, late the later at the slow derate.
The spread is the larger of the spreads of the early and of the late
arrivals, over the lane's bits and its clock. Every bit must be stable
400 ps either side of the rising edge of its ``tx_ckN`` at the pins, and
the slacks are those of the output delays of ``constraints/func.sdc``
against that edge, reconvergence credit included.

The arrivals of each lane are summarized below in ps.

==== ====== ============== ============ ============ =========== ======
Lane Corner Bits, earliest Bits, latest Clock, early Clock, late Spread
==== ====== ============== ============ ============ =========== ======
TX0  SS     338.9          458.2        361.2        433.4       55.0
TX0  FF     224.9          293.7        244.2        291.1       29.2
TX1  SS     336.1          419.1        353.0        422.8       23.4
TX1  FF     218.3          269.4        232.8        277.4       20.7
==== ====== ============== ============ ============ =========== ======

2.1 TX lane 0
-------------

The arrivals and window slacks of each pin of TX lane 0 are given below in ps.

================= ======== ======= ======== ======= ======== ======= ======== =======
Pin               SS early SS late SS setup SS hold FF early FF late FF setup FF hold
================= ======== ======= ======== ======= ======== ======= ======== =======
``tx_ck0``        361.2    433.4                    244.2    291.1
``tx0_data[255]`` 345.0    411.0   62.1     43.6    230.7    271.7   70.5     57.7
``tx0_data[254]`` 353.7    418.2   54.9     52.2    234.8    275.9   66.4     61.7
``tx0_data[253]`` 345.1    411.2   61.9     43.7    230.9    272.0   70.2     57.8
``tx0_data[252]`` 377.2    443.7   29.4     75.7    245.2    287.1   55.1     72.2
``tx0_data[251]`` 355.5    420.3   52.8     54.1    235.6    276.7   65.6     62.5
``tx0_data[250]`` 355.1    419.9   53.2     53.6    235.9    276.8   65.4     62.9
``tx0_data[249]`` 355.3    420.2   52.9     53.9    235.5    276.6   65.6     62.5
``tx0_data[248]`` 354.0    418.7   54.5     52.6    234.9    276.1   66.1     61.9
``tx0_data[247]`` 389.3    458.2   15.0     87.9    251.0    293.7   48.5     78.0
``tx0_data[246]`` 372.9    439.0   34.1     71.4    243.4    284.9   57.3     70.4
``tx0_data[245]`` 384.7    452.8   20.3     83.2    248.7    291.1   51.1     75.7
``tx0_data[244]`` 355.8    420.8   52.3     54.4    235.7    276.8   65.4     62.7
``tx0_data[243]`` 354.5    419.3   53.8     53.1    235.0    276.1   66.1     62.0
``tx0_data[242]`` 352.6    417.0   56.2     51.2    234.5    275.3   67.0     61.5
``tx0_data[241]`` 355.0    420.1   53.0     53.6    235.1    276.3   65.9     62.0
``tx0_data[240]`` 352.7    417.1   56.0     51.3    234.5    275.3   66.9     61.5
``tx0_data[239]`` 354.2    418.8   54.3     52.8    234.7    275.7   66.5     61.6
``tx0_data[238]`` 346.4    412.6   60.5     45.0    231.4    272.4   69.8     58.4
``tx0_data[237]`` 345.4    411.5   61.6     44.0    230.9    272.0   70.2     57.9
``tx0_data[236]`` 355.1    419.9   53.2     53.7    235.3    276.4   65.8     62.3
``tx0_data[235]`` 352.1    416.4   56.7     50.7    234.2    275.1   67.2     61.2
``tx0_data[234]`` 353.3    417.8   55.3     51.9    234.5    275.6   66.6     61.5
``tx0_data[233]`` 353.4    418.0   55.1     52.0    234.5    275.6   66.6     61.5
``tx0_data[232]`` 353.4    417.9   55.2     51.9    234.6    275.6   66.6     61.5
``tx0_data[231]`` 356.6    421.3   51.8     55.2    235.8    276.9   65.3     62.8
``tx0_data[230]`` 353.0    417.6   55.6     51.6    234.4    275.5   66.7     61.4
``tx0_data[229]`` 360.8    425.9   47.2     59.4    237.5    278.4   63.8     64.5
``tx0_data[228]`` 352.5    416.9   56.2     51.1    233.9    274.9   67.3     60.9
``tx0_data[227]`` 353.5    418.0   55.2     52.0    234.3    275.3   67.0     61.2
``tx0_data[226]`` 353.0    417.4   55.7     51.6    234.1    275.0   67.2     61.0
``tx0_data[225]`` 350.3    414.2   58.9     48.9    233.1    273.8   68.4     60.0
``tx0_data[224]`` 352.7    417.1   56.0     51.3    234.0    274.9   67.3     60.9
``tx0_data[223]`` 343.4    409.1   64.0     42.0    229.6    270.6   71.6     56.6
``tx0_data[222]`` 343.6    409.4   63.8     42.2    229.7    270.6   71.7     56.6
``tx0_data[221]`` 352.1    416.7   56.4     50.6    233.5    274.7   67.6     60.4
``tx0_data[220]`` 351.3    415.4   57.7     49.9    233.6    274.4   67.8     60.6
``tx0_data[219]`` 351.8    416.1   57.0     50.4    233.5    274.5   67.7     60.5
``tx0_data[218]`` 350.0    413.8   59.3     48.6    233.0    273.7   68.5     59.9
``tx0_data[217]`` 351.9    416.2   56.9     50.5    233.6    274.6   67.6     60.5
``tx0_data[216]`` 350.3    414.2   58.9     48.9    233.2    273.9   68.3     60.1
``tx0_data[215]`` 352.2    416.5   56.6     50.8    233.7    274.7   67.5     60.7
``tx0_data[214]`` 352.6    417.1   56.1     51.2    234.0    275.0   67.2     61.0
``tx0_data[213]`` 351.6    415.9   57.2     50.2    233.5    274.6   67.7     60.4
``tx0_data[212]`` 350.4    414.7   58.4     49.0    232.4    273.4   68.8     59.3
``tx0_data[211]`` 351.8    415.8   57.3     50.3    233.1    273.9   68.3     60.0
``tx0_data[210]`` 355.5    419.8   53.3     54.1    234.6    275.4   66.8     61.6
``tx0_data[209]`` 352.8    417.0   56.1     51.3    233.6    274.3   67.9     60.5
``tx0_data[208]`` 349.8    413.4   59.7     48.4    232.5    273.0   69.2     59.4
``tx0_data[207]`` 351.7    415.7   57.4     50.3    233.0    273.8   68.4     60.0
``tx0_data[206]`` 349.7    413.2   59.9     48.3    232.3    272.8   69.5     59.3
``tx0_data[205]`` 342.9    408.5   64.7     41.5    229.1    269.9   72.3     56.1
``tx0_data[204]`` 351.7    415.8   57.3     50.3    233.1    274.0   68.3     60.0
``tx0_data[203]`` 349.4    412.9   60.2     48.0    232.2    272.8   69.4     59.2
``tx0_data[202]`` 351.5    415.5   57.6     50.1    233.0    273.9   68.4     60.0
``tx0_data[201]`` 349.5    413.1   60.0     48.1    232.4    272.9   69.3     59.3
``tx0_data[200]`` 351.6    415.7   57.4     50.2    233.1    274.0   68.2     60.1
``tx0_data[199]`` 351.9    416.3   56.8     50.5    233.1    274.0   68.2     60.0
``tx0_data[198]`` 351.6    415.7   57.4     50.2    233.1    274.0   68.2     60.1
``tx0_data[197]`` 351.4    415.5   57.6     50.0    233.0    273.8   68.4     59.9
``tx0_data[196]`` 351.9    416.4   56.7     50.5    233.0    274.0   68.2     60.0
``tx0_data[195]`` 351.7    415.9   57.2     50.3    233.0    273.9   68.3     60.0
``tx0_data[194]`` 351.8    416.0   57.2     50.4    233.1    273.9   68.3     60.0
``tx0_data[193]`` 349.7    413.4   59.7     48.3    232.3    272.9   69.3     59.3
``tx0_data[192]`` 352.2    416.4   56.7     50.8    233.2    274.1   68.1     60.2
``tx0_data[191]`` 349.7    413.3   59.8     48.2    232.3    272.9   69.4     59.2
``tx0_data[190]`` 351.4    415.5   57.6     50.0    232.8    273.7   68.5     59.8
``tx0_data[189]`` 352.6    417.1   56.0     51.2    233.2    274.1   68.1     60.2
``tx0_data[188]`` 349.5    413.0   60.1     48.0    232.1    272.5   69.7     59.0
``tx0_data[187]`` 351.1    415.2   58.0     49.7    232.6    273.4   68.8     59.6
``tx0_data[186]`` 349.3    413.0   60.1     47.9    232.1    272.7   69.5     59.1
``tx0_data[185]`` 351.4    415.5   57.6     50.0    232.8    273.6   68.6     59.7
``tx0_data[184]`` 351.2    415.3   57.8     49.8    232.8    273.6   68.6     59.7
``tx0_data[183]`` 351.2    415.3   57.8     49.8    232.7    273.6   68.6     59.7
``tx0_data[182]`` 352.5    416.7   56.4     51.1    233.4    274.2   68.0     60.4
``tx0_data[181]`` 351.5    415.7   57.5     50.1    232.9    273.7   68.5     59.9
``tx0_data[180]`` 352.2    416.4   56.7     50.8    233.3    274.1   68.2     60.2
``tx0_data[179]`` 349.7    413.6   59.5     48.3    231.1    271.7   70.5     58.0
``tx0_data[178]`` 352.2    416.0   57.1     50.8    232.2    272.7   69.5     59.2
``tx0_data[177]`` 350.0    413.6   59.5     48.6    231.3    271.8   70.4     58.3
``tx0_data[176]`` 350.4    414.1   59.0     49.0    231.6    272.0   70.2     58.5
``tx0_data[175]`` 349.9    413.5   59.6     48.5    231.3    271.7   70.5     58.2
``tx0_data[174]`` 348.7    412.0   61.2     47.3    231.0    271.2   71.0     58.0
``tx0_data[173]`` 350.7    414.4   58.7     49.3    231.6    272.0   70.2     58.5
``tx0_data[172]`` 341.0    405.9   67.2     39.6    227.1    267.5   74.7     54.1
``tx0_data[171]`` 341.5    406.5   66.6     40.1    227.4    267.8   74.4     54.4
``tx0_data[170]`` 349.9    413.5   59.6     48.5    231.3    271.7   70.5     58.2
``tx0_data[169]`` 348.3    411.4   61.7     46.9    230.8    270.9   71.3     57.7
``tx0_data[168]`` 348.8    412.6   60.5     47.4    230.7    271.3   70.9     57.6
``tx0_data[167]`` 349.7    413.3   59.8     48.3    231.2    271.6   70.6     58.1
``tx0_data[166]`` 350.5    414.1   59.0     49.1    231.6    272.0   70.2     58.6
``tx0_data[165]`` 349.8    413.4   59.7     48.4    231.2    271.7   70.5     58.2
``tx0_data[164]`` 350.3    413.9   59.2     48.9    231.5    272.0   70.2     58.5
``tx0_data[163]`` 348.0    411.7   61.4     46.6    229.8    270.2   72.0     56.7
``tx0_data[162]`` 349.7    413.1   60.0     48.2    230.7    270.9   71.3     57.6
``tx0_data[161]`` 349.2    412.6   60.5     47.7    230.4    270.7   71.6     57.4
``tx0_data[160]`` 349.8    413.2   59.9     48.3    230.7    270.9   71.3     57.7
``tx0_data[159]`` 349.3    412.7   60.4     47.9    230.5    270.7   71.5     57.4
``tx0_data[158]`` 349.2    412.6   60.5     47.8    230.4    270.7   71.5     57.4
``tx0_data[157]`` 347.4    410.4   62.7     46.0    229.8    269.8   72.4     56.8
``tx0_data[156]`` 347.8    411.4   61.7     46.4    229.6    270.0   72.2     56.6
``tx0_data[155]`` 340.3    405.1   68.0     38.9    226.3    266.5   75.8     53.3
``tx0_data[154]`` 341.1    406.1   67.0     39.7    226.8    266.9   75.3     53.7
``tx0_data[153]`` 350.6    414.2   58.9     49.2    231.0    271.2   71.0     57.9
``tx0_data[152]`` 349.4    412.8   60.3     48.0    230.5    270.7   71.5     57.4
``tx0_data[151]`` 348.8    412.2   60.9     47.4    230.2    270.4   71.8     57.1
``tx0_data[150]`` 348.9    412.3   60.8     47.5    230.3    270.6   71.6     57.3
``tx0_data[149]`` 349.0    412.4   60.7     47.6    230.3    270.6   71.7     57.3
``tx0_data[148]`` 349.5    412.9   60.2     48.1    230.6    270.8   71.4     57.5
``tx0_data[147]`` 348.9    412.2   60.9     47.4    230.2    270.5   71.7     57.2
``tx0_data[146]`` 348.0    411.3   61.8     46.6    229.0    269.0   73.2     56.0
``tx0_data[145]`` 347.3    410.2   62.9     45.9    228.8    268.7   73.6     55.8
``tx0_data[144]`` 348.2    411.1   62.0     46.8    229.2    269.1   73.1     56.2
``tx0_data[143]`` 347.8    410.7   62.4     46.4    229.0    268.8   73.4     56.0
``tx0_data[142]`` 348.0    410.9   62.2     46.6    229.1    268.9   73.3     56.1
``tx0_data[141]`` 348.0    410.9   62.2     46.5    229.1    268.9   73.3     56.0
``tx0_data[140]`` 346.1    408.6   64.5     44.7    228.5    268.0   74.2     55.5
``tx0_data[139]`` 347.9    410.8   62.3     46.5    229.0    268.8   73.4     55.9
``tx0_data[138]`` 338.9    403.1   70.0     37.5    224.9    264.5   77.7     51.8
``tx0_data[137]`` 339.8    404.2   68.9     38.4    225.4    265.1   77.1     52.3
``tx0_data[136]`` 347.1    410.3   62.9     45.7    228.6    268.6   73.6     55.5
``tx0_data[135]`` 348.2    411.2   61.9     46.8    229.2    269.0   73.2     56.1
``tx0_data[134]`` 348.0    411.0   62.1     46.6    229.1    269.0   73.3     56.1
``tx0_data[133]`` 346.7    409.3   63.8     45.3    228.8    268.3   73.9     55.8
``tx0_data[132]`` 348.3    411.2   61.9     46.9    229.3    269.1   73.1     56.2
``tx0_data[131]`` 340.1    404.7   68.4     38.7    225.7    265.5   76.8     52.6
``tx0_data[130]`` 352.8    417.3   62.8     58.3    232.3    273.0   73.3     63.4
``tx0_data[129]`` 351.7    416.0   64.1     57.2    231.8    272.4   74.0     62.8
``tx0_data[128]`` 351.1    415.3   64.7     56.7    231.3    271.9   74.4     62.4
``tx0_data[127]`` 351.5    415.7   64.4     57.0    231.5    272.0   74.4     62.5
``tx0_data[126]`` 348.6    412.9   67.2     54.2    229.9    270.6   75.8     61.0
``tx0_data[125]`` 350.9    415.0   65.1     56.4    231.1    271.5   74.8     62.2
``tx0_data[124]`` 349.0    412.6   67.4     54.6    230.4    270.5   75.8     61.5
``tx0_data[123]`` 342.2    407.7   72.4     47.7    227.1    267.5   78.8     58.2
``tx0_data[122]`` 350.6    414.7   65.4     56.2    230.9    271.3   75.0     62.0
``tx0_data[121]`` 348.8    412.4   67.7     54.4    230.4    270.5   75.8     61.5
``tx0_data[120]`` 350.7    414.8   65.3     56.2    231.0    271.4   75.0     62.0
``tx0_data[119]`` 350.7    414.8   65.3     56.2    231.0    271.5   74.9     62.1
``tx0_data[118]`` 350.7    414.8   65.3     56.3    231.0    271.5   74.9     62.1
``tx0_data[117]`` 350.7    414.9   65.2     56.3    231.1    271.5   74.8     62.2
``tx0_data[116]`` 351.1    415.5   64.6     56.6    231.1    271.6   74.7     62.1
``tx0_data[115]`` 350.7    414.8   65.3     56.2    231.1    271.5   74.8     62.1
``tx0_data[114]`` 349.6    413.3   59.9     48.2    231.3    271.9   70.3     58.3
``tx0_data[113]`` 349.6    413.2   59.9     48.1    231.3    271.9   70.3     58.3
``tx0_data[112]`` 349.6    413.2   59.9     48.2    231.3    271.9   70.3     58.2
``tx0_data[111]`` 347.7    410.9   62.2     46.3    230.7    271.0   71.2     57.7
``tx0_data[110]`` 349.5    413.2   59.9     48.1    231.3    271.8   70.4     58.2
``tx0_data[109]`` 348.0    411.2   61.9     46.6    230.8    271.1   71.1     57.8
``tx0_data[108]`` 349.6    413.2   59.9     48.2    231.3    271.8   70.4     58.2
``tx0_data[107]`` 347.9    411.1   62.0     46.5    230.8    271.0   71.2     57.7
``tx0_data[106]`` 349.4    413.0   60.1     48.0    231.1    271.7   70.6     58.1
``tx0_data[105]`` 349.2    413.1   60.0     47.8    230.9    271.7   70.5     57.9
``tx0_data[104]`` 347.9    411.2   62.0     46.5    230.7    271.0   71.2     57.7
``tx0_data[103]`` 350.0    413.7   59.5     48.6    231.4    272.0   70.2     58.4
``tx0_data[102]`` 347.9    411.2   62.0     46.5    230.8    271.0   71.2     57.7
``tx0_data[101]`` 349.7    413.4   59.7     48.3    231.4    271.9   70.3     58.3
``tx0_data[100]`` 349.2    412.8   60.3     47.8    231.1    271.7   70.5     58.0
``tx0_data[99]``  349.9    413.6   59.5     48.5    231.4    272.0   70.2     58.4
``tx0_data[98]``  351.4    415.6   57.5     50.0    233.0    274.0   68.3     60.0
``tx0_data[97]``  351.6    415.8   57.3     50.1    233.1    274.1   68.1     60.1
``tx0_data[96]``  351.4    415.6   57.5     49.9    233.0    273.9   68.3     59.9
``tx0_data[95]``  351.1    415.3   57.8     49.7    232.9    273.9   68.3     59.9
``tx0_data[94]``  357.0    421.6   51.5     55.6    235.3    276.2   66.0     62.3
``tx0_data[93]``  351.5    415.7   57.4     50.1    233.0    274.0   68.2     60.0
``tx0_data[92]``  348.9    412.6   60.6     47.4    232.0    272.7   69.5     59.0
``tx0_data[91]``  351.1    415.3   57.8     49.7    232.8    273.8   68.4     59.8
``tx0_data[90]``  344.1    409.9   63.2     42.7    229.7    270.5   71.7     56.6
``tx0_data[89]``  351.7    415.9   57.2     50.3    233.5    274.2   68.1     60.5
``tx0_data[88]``  353.4    417.9   55.2     51.9    233.9    274.8   67.4     60.8
``tx0_data[87]``  351.9    416.1   57.0     50.5    233.6    274.3   67.9     60.6
``tx0_data[86]``  354.8    419.6   53.5     53.4    234.6    275.6   66.6     61.6
``tx0_data[85]``  353.1    417.6   55.5     51.7    233.9    274.8   67.4     60.8
``tx0_data[84]``  353.4    418.2   55.0     52.0    233.8    274.9   67.3     60.8
``tx0_data[83]``  352.8    417.2   55.9     51.4    233.7    274.7   67.5     60.7
``tx0_data[82]``  353.0    417.5   55.6     51.6    233.8    274.8   67.5     60.7
``tx0_data[81]``  353.8    418.5   54.6     52.4    235.0    276.2   66.0     61.9
``tx0_data[80]``  352.8    417.3   55.8     51.3    234.4    275.6   66.6     61.4
``tx0_data[79]``  351.1    415.2   57.9     49.6    234.0    274.9   67.3     60.9
``tx0_data[78]``  353.4    418.1   55.1     52.0    234.7    275.9   66.3     61.7
``tx0_data[77]``  350.8    414.9   58.2     49.4    233.8    274.8   67.5     60.8
``tx0_data[76]``  352.9    417.6   55.6     51.5    234.5    275.7   66.5     61.4
``tx0_data[75]``  344.0    410.0   63.1     42.6    230.5    271.6   70.6     57.4
``tx0_data[74]``  352.6    417.2   55.9     51.2    234.3    275.5   66.8     61.3
``tx0_data[73]``  352.5    417.2   55.9     51.0    234.1    275.4   66.9     61.1
``tx0_data[72]``  344.3    410.3   62.8     42.9    230.5    271.5   70.7     57.4
``tx0_data[71]``  352.1    416.5   56.6     50.7    234.1    275.3   66.9     61.0
``tx0_data[70]``  351.4    415.7   57.4     50.0    234.1    274.9   67.3     61.0
``tx0_data[69]``  354.4    419.1   54.0     53.0    235.2    276.3   65.9     62.1
``tx0_data[68]``  355.5    420.2   52.9     54.0    235.6    276.7   65.5     62.5
``tx0_data[67]``  354.2    418.9   54.2     52.7    235.1    276.2   66.0     62.0
``tx0_data[66]``  353.9    418.6   54.5     52.5    234.9    276.0   66.2     61.8
``tx0_data[65]``  354.7    419.7   53.4     53.2    235.9    277.3   64.9     62.8
``tx0_data[64]``  354.4    419.5   53.7     53.0    235.7    277.2   65.0     62.7
``tx0_data[63]``  355.7    421.1   52.1     54.3    236.2    277.8   64.4     63.2
``tx0_data[62]``  354.9    420.0   53.1     53.5    235.9    277.4   64.8     62.9
``tx0_data[61]``  355.1    420.2   53.0     53.7    236.0    277.5   64.7     63.0
``tx0_data[60]``  351.8    416.3   56.8     50.4    234.8    276.0   66.3     61.7
``tx0_data[59]``  353.8    418.8   54.3     52.4    235.4    276.9   65.3     62.4
``tx0_data[58]``  345.0    411.4   61.8     43.6    231.4    272.8   69.4     58.3
``tx0_data[57]``  353.8    418.7   54.4     52.4    235.4    276.8   65.4     62.3
``tx0_data[56]``  344.5    410.7   62.4     43.0    231.1    272.5   69.7     58.1
``tx0_data[55]``  353.2    417.8   55.3     51.8    235.5    276.5   65.7     62.4
``tx0_data[54]``  355.6    420.8   52.3     54.2    236.2    277.7   64.5     63.1
``tx0_data[53]``  352.4    416.9   56.2     51.0    235.1    276.3   66.0     62.0
``tx0_data[52]``  352.6    417.7   55.4     51.2    234.7    276.4   65.8     61.7
``tx0_data[51]``  355.0    420.1   53.0     53.6    236.0    277.5   64.7     63.0
``tx0_data[50]``  354.3    419.3   53.8     52.9    235.6    277.1   65.1     62.6
``tx0_data[49]``  354.2    419.2   53.9     52.8    235.7    277.1   65.1     62.6
``tx0_data[48]``  356.0    421.4   51.7     54.6    236.6    278.2   64.0     63.5
``tx0_data[47]``  354.6    419.7   53.4     53.2    236.1    277.7   64.5     63.1
``tx0_data[46]``  354.1    419.0   54.1     52.6    235.8    277.3   64.9     62.7
``tx0_data[45]``  352.7    417.3   55.8     51.3    235.5    276.8   65.5     62.4
``tx0_data[44]``  354.3    419.3   53.8     52.9    235.9    277.4   64.8     62.8
``tx0_data[43]``  352.4    416.9   56.2     51.0    235.3    276.6   65.7     62.2
``tx0_data[42]``  354.1    419.1   54.0     52.7    235.8    277.3   64.9     62.7
``tx0_data[41]``  355.3    420.6   52.5     53.9    236.1    277.7   64.5     63.1
``tx0_data[40]``  346.2    412.8   60.3     44.8    232.3    273.8   68.4     59.2
``tx0_data[39]``  354.8    419.9   53.2     53.4    236.2    277.8   64.4     63.1
``tx0_data[38]``  353.1    417.8   55.3     51.6    235.7    276.9   65.3     62.6
``tx0_data[37]``  354.0    419.0   54.1     52.6    235.8    277.4   64.8     62.8
``tx0_data[36]``  351.5    416.0   57.2     50.1    234.9    276.2   66.0     61.8
``tx0_data[35]``  355.4    420.6   52.5     54.0    236.5    278.1   64.1     63.4
``tx0_data[34]``  355.0    420.1   53.0     53.5    236.3    277.9   64.3     63.2
``tx0_data[33]``  356.5    421.8   51.3     55.1    237.0    278.6   63.6     64.0
``tx0_data[32]``  356.4    422.3   50.8     55.0    237.0    279.0   63.2     64.0
``tx0_data[31]``  348.6    415.7   57.4     47.2    233.6    275.4   66.8     60.5
``tx0_data[30]``  358.2    423.9   49.2     56.8    238.0    279.8   62.4     65.0
``tx0_data[29]``  358.1    423.8   49.3     56.7    238.0    279.8   62.5     65.0
``tx0_data[28]``  355.8    421.1   52.0     54.3    237.3    278.7   63.5     64.2
``tx0_data[27]``  358.3    424.1   49.0     56.8    238.1    279.8   62.4     65.0
``tx0_data[26]``  355.0    420.2   52.9     53.6    236.8    278.2   64.0     63.8
``tx0_data[25]``  357.7    423.3   49.8     56.3    237.8    279.4   62.8     64.7
``tx0_data[24]``  354.4    419.5   53.6     53.0    236.4    277.8   64.5     63.4
``tx0_data[23]``  348.0    414.9   58.2     46.6    233.4    275.0   67.2     60.3
``tx0_data[22]``  354.0    419.4   53.7     52.6    235.8    277.7   64.5     62.8
``tx0_data[21]``  353.7    418.7   54.5     52.3    236.2    277.6   64.6     63.1
``tx0_data[20]``  356.4    421.9   51.2     55.0    237.1    278.8   63.4     64.1
``tx0_data[19]``  352.5    417.2   55.9     51.1    235.6    277.1   65.2     62.5
``tx0_data[18]``  353.5    418.6   54.5     52.1    235.8    277.5   64.7     62.7
``tx0_data[17]``  353.9    419.0   54.1     52.5    236.0    277.7   64.5     62.9
``tx0_data[16]``  353.6    418.7   54.4     52.2    235.8    277.5   64.7     62.8
``tx0_data[15]``  355.5    420.9   52.2     54.1    236.6    278.4   63.8     63.6
``tx0_data[14]``  353.3    418.3   54.8     51.9    235.7    277.5   64.7     62.7
``tx0_data[13]``  353.6    418.7   54.4     52.2    235.9    277.7   64.5     62.9
``tx0_data[12]``  354.6    419.7   53.4     53.1    236.3    278.0   64.2     63.3
``tx0_data[11]``  352.6    417.3   55.8     51.2    235.7    277.2   65.0     62.7
``tx0_data[10]``  354.1    419.2   53.9     52.7    236.1    277.8   64.4     63.1
``tx0_data[9]``   352.5    417.2   55.9     51.1    235.7    277.1   65.1     62.6
``tx0_data[8]``   354.3    419.4   53.7     52.9    236.1    277.8   64.4     63.1
``tx0_data[7]``   346.0    412.6   60.5     44.5    232.5    274.1   68.1     59.4
``tx0_data[6]``   353.6    418.4   54.7     52.2    236.2    277.5   64.7     63.1
``tx0_data[5]``   356.9    422.5   50.6     55.5    237.5    279.2   63.0     64.4
``tx0_data[4]``   354.2    419.2   53.9     52.8    236.5    277.9   64.3     63.5
``tx0_data[3]``   356.6    422.3   50.8     55.2    237.2    279.1   63.1     64.2
``tx0_data[2]``   359.4    425.2   47.9     57.9    238.7    280.4   61.8     65.6
``tx0_data[1]``   357.6    423.1   50.0     56.2    237.8    279.5   62.7     64.8
``tx0_data[0]``   357.4    423.0   50.1     56.0    237.7    279.5   62.8     64.7
``tx0_ctrl[7]``   386.4    455.8   17.3     85.0    249.4    292.3   49.9     76.4
``tx0_ctrl[6]``   386.6    455.1   18.0     85.2    250.3    292.9   49.3     77.2
``tx0_ctrl[5]``   355.6    420.2   52.9     54.2    235.7    276.7   65.5     62.6
``tx0_ctrl[4]``   359.2    424.6   48.5     57.8    237.5    278.7   63.5     64.4
``tx0_ctrl[3]``   353.9    418.5   54.6     52.4    235.3    276.2   66.0     62.3
``tx0_ctrl[2]``   354.5    419.2   53.9     53.1    235.2    276.2   66.0     62.1
``tx0_ctrl[1]``   352.3    416.5   56.6     50.8    234.4    275.1   67.1     61.3
``tx0_ctrl[0]``   354.0    418.7   54.4     52.6    234.9    276.0   66.2     61.9
================= ======== ======= ======== ======= ======== ======= ======== =======

2.2 TX lane 1
-------------

The arrivals and window slacks of each pin of TX lane 1 are given below in ps.

================= ======== ======= ======== ======= ======== ======= ======== =======
Pin               SS early SS late SS setup SS hold FF early FF late FF setup FF hold
================= ======== ======= ======== ======= ======== ======= ======== =======
``tx_ck1``        353.0    422.8                    232.8    277.4
``tx1_data[255]`` 350.1    413.4   50.1     58.0    227.1    266.7   62.7     66.4
``tx1_data[254]`` 342.1    407.0   56.6     50.0    223.7    263.3   66.1     63.0
``tx1_data[253]`` 341.1    406.0   57.6     49.0    223.3    262.9   66.6     62.5
``tx1_data[252]`` 351.9    415.9   47.7     59.8    228.3    268.0   61.4     67.6
``tx1_data[251]`` 347.8    410.8   52.8     55.6    226.5    265.9   63.5     65.8
``tx1_data[250]`` 352.1    416.1   47.5     60.0    228.4    268.1   61.3     67.6
``tx1_data[249]`` 355.0    419.1   44.5     62.8    229.5    269.2   60.2     68.8
``tx1_data[248]`` 349.2    412.5   51.0     57.0    226.9    266.6   62.8     66.2
``tx1_data[247]`` 349.0    412.4   51.2     56.9    226.8    266.4   63.0     66.1
``tx1_data[246]`` 353.1    416.8   46.8     60.9    228.5    268.1   61.3     67.7
``tx1_data[245]`` 349.7    413.1   50.5     57.5    227.0    266.6   62.8     66.2
``tx1_data[244]`` 349.0    412.3   51.3     56.8    226.7    266.4   63.1     66.0
``tx1_data[243]`` 348.6    411.8   51.7     56.4    226.4    266.1   63.3     65.7
``tx1_data[242]`` 348.5    411.7   51.9     56.3    226.4    266.1   63.3     65.7
``tx1_data[241]`` 346.2    409.0   54.6     54.1    225.6    264.9   64.5     64.9
``tx1_data[240]`` 347.9    411.0   52.6     55.7    226.1    265.7   63.7     65.4
``tx1_data[239]`` 338.1    402.5   61.1     46.0    221.6    261.1   68.3     60.8
``tx1_data[238]`` 347.4    410.4   53.1     55.2    225.9    265.6   63.8     65.2
``tx1_data[237]`` 339.5    404.2   59.4     47.4    222.4    262.0   67.4     61.7
``tx1_data[236]`` 338.9    403.4   60.1     46.8    222.1    261.8   67.6     61.4
``tx1_data[235]`` 347.9    411.0   52.5     55.7    226.1    265.8   63.6     65.4
``tx1_data[234]`` 346.1    408.8   54.8     53.9    225.6    265.0   64.4     64.9
``tx1_data[233]`` 347.4    410.5   53.0     55.3    226.0    265.6   63.8     65.2
``tx1_data[232]`` 347.6    410.7   52.9     55.4    226.1    265.7   63.7     65.4
``tx1_data[231]`` 347.9    411.1   52.5     55.8    226.2    265.8   63.6     65.5
``tx1_data[230]`` 347.0    410.4   53.2     54.9    225.7    265.5   63.9     65.0
``tx1_data[229]`` 346.7    409.9   53.6     54.5    225.3    264.9   64.5     64.5
``tx1_data[228]`` 347.1    410.1   53.5     55.0    225.6    265.2   64.2     64.9
``tx1_data[227]`` 347.5    410.5   53.1     55.3    225.8    265.3   64.1     65.0
``tx1_data[226]`` 347.1    410.0   53.5     54.9    225.6    265.1   64.3     64.9
``tx1_data[225]`` 347.1    410.1   53.4     55.0    225.6    265.1   64.3     64.8
``tx1_data[224]`` 345.2    407.7   55.9     53.0    225.0    264.2   65.2     64.2
``tx1_data[223]`` 347.1    410.0   53.6     54.9    225.4    264.9   64.5     64.7
``tx1_data[222]`` 338.1    402.4   61.1     45.9    221.5    261.0   68.4     60.8
``tx1_data[221]`` 339.0    403.5   60.1     46.8    221.9    261.5   68.0     61.2
``tx1_data[220]`` 348.2    411.3   52.3     56.0    226.1    265.7   63.7     65.4
``tx1_data[219]`` 346.1    408.8   54.7     54.0    225.5    264.8   64.6     64.7
``tx1_data[218]`` 347.7    410.8   52.7     55.6    226.0    265.5   63.9     65.2
``tx1_data[217]`` 345.9    408.5   55.0     53.7    225.4    264.7   64.7     64.7
``tx1_data[216]`` 347.3    410.4   53.2     55.2    225.8    265.4   64.0     65.1
``tx1_data[215]`` 346.7    409.6   53.9     54.5    225.5    265.1   64.3     64.8
``tx1_data[214]`` 347.3    410.3   53.2     55.1    225.8    265.5   63.9     65.1
``tx1_data[213]`` 346.6    409.5   54.1     54.4    225.5    265.1   64.3     64.7
``tx1_data[212]`` 347.0    410.0   53.5     54.8    225.1    264.6   64.8     64.4
``tx1_data[211]`` 349.7    412.6   51.0     57.6    226.2    265.6   63.8     65.5
``tx1_data[210]`` 345.9    408.5   55.1     53.7    224.7    264.1   65.3     64.0
``tx1_data[209]`` 344.5    406.8   56.8     52.3    224.3    263.4   66.0     63.6
``tx1_data[208]`` 346.1    408.7   54.9     53.9    224.8    264.2   65.2     64.1
``tx1_data[207]`` 344.4    406.6   56.9     52.2    224.2    263.3   66.1     63.5
``tx1_data[206]`` 346.3    409.0   54.6     54.2    224.9    264.2   65.2     64.1
``tx1_data[205]`` 344.8    407.0   56.6     52.6    224.3    263.3   66.1     63.6
``tx1_data[204]`` 345.8    408.4   55.2     53.6    224.6    264.0   65.4     63.9
``tx1_data[203]`` 337.7    401.8   61.7     45.6    221.0    260.3   69.1     60.3
``tx1_data[202]`` 344.6    406.8   56.7     52.4    224.4    263.5   65.9     63.7
``tx1_data[201]`` 348.3    411.2   52.4     56.1    225.8    265.2   64.2     65.1
``tx1_data[200]`` 344.7    407.0   56.6     52.5    224.5    263.6   65.8     63.7
``tx1_data[199]`` 346.7    409.5   54.1     54.6    225.1    264.5   64.9     64.4
``tx1_data[198]`` 346.9    409.6   53.9     54.7    225.2    264.6   64.8     64.5
``tx1_data[197]`` 347.1    409.9   53.7     54.9    225.3    264.7   64.7     64.5
``tx1_data[196]`` 349.3    412.4   51.2     57.1    225.8    265.2   64.2     65.1
``tx1_data[195]`` 347.0    409.8   53.8     54.8    224.9    264.3   65.2     64.2
``tx1_data[194]`` 346.9    409.7   53.9     54.8    224.9    264.3   65.1     64.2
``tx1_data[193]`` 350.5    413.5   50.1     58.3    226.3    265.6   63.8     65.5
``tx1_data[192]`` 344.6    406.9   56.7     52.4    224.1    263.2   66.2     63.4
``tx1_data[191]`` 346.6    409.3   54.2     54.4    224.7    264.0   65.4     63.9
``tx1_data[190]`` 345.4    407.8   55.8     53.3    224.5    263.5   65.9     63.7
``tx1_data[189]`` 348.3    411.2   52.4     56.1    225.4    264.7   64.7     64.7
``tx1_data[188]`` 341.9    406.7   56.9     49.7    222.1    261.7   67.7     61.3
``tx1_data[187]`` 346.9    409.5   54.0     54.8    225.1    264.1   65.3     64.4
``tx1_data[186]`` 350.2    413.1   50.5     58.0    226.2    265.3   64.1     65.4
``tx1_data[185]`` 346.0    408.5   55.1     53.8    224.7    263.6   65.8     63.9
``tx1_data[184]`` 346.4    409.0   54.6     54.2    224.5    263.8   65.6     63.8
``tx1_data[183]`` 345.7    408.2   55.4     53.5    224.2    263.4   66.0     63.4
``tx1_data[182]`` 345.5    408.0   55.5     53.3    224.1    263.4   66.1     63.4
``tx1_data[181]`` 345.3    407.8   55.8     53.1    224.0    263.2   66.2     63.2
``tx1_data[180]`` 345.7    408.2   55.4     53.5    224.2    263.4   66.0     63.4
``tx1_data[179]`` 345.6    408.1   55.4     53.4    223.6    262.7   66.7     62.8
``tx1_data[178]`` 345.1    407.3   56.3     52.9    223.5    262.6   66.8     62.8
``tx1_data[177]`` 344.7    406.9   56.7     52.5    223.3    262.4   67.0     62.6
``tx1_data[176]`` 346.0    408.4   55.2     53.9    224.0    263.1   66.3     63.2
``tx1_data[175]`` 345.9    408.3   55.3     53.8    223.9    263.0   66.4     63.2
``tx1_data[174]`` 343.8    406.2   57.3     51.6    222.8    262.0   67.4     62.0
``tx1_data[173]`` 343.4    405.2   58.4     51.2    223.0    261.7   67.7     62.2
``tx1_data[172]`` 345.0    407.2   56.3     52.9    223.4    262.5   66.9     62.7
``tx1_data[171]`` 336.3    399.9   63.7     44.1    219.4    258.3   71.1     58.6
``tx1_data[170]`` 347.5    410.0   53.5     55.3    224.6    263.7   65.8     63.9
``tx1_data[169]`` 336.6    400.2   63.3     44.4    219.6    258.7   70.7     58.9
``tx1_data[168]`` 345.7    408.0   55.6     53.5    224.2    263.0   66.4     63.5
``tx1_data[167]`` 347.4    409.9   53.7     55.2    224.6    263.6   65.8     63.8
``tx1_data[166]`` 343.7    405.6   58.0     51.6    223.2    262.0   67.4     62.5
``tx1_data[165]`` 347.1    409.5   54.1     54.9    224.4    263.4   66.0     63.7
``tx1_data[164]`` 345.9    408.3   55.3     53.8    223.9    263.0   66.4     63.2
``tx1_data[163]`` 346.5    409.0   54.6     54.3    223.5    262.4   67.0     62.8
``tx1_data[162]`` 345.4    407.6   55.9     53.3    223.2    262.1   67.3     62.5
``tx1_data[161]`` 345.4    407.6   56.0     53.2    223.2    262.0   67.4     62.4
``tx1_data[160]`` 346.2    408.4   55.2     54.0    223.6    262.3   67.1     62.8
``tx1_data[159]`` 345.6    407.8   55.7     53.4    223.3    262.1   67.3     62.5
``tx1_data[158]`` 343.1    404.9   58.7     51.0    222.4    261.0   68.4     61.7
``tx1_data[157]`` 345.2    407.4   56.2     53.1    223.0    261.8   67.6     62.3
``tx1_data[156]`` 342.9    404.6   59.0     50.7    222.2    260.8   68.6     61.5
``tx1_data[155]`` 347.1    409.5   54.1     55.0    223.7    262.5   66.9     63.0
``tx1_data[154]`` 345.9    408.1   55.5     53.7    223.2    262.0   67.4     62.5
``tx1_data[153]`` 336.8    400.4   63.1     44.6    219.2    258.0   71.4     58.5
``tx1_data[152]`` 345.6    407.8   55.8     53.4    223.2    262.1   67.4     62.5
``tx1_data[151]`` 344.4    406.4   57.2     52.2    223.0    261.5   67.9     62.2
``tx1_data[150]`` 348.6    411.0   52.5     56.4    224.6    263.5   66.0     63.9
``tx1_data[149]`` 344.4    406.3   57.3     52.2    223.0    261.5   67.9     62.2
``tx1_data[148]`` 346.2    408.5   55.1     54.0    223.5    262.4   67.1     62.8
``tx1_data[147]`` 345.7    408.0   55.6     53.6    223.3    262.1   67.3     62.6
``tx1_data[146]`` 346.5    408.4   55.2     54.3    222.8    261.3   68.1     62.1
``tx1_data[145]`` 345.3    407.1   56.5     53.1    222.4    260.8   68.6     61.7
``tx1_data[144]`` 345.4    407.2   56.4     53.3    222.5    260.9   68.5     61.8
``tx1_data[143]`` 345.9    407.8   55.7     53.8    222.7    261.1   68.3     62.0
``tx1_data[142]`` 345.6    407.5   56.1     53.4    222.5    261.0   68.4     61.8
``tx1_data[141]`` 343.5    405.0   58.6     51.3    221.9    260.0   69.4     61.2
``tx1_data[140]`` 345.5    407.4   56.2     53.3    222.5    260.9   68.5     61.7
``tx1_data[139]`` 343.1    404.6   59.0     50.9    221.7    259.8   69.6     60.9
``tx1_data[138]`` 336.6    399.9   63.7     44.4    218.5    256.9   72.6     57.8
``tx1_data[137]`` 344.0    405.9   57.6     51.8    221.5    260.1   69.3     60.8
``tx1_data[136]`` 336.1    399.3   64.2     43.9    218.3    256.6   72.8     57.5
``tx1_data[135]`` 346.6    408.5   55.1     54.4    222.9    261.4   68.1     62.2
``tx1_data[134]`` 343.4    405.1   58.5     51.3    222.0    260.2   69.2     61.2
``tx1_data[133]`` 346.5    408.7   54.9     54.3    223.0    261.5   67.9     62.3
``tx1_data[132]`` 344.6    406.4   57.2     52.4    222.5    260.7   68.7     61.8
``tx1_data[131]`` 337.1    400.5   63.0     45.0    218.8    257.2   72.2     58.1
``tx1_data[130]`` 349.9    413.0   57.4     64.5    224.9    263.9   69.5     68.2
``tx1_data[129]`` 349.4    412.5   57.8     64.0    224.7    263.6   69.8     67.9
``tx1_data[128]`` 349.7    412.9   57.5     64.3    224.7    263.6   69.8     68.0
``tx1_data[127]`` 348.6    411.4   58.9     63.3    224.2    263.0   70.4     67.4
``tx1_data[126]`` 348.0    410.9   59.5     62.6    223.9    262.7   70.7     67.1
``tx1_data[125]`` 344.7    407.0   63.4     59.4    222.5    261.0   72.4     65.8
``tx1_data[124]`` 346.5    409.2   61.2     61.1    223.1    262.0   71.4     66.4
``tx1_data[123]`` 344.5    406.7   63.6     59.1    222.5    261.1   72.2     65.8
``tx1_data[122]`` 345.3    407.8   62.6     59.9    222.6    261.4   72.0     65.8
``tx1_data[121]`` 336.8    400.7   69.6     51.4    218.8    257.6   75.8     62.0
``tx1_data[120]`` 345.8    408.8   61.6     60.5    222.8    261.8   71.6     66.0
``tx1_data[119]`` 346.1    408.7   61.6     60.7    223.0    261.9   71.5     66.3
``tx1_data[118]`` 344.0    406.1   64.2     58.6    222.3    260.9   72.5     65.6
``tx1_data[117]`` 347.9    410.7   59.7     62.5    223.9    262.8   70.6     67.2
``tx1_data[116]`` 347.4    410.2   60.1     62.0    223.6    262.5   70.9     66.9
``tx1_data[115]`` 346.5    409.2   61.1     61.1    223.3    262.2   71.2     66.5
``tx1_data[114]`` 345.3    407.4   56.2     53.1    223.2    262.1   67.3     62.5
``tx1_data[113]`` 345.8    408.0   55.6     53.6    223.5    262.4   67.1     62.7
``tx1_data[112]`` 343.9    405.9   57.7     51.8    222.6    261.4   68.0     61.8
``tx1_data[111]`` 344.7    406.7   56.8     52.5    222.9    261.8   67.6     62.2
``tx1_data[110]`` 342.5    404.1   59.5     50.4    222.2    260.7   68.7     61.4
``tx1_data[109]`` 345.5    407.6   55.9     53.3    223.3    262.1   67.3     62.6
``tx1_data[108]`` 343.9    405.7   57.8     51.8    222.8    261.4   68.1     62.1
``tx1_data[107]`` 338.1    401.8   61.8     45.9    220.0    258.7   70.7     59.3
``tx1_data[106]`` 347.0    409.3   54.3     54.8    223.8    262.6   66.8     63.1
``tx1_data[105]`` 345.7    407.8   55.8     53.5    223.8    262.3   67.1     63.0
``tx1_data[104]`` 347.7    410.1   53.5     55.5    224.3    263.1   66.3     63.5
``tx1_data[103]`` 345.8    408.0   55.6     53.7    223.9    262.4   67.0     63.1
``tx1_data[102]`` 346.9    409.2   54.4     54.7    223.9    262.7   66.7     63.2
``tx1_data[101]`` 347.7    410.3   53.3     55.6    224.2    263.2   66.3     63.5
``tx1_data[100]`` 347.4    409.7   53.9     55.2    224.2    263.0   66.4     63.4
``tx1_data[99]``  346.9    409.2   54.3     54.8    224.0    262.8   66.6     63.3
``tx1_data[98]``  349.2    412.0   51.6     57.0    225.8    265.0   64.4     65.1
``tx1_data[97]``  349.4    412.3   51.3     57.3    226.0    265.2   64.2     65.2
``tx1_data[96]``  345.7    408.2   55.4     53.5    224.1    263.4   66.0     63.4
``tx1_data[95]``  346.2    408.8   54.8     54.1    224.4    263.6   65.8     63.6
``tx1_data[94]``  345.6    408.1   55.5     53.4    224.1    263.3   66.1     63.3
``tx1_data[93]``  346.2    408.8   54.8     54.0    224.4    263.6   65.8     63.6
``tx1_data[92]``  346.0    408.5   55.0     53.9    224.2    263.4   66.0     63.5
``tx1_data[91]``  344.4    406.5   57.1     52.2    223.8    262.7   66.7     63.0
``tx1_data[90]``  346.3    408.8   54.8     54.1    224.2    263.4   66.0     63.5
``tx1_data[89]``  337.8    401.9   61.7     45.7    220.6    259.7   69.7     59.9
``tx1_data[88]``  339.5    403.7   59.9     47.3    221.4    260.5   68.9     60.7
``tx1_data[87]``  348.9    411.8   51.8     56.7    225.6    264.8   64.6     64.9
``tx1_data[86]``  345.9    408.3   55.3     53.8    224.6    263.5   66.0     63.8
``tx1_data[85]``  348.6    411.5   52.0     56.5    225.5    264.8   64.6     64.8
``tx1_data[84]``  349.6    412.5   51.1     57.4    225.9    265.1   64.3     65.2
``tx1_data[83]``  350.1    413.2   50.3     58.0    226.3    265.5   63.9     65.6
``tx1_data[82]``  343.3    408.1   55.5     51.1    223.1    262.3   67.1     62.3
``tx1_data[81]``  350.1    413.3   50.2     57.9    226.8    266.2   63.2     66.1
``tx1_data[80]``  350.7    414.0   49.6     58.6    227.0    266.4   63.0     66.3
``tx1_data[79]``  350.4    413.5   50.0     58.2    226.9    266.2   63.2     66.2
``tx1_data[78]``  350.5    413.6   50.0     58.3    226.9    266.2   63.2     66.1
``tx1_data[77]``  351.7    415.1   48.4     59.5    227.3    266.8   62.6     66.6
``tx1_data[76]``  347.9    410.8   52.8     55.7    226.1    265.2   64.2     65.3
``tx1_data[75]``  350.4    413.5   50.1     58.3    226.8    266.1   63.4     66.0
``tx1_data[74]``  341.9    406.3   57.2     49.7    223.0    262.4   67.1     62.3
``tx1_data[73]``  351.6    415.0   48.5     59.4    227.5    266.9   62.5     66.8
``tx1_data[72]``  349.0    411.8   51.7     56.8    226.6    265.7   63.7     65.9
``tx1_data[71]``  341.9    406.4   57.2     49.8    223.1    262.5   66.9     62.4
``tx1_data[70]``  350.5    413.8   49.8     58.3    227.0    266.4   63.0     66.3
``tx1_data[69]``  349.8    413.0   50.6     57.7    226.7    266.1   63.3     66.0
``tx1_data[68]``  349.9    412.9   50.7     57.8    226.6    266.0   63.4     65.9
``tx1_data[67]``  350.6    413.8   49.7     58.5    227.1    266.5   63.0     66.3
``tx1_data[66]``  350.0    413.4   50.2     57.9    226.8    266.2   63.2     66.1
``tx1_data[65]``  352.3    416.2   47.3     60.1    228.8    268.6   60.8     68.1
``tx1_data[64]``  350.5    414.1   49.5     58.3    227.9    267.6   61.8     67.1
``tx1_data[63]``  350.1    413.6   49.9     57.9    227.7    267.5   61.9     67.0
``tx1_data[62]``  348.0    411.2   52.4     55.8    226.7    266.4   63.0     65.9
``tx1_data[61]``  348.1    411.4   52.2     56.0    226.8    266.5   62.9     66.0
``tx1_data[60]``  347.9    411.1   52.4     55.8    226.6    266.3   63.1     65.9
``tx1_data[59]``  349.9    413.5   50.1     57.8    227.4    267.2   62.2     66.7
``tx1_data[58]``  347.8    411.0   52.5     55.7    226.5    266.3   63.2     65.8
``tx1_data[57]``  346.2    408.9   54.6     54.0    226.1    265.5   63.9     65.3
``tx1_data[56]``  347.8    410.9   52.6     55.6    226.5    266.1   63.3     65.7
``tx1_data[55]``  338.9    403.5   60.1     46.8    222.5    262.1   67.3     61.7
``tx1_data[54]``  341.1    405.9   57.7     49.0    223.2    262.7   66.8     62.4
``tx1_data[53]``  348.9    412.2   51.3     56.8    227.0    266.7   62.7     66.3
``tx1_data[52]``  346.0    408.7   54.9     53.8    225.9    265.3   64.2     65.1
``tx1_data[51]``  347.5    410.6   52.9     55.4    226.3    266.0   63.4     65.6
``tx1_data[50]``  349.0    412.3   51.3     56.8    227.0    266.6   62.8     66.3
``tx1_data[49]``  348.1    411.4   52.2     56.0    226.7    266.4   63.0     66.0
``tx1_data[48]``  353.4    417.2   46.3     61.2    229.1    269.0   60.4     68.4
``tx1_data[47]``  350.0    413.5   50.1     57.9    227.8    267.5   61.9     67.0
``tx1_data[46]``  349.4    412.8   50.8     57.3    227.4    267.2   62.2     66.7
``tx1_data[45]``  350.3    413.7   49.9     58.1    227.9    267.6   61.8     67.1
``tx1_data[44]``  348.6    411.9   51.7     56.5    227.1    266.8   62.6     66.3
``tx1_data[43]``  349.0    412.3   51.2     56.9    227.3    267.0   62.4     66.5
``tx1_data[42]``  347.1    409.9   53.6     54.9    226.6    266.0   63.4     65.9
``tx1_data[41]``  352.2    415.9   47.7     60.1    228.5    268.3   61.1     67.8
``tx1_data[40]``  346.9    409.8   53.8     54.8    226.5    265.9   63.5     65.8
``tx1_data[39]``  340.8    405.6   58.0     48.7    223.5    263.1   66.3     62.7
``tx1_data[38]``  350.2    413.5   50.1     58.1    227.7    267.4   62.1     67.0
``tx1_data[37]``  347.8    410.7   52.8     55.6    227.0    266.4   63.0     66.3
``tx1_data[36]``  350.9    414.3   49.2     58.7    228.1    267.7   61.7     67.3
``tx1_data[35]``  353.8    417.6   46.0     61.7    229.5    269.2   60.2     68.7
``tx1_data[34]``  349.6    412.9   50.7     57.4    227.4    267.1   62.3     66.7
``tx1_data[33]``  349.6    412.9   50.6     57.4    227.5    267.2   62.2     66.8
``tx1_data[32]``  353.5    417.3   46.2     61.4    229.5    269.4   60.0     68.7
``tx1_data[31]``  350.7    414.4   49.2     58.5    228.4    268.4   61.0     67.7
``tx1_data[30]``  350.5    414.1   49.4     58.4    228.3    268.2   61.2     67.6
``tx1_data[29]``  350.3    414.0   49.6     58.2    228.2    268.2   61.2     67.5
``tx1_data[28]``  350.6    414.2   49.4     58.4    228.3    268.2   61.2     67.6
``tx1_data[27]``  350.9    414.5   49.0     58.7    228.5    268.4   61.0     67.8
``tx1_data[26]``  350.7    414.3   49.3     58.5    228.3    268.2   61.2     67.6
``tx1_data[25]``  348.6    411.9   51.6     56.5    227.7    267.4   62.1     67.0
``tx1_data[24]``  351.5    415.3   48.3     59.4    228.5    268.4   61.0     67.8
``tx1_data[23]``  347.6    410.6   52.9     55.4    227.1    266.7   62.7     66.4
``tx1_data[22]``  340.6    405.5   58.1     48.4    223.7    263.5   65.9     62.9
``tx1_data[21]``  350.8    414.4   49.1     58.6    228.3    268.2   61.2     67.6
``tx1_data[20]``  349.1    412.5   51.1     56.9    227.9    267.5   61.9     67.2
``tx1_data[19]``  352.2    416.1   47.5     60.1    229.1    269.0   60.5     68.3
``tx1_data[18]``  349.8    413.4   50.2     57.7    227.9    267.8   61.6     67.2
``tx1_data[17]``  348.9    412.3   51.3     56.7    227.5    267.4   62.0     66.7
``tx1_data[16]``  348.4    411.8   51.8     56.2    227.2    267.1   62.3     66.5
``tx1_data[15]``  350.3    414.1   49.5     58.2    228.3    268.4   61.0     67.6
``tx1_data[14]``  348.8    412.2   51.3     56.6    227.7    267.7   61.7     67.0
``tx1_data[13]``  348.8    412.3   51.3     56.6    227.8    267.8   61.6     67.0
``tx1_data[12]``  348.8    412.2   51.4     56.6    227.7    267.7   61.7     66.9
``tx1_data[11]``  348.6    412.0   51.6     56.4    227.6    267.6   61.8     66.9
``tx1_data[10]``  348.6    411.9   51.6     56.4    227.6    267.6   61.8     66.8
``tx1_data[9]``   348.5    411.9   51.7     56.3    227.5    267.6   61.9     66.8
``tx1_data[8]``   346.7    409.6   53.9     54.5    226.9    266.6   62.8     66.2
``tx1_data[7]``   349.5    413.0   50.5     57.4    228.0    267.9   61.5     67.2
``tx1_data[6]``   349.0    412.7   50.9     56.9    227.5    267.5   61.9     66.7
``tx1_data[5]``   340.6    405.5   58.1     48.4    223.9    263.9   65.6     63.2
``tx1_data[4]``   349.4    412.9   50.6     57.3    228.0    268.0   61.4     67.2
``tx1_data[3]``   346.9    409.9   53.7     54.7    227.0    266.8   62.6     66.3
``tx1_data[2]``   348.9    412.3   51.2     56.8    227.7    267.7   61.7     67.0
``tx1_data[1]``   349.8    413.3   50.3     57.6    228.2    268.2   61.2     67.4
``tx1_data[0]``   349.1    412.6   51.0     57.0    227.8    267.8   61.6     67.1
``tx1_ctrl[7]``   352.3    416.1   47.5     60.1    228.2    267.9   61.5     67.4
``tx1_ctrl[6]``   344.3    409.7   53.9     52.2    224.7    264.5   64.9     64.0
``tx1_ctrl[5]``   351.2    414.8   48.8     59.1    227.8    267.5   61.9     67.1
``tx1_ctrl[4]``   351.0    414.4   49.2     58.8    227.7    267.3   62.1     67.0
``tx1_ctrl[3]``   350.7    414.4   49.2     58.6    227.6    267.3   62.1     66.9
``tx1_ctrl[2]``   348.8    412.1   51.5     56.6    227.1    266.5   62.9     66.4
``tx1_ctrl[1]``   350.9    414.3   49.2     58.8    227.6    267.2   62.2     66.9
``tx1_ctrl[0]``   341.1    405.9   57.6     48.9    223.3    262.8   66.6     62.5
================= ======== ======= ======== ======= ======== ======= ======== =======

3. RX Lanes
===========

Each RX lane's 264 bits are captured by one register each, clocked by the
lane's own ``rx_ckN`` alone. Insertion is the late arrival at the capture
register's clock pin after the edge at the ``rx_ckN`` pin, and skew is the
greatest insertion less the least. Every bit is stable 300 ps either side
of the rising edge of ``rx_ckN`` at the pins, and the slacks are those of
the capture paths against the input delays of ``constraints/func.sdc``.

The capture clocks and worst slacks of each lane are summarized below in ps.

==== ====== ================ =================== ==== =========== ==========
Lane Corner Insertion, least Insertion, greatest Skew Setup slack Hold slack
==== ====== ================ =================== ==== =========== ==========
RX0  SS     129.8            137.3               7.4  236.8       232.7
RX0  FF     71.6             79.6                8.1  259.6       249.1
RX1  SS     129.3            135.6               6.4  257.2       214.0
RX1  FF     71.7             78.8                7.0  269.6       239.7
==== ====== ================ =================== ==== =========== ==========

3.1 RX lane 0
-------------

The capture register, insertion and window slacks of each pin of RX lane 0
are given below in ps.

================= =============================================== ============ ======== ======= ============ ======== =======
Pin               Capture clock pin                               SS insertion SS setup SS hold FF insertion FF setup FF hold
================= =============================================== ============ ======== ======= ============ ======== =======
``rx0_data[255]`` ``u_rx_lane0.capture_data_q[255]$_DFF_P_/CLK``  135.9        244.7    254.1   77.9         264.1    259.8
``rx0_data[254]`` ``u_rx_lane0.capture_data_q[254]$_DFF_P_/CLK``  136.1        243.2    255.3   78.1         263.3    260.4
``rx0_data[253]`` ``u_rx_lane0.capture_data_q[253]$_DFF_P_/CLK``  136.1        245.3    253.4   78.1         264.5    259.4
``rx0_data[252]`` ``u_rx_lane0.capture_data_q[252]$_DFF_P_/CLK``  136.1        245.6    253.2   78.1         264.7    259.2
``rx0_data[251]`` ``u_rx_lane0.capture_data_q[251]$_DFF_P_/CLK``  136.2        243.7    254.8   78.2         263.6    260.1
``rx0_data[250]`` ``u_rx_lane0.capture_data_q[250]$_DFF_P_/CLK``  136.2        244.8    253.8   78.2         264.2    259.5
``rx0_data[249]`` ``u_rx_lane0.capture_data_q[249]$_DFF_P_/CLK``  136.2        244.3    254.3   78.2         263.9    259.8
``rx0_data[248]`` ``u_rx_lane0.capture_data_q[248]$_DFF_P_/CLK``  136.2        244.0    254.6   78.2         263.9    259.8
``rx0_data[247]`` ``u_rx_lane0.capture_data_q[247]$_DFF_P_/CLK``  136.2        243.1    255.4   78.2         263.4    260.3
``rx0_data[246]`` ``u_rx_lane0.capture_data_q[246]$_DFF_P_/CLK``  135.8        242.6    256.0   78.0         263.1    260.6
``rx0_data[245]`` ``u_rx_lane0.capture_data_q[245]$_DFF_P_/CLK``  135.8        241.3    257.1   78.0         262.3    261.3
``rx0_data[244]`` ``u_rx_lane0.capture_data_q[244]$_DFF_P_/CLK``  135.8        241.0    257.4   78.0         262.1    261.4
``rx0_data[243]`` ``u_rx_lane0.capture_data_q[243]$_DFF_P_/CLK``  135.8        243.0    255.6   77.9         263.2    260.5
``rx0_data[242]`` ``u_rx_lane0.capture_data_q[242]$_DFF_P_/CLK``  135.8        242.7    256.0   77.9         263.0    260.7
``rx0_data[241]`` ``u_rx_lane0.capture_data_q[241]$_DFF_P_/CLK``  135.8        240.8    257.6   77.9         262.0    261.6
``rx0_data[240]`` ``u_rx_lane0.capture_data_q[240]$_DFF_P_/CLK``  135.7        237.0    261.0   77.9         259.9    263.4
``rx0_data[239]`` ``u_rx_lane0.capture_data_q[239]$_DFF_P_/CLK``  135.7        241.4    257.1   77.8         262.3    261.3
``rx0_data[238]`` ``u_rx_lane0.capture_data_q[238]$_DFF_P_/CLK``  135.6        243.5    255.3   77.8         263.4    260.4
``rx0_data[237]`` ``u_rx_lane0.capture_data_q[237]$_DFF_P_/CLK``  135.6        241.1    257.4   77.7         262.1    261.6
``rx0_data[236]`` ``u_rx_lane0.capture_data_q[236]$_DFF_P_/CLK``  135.6        244.4    254.5   77.7         263.9    260.0
``rx0_data[235]`` ``u_rx_lane0.capture_data_q[235]$_DFF_P_/CLK``  135.3        264.2    237.1   77.4         273.5    251.3
``rx0_data[234]`` ``u_rx_lane0.capture_data_q[234]$_DFF_P_/CLK``  135.5        264.3    236.9   77.6         273.7    251.1
``rx0_data[233]`` ``u_rx_lane0.capture_data_q[233]$_DFF_P_/CLK``  135.5        263.5    237.7   77.6         273.2    251.5
``rx0_data[232]`` ``u_rx_lane0.capture_data_q[232]$_DFF_P_/CLK``  135.5        263.9    237.3   77.7         273.5    251.2
``rx0_data[231]`` ``u_rx_lane0.capture_data_q[231]$_DFF_P_/CLK``  135.6        265.3    236.0   77.7         274.2    250.6
``rx0_data[230]`` ``u_rx_lane0.capture_data_q[230]$_DFF_P_/CLK``  135.7        263.2    237.8   77.8         273.1    251.4
``rx0_data[229]`` ``u_rx_lane0.capture_data_q[229]$_DFF_P_/CLK``  135.7        236.9    261.0   77.8         259.6    263.6
``rx0_data[228]`` ``u_rx_lane0.capture_data_q[228]$_DFF_P_/CLK``  135.7        243.3    255.3   77.7         263.4    260.4
``rx0_data[227]`` ``u_rx_lane0.capture_data_q[227]$_DFF_P_/CLK``  135.7        241.8    256.7   77.7         262.5    261.2
``rx0_data[226]`` ``u_rx_lane0.capture_data_q[226]$_DFF_P_/CLK``  135.6        241.2    257.2   77.7         262.1    261.5
``rx0_data[225]`` ``u_rx_lane0.capture_data_q[225]$_DFF_P_/CLK``  135.6        242.7    255.9   77.6         262.8    260.9
``rx0_data[224]`` ``u_rx_lane0.capture_data_q[224]$_DFF_P_/CLK``  135.6        243.0    255.6   77.6         263.1    260.7
``rx0_data[223]`` ``u_rx_lane0.capture_data_q[223]$_DFF_P_/CLK``  135.5        264.4    236.7   77.6         273.7    251.0
``rx0_data[222]`` ``u_rx_lane0.capture_data_q[222]$_DFF_P_/CLK``  135.5        265.7    235.7   77.5         274.3    250.5
``rx0_data[221]`` ``u_rx_lane0.capture_data_q[221]$_DFF_P_/CLK``  135.4        265.3    236.0   77.5         274.1    250.7
``rx0_data[220]`` ``u_rx_lane0.capture_data_q[220]$_DFF_P_/CLK``  135.4        262.4    238.7   77.4         272.6    252.1
``rx0_data[219]`` ``u_rx_lane0.capture_data_q[219]$_DFF_P_/CLK``  135.3        263.0    238.1   77.4         272.8    251.9
``rx0_data[218]`` ``u_rx_lane0.capture_data_q[218]$_DFF_P_/CLK``  135.3        263.9    237.3   77.3         273.2    251.5
``rx0_data[217]`` ``u_rx_lane0.capture_data_q[217]$_DFF_P_/CLK``  135.2        262.0    239.1   77.2         272.2    252.5
``rx0_data[216]`` ``u_rx_lane0.capture_data_q[216]$_DFF_P_/CLK``  135.0        262.4    238.8   77.0         272.3    252.5
``rx0_data[215]`` ``u_rx_lane0.capture_data_q[215]$_DFF_P_/CLK``  135.1        260.0    240.9   77.0         271.1    253.4
``rx0_data[214]`` ``u_rx_lane0.capture_data_q[214]$_DFF_P_/CLK``  135.1        264.6    236.7   77.0         273.6    251.3
``rx0_data[213]`` ``u_rx_lane0.capture_data_q[213]$_DFF_P_/CLK``  134.8        260.6    240.4   77.0         271.5    253.2
``rx0_data[212]`` ``u_rx_lane0.capture_data_q[212]$_DFF_P_/CLK``  134.8        265.8    235.8   77.0         274.3    250.7
``rx0_data[211]`` ``u_rx_lane0.capture_data_q[211]$_DFF_P_/CLK``  134.8        263.6    237.7   77.0         272.9    251.9
``rx0_data[210]`` ``u_rx_lane0.capture_data_q[210]$_DFF_P_/CLK``  134.7        266.3    235.3   76.9         274.6    250.5
``rx0_data[209]`` ``u_rx_lane0.capture_data_q[209]$_DFF_P_/CLK``  134.7        263.3    238.0   76.8         272.8    252.1
``rx0_data[208]`` ``u_rx_lane0.capture_data_q[208]$_DFF_P_/CLK``  134.6        264.9    236.6   76.7         273.6    251.4
``rx0_data[207]`` ``u_rx_lane0.capture_data_q[207]$_DFF_P_/CLK``  134.5        265.2    236.4   76.7         273.8    251.3
``rx0_data[206]`` ``u_rx_lane0.capture_data_q[206]$_DFF_P_/CLK``  134.6        265.0    236.5   76.7         273.7    251.3
``rx0_data[205]`` ``u_rx_lane0.capture_data_q[205]$_DFF_P_/CLK``  134.6        267.3    234.5   76.8         275.0    250.2
``rx0_data[204]`` ``u_rx_lane0.capture_data_q[204]$_DFF_P_/CLK``  134.6        266.6    235.1   76.8         274.6    250.5
``rx0_data[203]`` ``u_rx_lane0.capture_data_q[203]$_DFF_P_/CLK``  134.7        265.4    236.2   76.9         273.9    251.1
``rx0_data[202]`` ``u_rx_lane0.capture_data_q[202]$_DFF_P_/CLK``  134.7        265.6    236.0   76.9         274.1    250.9
``rx0_data[201]`` ``u_rx_lane0.capture_data_q[201]$_DFF_P_/CLK``  134.7        265.0    236.5   76.9         273.7    251.2
``rx0_data[200]`` ``u_rx_lane0.capture_data_q[200]$_DFF_P_/CLK``  134.8        261.9    239.3   76.9         272.1    252.6
``rx0_data[199]`` ``u_rx_lane0.capture_data_q[199]$_DFF_P_/CLK``  134.8        263.3    238.0   76.9         272.8    252.0
``rx0_data[198]`` ``u_rx_lane0.capture_data_q[198]$_DFF_P_/CLK``  134.8        264.0    237.4   77.0         273.3    251.6
``rx0_data[197]`` ``u_rx_lane0.capture_data_q[197]$_DFF_P_/CLK``  134.3        263.4    238.1   76.2         272.4    252.5
``rx0_data[196]`` ``u_rx_lane0.capture_data_q[196]$_DFF_P_/CLK``  134.3        262.9    238.5   76.2         272.2    252.7
``rx0_data[195]`` ``u_rx_lane0.capture_data_q[195]$_DFF_P_/CLK``  134.3        265.9    235.9   76.2         273.8    251.3
``rx0_data[194]`` ``u_rx_lane0.capture_data_q[194]$_DFF_P_/CLK``  134.2        264.7    236.9   76.1         273.2    251.9
``rx0_data[193]`` ``u_rx_lane0.capture_data_q[193]$_DFF_P_/CLK``  134.2        265.5    236.3   76.1         273.5    251.6
``rx0_data[192]`` ``u_rx_lane0.capture_data_q[192]$_DFF_P_/CLK``  134.2        265.0    236.6   76.1         273.1    251.9
``rx0_data[191]`` ``u_rx_lane0.capture_data_q[191]$_DFF_P_/CLK``  134.1        265.4    236.3   76.0         273.4    251.7
``rx0_data[190]`` ``u_rx_lane0.capture_data_q[190]$_DFF_P_/CLK``  134.1        265.5    236.2   76.0         273.5    251.6
``rx0_data[189]`` ``u_rx_lane0.capture_data_q[189]$_DFF_P_/CLK``  134.1        265.2    236.6   75.9         273.2    251.9
``rx0_data[188]`` ``u_rx_lane0.capture_data_q[188]$_DFF_P_/CLK``  133.9        262.9    238.7   75.7         271.9    253.1
``rx0_data[187]`` ``u_rx_lane0.capture_data_q[187]$_DFF_P_/CLK``  134.1        264.0    237.6   75.9         272.7    252.4
``rx0_data[186]`` ``u_rx_lane0.capture_data_q[186]$_DFF_P_/CLK``  134.1        263.7    237.9   76.0         272.5    252.5
``rx0_data[185]`` ``u_rx_lane0.capture_data_q[185]$_DFF_P_/CLK``  134.1        265.1    236.6   76.0         273.3    251.8
``rx0_data[184]`` ``u_rx_lane0.capture_data_q[184]$_DFF_P_/CLK``  134.1        261.5    239.8   76.0         271.4    253.5
``rx0_data[183]`` ``u_rx_lane0.capture_data_q[183]$_DFF_P_/CLK``  134.2        266.2    235.7   76.0         273.9    251.3
``rx0_data[182]`` ``u_rx_lane0.capture_data_q[182]$_DFF_P_/CLK``  134.2        266.3    235.6   76.0         274.0    251.2
``rx0_data[181]`` ``u_rx_lane0.capture_data_q[181]$_DFF_P_/CLK``  134.2        266.0    235.8   76.1         273.8    251.3
``rx0_data[180]`` ``u_rx_lane0.capture_data_q[180]$_DFF_P_/CLK``  132.8        264.7    237.4   74.8         272.7    252.8
``rx0_data[179]`` ``u_rx_lane0.capture_data_q[179]$_DFF_P_/CLK``  132.8        264.7    237.4   74.8         272.6    252.8
``rx0_data[178]`` ``u_rx_lane0.capture_data_q[178]$_DFF_P_/CLK``  132.8        266.6    235.7   74.7         273.6    251.9
``rx0_data[177]`` ``u_rx_lane0.capture_data_q[177]$_DFF_P_/CLK``  132.8        265.3    236.9   74.7         272.9    252.6
``rx0_data[176]`` ``u_rx_lane0.capture_data_q[176]$_DFF_P_/CLK``  132.8        265.1    237.1   74.7         272.8    252.7
``rx0_data[175]`` ``u_rx_lane0.capture_data_q[175]$_DFF_P_/CLK``  132.7        263.5    238.5   74.7         271.9    253.5
``rx0_data[174]`` ``u_rx_lane0.capture_data_q[174]$_DFF_P_/CLK``  132.7        264.3    237.8   74.6         272.2    253.2
``rx0_data[173]`` ``u_rx_lane0.capture_data_q[173]$_DFF_P_/CLK``  132.5        263.2    238.9   74.4         271.6    253.8
``rx0_data[172]`` ``u_rx_lane0.capture_data_q[172]$_DFF_P_/CLK``  132.7        262.9    239.0   74.6         271.6    253.7
``rx0_data[171]`` ``u_rx_lane0.capture_data_q[171]$_DFF_P_/CLK``  132.7        264.9    237.3   74.7         272.6    252.9
``rx0_data[170]`` ``u_rx_lane0.capture_data_q[170]$_DFF_P_/CLK``  132.7        264.3    237.8   74.7         272.4    253.0
``rx0_data[169]`` ``u_rx_lane0.capture_data_q[169]$_DFF_P_/CLK``  132.8        263.8    238.2   74.7         272.0    253.3
``rx0_data[168]`` ``u_rx_lane0.capture_data_q[168]$_DFF_P_/CLK``  132.8        265.3    236.9   74.7         272.9    252.6
``rx0_data[167]`` ``u_rx_lane0.capture_data_q[167]$_DFF_P_/CLK``  132.8        264.7    237.4   74.8         272.5    252.9
``rx0_data[166]`` ``u_rx_lane0.capture_data_q[166]$_DFF_P_/CLK``  132.8        264.8    237.3   74.8         272.7    252.8
``rx0_data[165]`` ``u_rx_lane0.capture_data_q[165]$_DFF_P_/CLK``  132.8        265.3    236.8   74.8         272.9    252.6
``rx0_data[164]`` ``u_rx_lane0.capture_data_q[164]$_DFF_P_/CLK``  131.9        263.3    238.9   73.7         271.4    254.2
``rx0_data[163]`` ``u_rx_lane0.capture_data_q[163]$_DFF_P_/CLK``  131.9        263.0    239.2   73.7         271.2    254.4
``rx0_data[162]`` ``u_rx_lane0.capture_data_q[162]$_DFF_P_/CLK``  131.9        262.6    239.6   73.6         271.0    254.6
``rx0_data[161]`` ``u_rx_lane0.capture_data_q[161]$_DFF_P_/CLK``  131.8        265.1    237.3   73.6         272.2    253.5
``rx0_data[160]`` ``u_rx_lane0.capture_data_q[160]$_DFF_P_/CLK``  131.8        261.5    240.6   73.5         270.4    255.2
``rx0_data[159]`` ``u_rx_lane0.capture_data_q[159]$_DFF_P_/CLK``  131.8        261.4    240.7   73.5         270.3    255.2
``rx0_data[158]`` ``u_rx_lane0.capture_data_q[158]$_DFF_P_/CLK``  131.7        262.6    239.6   73.4         270.9    254.7
``rx0_data[157]`` ``u_rx_lane0.capture_data_q[157]$_DFF_P_/CLK``  131.8        260.9    241.1   73.5         270.0    255.4
``rx0_data[156]`` ``u_rx_lane0.capture_data_q[156]$_DFF_P_/CLK``  131.7        261.6    240.5   73.4         270.3    255.2
``rx0_data[155]`` ``u_rx_lane0.capture_data_q[155]$_DFF_P_/CLK``  131.7        261.1    240.9   73.4         270.1    255.4
``rx0_data[154]`` ``u_rx_lane0.capture_data_q[154]$_DFF_P_/CLK``  131.7        261.3    240.8   73.5         270.2    255.3
``rx0_data[153]`` ``u_rx_lane0.capture_data_q[153]$_DFF_P_/CLK``  131.8        263.0    239.3   73.5         271.1    254.5
``rx0_data[152]`` ``u_rx_lane0.capture_data_q[152]$_DFF_P_/CLK``  131.8        262.9    239.3   73.5         271.1    254.5
``rx0_data[151]`` ``u_rx_lane0.capture_data_q[151]$_DFF_P_/CLK``  131.8        263.9    238.4   73.6         271.7    254.0
``rx0_data[150]`` ``u_rx_lane0.capture_data_q[150]$_DFF_P_/CLK``  131.8        262.4    239.8   73.6         270.9    254.7
``rx0_data[149]`` ``u_rx_lane0.capture_data_q[149]$_DFF_P_/CLK``  131.8        262.8    239.4   73.6         271.1    254.5
``rx0_data[148]`` ``u_rx_lane0.capture_data_q[148]$_DFF_P_/CLK``  131.8        264.0    238.3   73.6         271.7    253.9
``rx0_data[147]`` ``u_rx_lane0.capture_data_q[147]$_DFF_P_/CLK``  130.1        263.3    239.5   71.9         270.7    255.4
``rx0_data[146]`` ``u_rx_lane0.capture_data_q[146]$_DFF_P_/CLK``  130.1        262.6    240.2   71.9         270.3    255.7
``rx0_data[145]`` ``u_rx_lane0.capture_data_q[145]$_DFF_P_/CLK``  130.1        259.9    242.5   71.9         268.9    257.0
``rx0_data[144]`` ``u_rx_lane0.capture_data_q[144]$_DFF_P_/CLK``  130.1        262.2    240.5   71.9         270.2    255.9
``rx0_data[143]`` ``u_rx_lane0.capture_data_q[143]$_DFF_P_/CLK``  130.1        262.8    240.0   71.9         270.5    255.6
``rx0_data[142]`` ``u_rx_lane0.capture_data_q[142]$_DFF_P_/CLK``  130.1        261.9    240.7   71.8         270.0    256.1
``rx0_data[141]`` ``u_rx_lane0.capture_data_q[141]$_DFF_P_/CLK``  130.0        259.7    242.7   71.8         268.7    257.2
``rx0_data[140]`` ``u_rx_lane0.capture_data_q[140]$_DFF_P_/CLK``  130.0        260.6    241.9   71.8         269.1    256.9
``rx0_data[139]`` ``u_rx_lane0.capture_data_q[139]$_DFF_P_/CLK``  129.8        261.0    241.7   71.6         269.2    256.8
``rx0_data[138]`` ``u_rx_lane0.capture_data_q[138]$_DFF_P_/CLK``  130.0        261.1    241.5   71.8         269.5    256.5
``rx0_data[137]`` ``u_rx_lane0.capture_data_q[137]$_DFF_P_/CLK``  130.0        260.9    241.7   71.8         269.3    256.6
``rx0_data[136]`` ``u_rx_lane0.capture_data_q[136]$_DFF_P_/CLK``  130.1        261.6    241.0   71.8         269.8    256.2
``rx0_data[135]`` ``u_rx_lane0.capture_data_q[135]$_DFF_P_/CLK``  130.1        263.6    239.3   71.9         270.9    255.3
``rx0_data[134]`` ``u_rx_lane0.capture_data_q[134]$_DFF_P_/CLK``  130.1        262.4    240.3   71.9         270.2    255.8
``rx0_data[133]`` ``u_rx_lane0.capture_data_q[133]$_DFF_P_/CLK``  130.1        261.6    241.0   71.9         269.8    256.2
``rx0_data[132]`` ``u_rx_lane0.capture_data_q[132]$_DFF_P_/CLK``  130.1        263.0    239.8   71.9         270.6    255.5
``rx0_data[131]`` ``u_rx_lane0.capture_data_q[131]$_DFF_P_/CLK``  132.2        265.0    237.3   74.0         272.4    253.2
``rx0_data[130]`` ``u_rx_lane0.capture_data_q[130]$_DFF_P_/CLK``  132.2        264.7    237.5   74.0         272.2    253.3
``rx0_data[129]`` ``u_rx_lane0.capture_data_q[129]$_DFF_P_/CLK``  132.2        264.0    238.2   74.0         271.8    253.7
``rx0_data[128]`` ``u_rx_lane0.capture_data_q[128]$_DFF_P_/CLK``  132.2        264.1    238.1   73.9         271.9    253.7
``rx0_data[127]`` ``u_rx_lane0.capture_data_q[127]$_DFF_P_/CLK``  132.2        264.9    237.4   73.9         272.3    253.3
``rx0_data[126]`` ``u_rx_lane0.capture_data_q[126]$_DFF_P_/CLK``  132.1        264.8    237.5   73.9         272.3    253.4
``rx0_data[125]`` ``u_rx_lane0.capture_data_q[125]$_DFF_P_/CLK``  132.1        264.7    237.6   73.9         272.1    253.5
``rx0_data[124]`` ``u_rx_lane0.capture_data_q[124]$_DFF_P_/CLK``  132.1        265.0    237.4   73.8         272.3    253.3
``rx0_data[123]`` ``u_rx_lane0.capture_data_q[123]$_DFF_P_/CLK``  132.0        264.6    237.7   73.8         272.1    253.5
``rx0_data[122]`` ``u_rx_lane0.capture_data_q[122]$_DFF_P_/CLK``  132.0        266.6    235.9   73.8         273.2    252.6
``rx0_data[121]`` ``u_rx_lane0.capture_data_q[121]$_DFF_P_/CLK``  132.1        265.7    236.7   73.8         272.7    253.0
``rx0_data[120]`` ``u_rx_lane0.capture_data_q[120]$_DFF_P_/CLK``  132.1        266.1    236.4   73.8         272.9    252.8
``rx0_data[119]`` ``u_rx_lane0.capture_data_q[119]$_DFF_P_/CLK``  132.1        265.6    236.8   73.9         272.6    253.0
``rx0_data[118]`` ``u_rx_lane0.capture_data_q[118]$_DFF_P_/CLK``  132.1        265.4    236.9   73.9         272.6    253.0
``rx0_data[117]`` ``u_rx_lane0.capture_data_q[117]$_DFF_P_/CLK``  132.2        267.0    235.5   73.9         273.5    252.3
``rx0_data[116]`` ``u_rx_lane0.capture_data_q[116]$_DFF_P_/CLK``  132.2        265.4    236.9   73.9         272.6    253.1
``rx0_data[115]`` ``u_rx_lane0.capture_data_q[115]$_DFF_P_/CLK``  132.2        265.8    236.5   73.9         272.9    252.8
``rx0_data[114]`` ``u_rx_lane0.capture_data_q[114]$_DFF_P_/CLK``  133.4        266.3    235.7   75.5         273.8    251.5
``rx0_data[113]`` ``u_rx_lane0.capture_data_q[113]$_DFF_P_/CLK``  133.4        267.0    235.1   75.5         274.2    251.1
``rx0_data[112]`` ``u_rx_lane0.capture_data_q[112]$_DFF_P_/CLK``  133.4        266.7    235.4   75.5         274.0    251.3
``rx0_data[111]`` ``u_rx_lane0.capture_data_q[111]$_DFF_P_/CLK``  133.4        267.4    234.7   75.5         274.5    251.0
``rx0_data[110]`` ``u_rx_lane0.capture_data_q[110]$_DFF_P_/CLK``  133.4        266.2    235.8   75.5         273.8    251.5
``rx0_data[109]`` ``u_rx_lane0.capture_data_q[109]$_DFF_P_/CLK``  133.3        266.5    235.6   75.4         273.9    251.4
``rx0_data[108]`` ``u_rx_lane0.capture_data_q[108]$_DFF_P_/CLK``  133.3        267.6    234.6   75.4         274.5    251.0
``rx0_data[107]`` ``u_rx_lane0.capture_data_q[107]$_DFF_P_/CLK``  133.3        267.7    234.4   75.4         274.6    250.9
``rx0_data[106]`` ``u_rx_lane0.capture_data_q[106]$_DFF_P_/CLK``  133.4        267.1    235.0   75.5         274.2    251.2
``rx0_data[105]`` ``u_rx_lane0.capture_data_q[105]$_DFF_P_/CLK``  133.4        267.1    235.0   75.5         274.2    251.1
``rx0_data[104]`` ``u_rx_lane0.capture_data_q[104]$_DFF_P_/CLK``  133.4        267.2    234.9   75.5         274.3    251.1
``rx0_data[103]`` ``u_rx_lane0.capture_data_q[103]$_DFF_P_/CLK``  133.5        266.6    235.4   75.6         274.0    251.3
``rx0_data[102]`` ``u_rx_lane0.capture_data_q[102]$_DFF_P_/CLK``  133.5        267.3    234.8   75.6         274.4    251.0
``rx0_data[101]`` ``u_rx_lane0.capture_data_q[101]$_DFF_P_/CLK``  133.5        266.0    235.9   75.6         273.8    251.5
``rx0_data[100]`` ``u_rx_lane0.capture_data_q[100]$_DFF_P_/CLK``  133.5        267.4    234.7   75.6         274.5    250.9
``rx0_data[99]``  ``u_rx_lane0.capture_data_q[99]$_DFF_P_/CLK``   133.5        266.1    235.8   75.6         273.8    251.5
``rx0_data[98]``  ``u_rx_lane0.capture_data_q[98]$_DFF_P_/CLK``   135.0        268.5    233.2   77.1         275.7    249.4
``rx0_data[97]``  ``u_rx_lane0.capture_data_q[97]$_DFF_P_/CLK``   135.0        267.7    233.9   77.1         275.2    249.7
``rx0_data[96]``  ``u_rx_lane0.capture_data_q[96]$_DFF_P_/CLK``   135.0        268.1    233.5   77.1         275.5    249.6
``rx0_data[95]``  ``u_rx_lane0.capture_data_q[95]$_DFF_P_/CLK``   134.9        268.5    233.2   77.1         275.7    249.4
``rx0_data[94]``  ``u_rx_lane0.capture_data_q[94]$_DFF_P_/CLK``   134.9        269.1    232.7   77.0         276.0    249.1
``rx0_data[93]``  ``u_rx_lane0.capture_data_q[93]$_DFF_P_/CLK``   134.9        268.9    232.9   77.0         275.8    249.3
``rx0_data[92]``  ``u_rx_lane0.capture_data_q[92]$_DFF_P_/CLK``   134.9        267.4    234.2   77.0         275.0    250.0
``rx0_data[91]``  ``u_rx_lane0.capture_data_q[91]$_DFF_P_/CLK``   134.8        268.6    233.1   76.9         275.7    249.4
``rx0_data[90]``  ``u_rx_lane0.capture_data_q[90]$_DFF_P_/CLK``   134.8        268.4    233.3   76.9         275.5    249.6
``rx0_data[89]``  ``u_rx_lane0.capture_data_q[89]$_DFF_P_/CLK``   134.7        267.9    233.8   76.8         275.2    249.9
``rx0_data[88]``  ``u_rx_lane0.capture_data_q[88]$_DFF_P_/CLK``   134.7        268.4    233.4   76.8         275.5    249.6
``rx0_data[87]``  ``u_rx_lane0.capture_data_q[87]$_DFF_P_/CLK``   134.8        265.9    235.5   76.9         274.1    250.8
``rx0_data[86]``  ``u_rx_lane0.capture_data_q[86]$_DFF_P_/CLK``   134.8        265.7    235.7   76.9         274.1    250.8
``rx0_data[85]``  ``u_rx_lane0.capture_data_q[85]$_DFF_P_/CLK``   134.8        266.4    235.1   76.9         274.4    250.5
``rx0_data[84]``  ``u_rx_lane0.capture_data_q[84]$_DFF_P_/CLK``   134.8        266.6    234.9   76.9         274.5    250.4
``rx0_data[83]``  ``u_rx_lane0.capture_data_q[83]$_DFF_P_/CLK``   134.8        266.6    234.9   77.0         274.5    250.4
``rx0_data[82]``  ``u_rx_lane0.capture_data_q[82]$_DFF_P_/CLK``   134.8        266.2    235.2   77.0         274.4    250.5
``rx0_data[81]``  ``u_rx_lane0.capture_data_q[81]$_DFF_P_/CLK``   135.3        266.6    234.8   77.6         274.9    249.9
``rx0_data[80]``  ``u_rx_lane0.capture_data_q[80]$_DFF_P_/CLK``   135.3        267.5    234.0   77.6         275.4    249.5
``rx0_data[79]``  ``u_rx_lane0.capture_data_q[79]$_DFF_P_/CLK``   135.3        266.3    235.1   77.6         274.8    250.0
``rx0_data[78]``  ``u_rx_lane0.capture_data_q[78]$_DFF_P_/CLK``   135.3        265.8    235.5   77.6         274.4    250.4
``rx0_data[77]``  ``u_rx_lane0.capture_data_q[77]$_DFF_P_/CLK``   135.3        266.9    234.5   77.6         275.1    249.8
``rx0_data[76]``  ``u_rx_lane0.capture_data_q[76]$_DFF_P_/CLK``   135.3        267.1    234.4   77.5         275.1    249.8
``rx0_data[75]``  ``u_rx_lane0.capture_data_q[75]$_DFF_P_/CLK``   135.2        266.1    235.2   77.5         274.6    250.2
``rx0_data[74]``  ``u_rx_lane0.capture_data_q[74]$_DFF_P_/CLK``   135.2        268.0    233.6   77.5         275.6    249.4
``rx0_data[73]``  ``u_rx_lane0.capture_data_q[73]$_DFF_P_/CLK``   135.2        267.5    234.0   77.5         275.4    249.5
``rx0_data[72]``  ``u_rx_lane0.capture_data_q[72]$_DFF_P_/CLK``   135.3        267.2    234.3   77.5         275.2    249.7
``rx0_data[71]``  ``u_rx_lane0.capture_data_q[71]$_DFF_P_/CLK``   135.3        266.1    235.3   77.6         274.7    250.1
``rx0_data[70]``  ``u_rx_lane0.capture_data_q[70]$_DFF_P_/CLK``   135.3        268.1    233.5   77.6         275.7    249.2
``rx0_data[69]``  ``u_rx_lane0.capture_data_q[69]$_DFF_P_/CLK``   135.3        267.2    234.3   77.6         275.2    249.6
``rx0_data[68]``  ``u_rx_lane0.capture_data_q[68]$_DFF_P_/CLK``   135.4        267.4    234.1   77.6         275.4    249.5
``rx0_data[67]``  ``u_rx_lane0.capture_data_q[67]$_DFF_P_/CLK``   135.4        263.2    237.8   77.7         272.9    251.6
``rx0_data[66]``  ``u_rx_lane0.capture_data_q[66]$_DFF_P_/CLK``   135.4        266.1    235.2   77.7         274.7    250.1
``rx0_data[65]``  ``u_rx_lane0.capture_data_q[65]$_DFF_P_/CLK``   136.4        244.6    253.9   78.7         264.4    259.2
``rx0_data[64]``  ``u_rx_lane0.capture_data_q[64]$_DFF_P_/CLK``   136.4        246.3    252.3   78.7         265.4    258.3
``rx0_data[63]``  ``u_rx_lane0.capture_data_q[63]$_DFF_P_/CLK``   136.4        245.6    252.9   78.6         265.0    258.6
``rx0_data[62]``  ``u_rx_lane0.capture_data_q[62]$_DFF_P_/CLK``   136.4        246.3    252.3   78.6         265.4    258.3
``rx0_data[61]``  ``u_rx_lane0.capture_data_q[61]$_DFF_P_/CLK``   136.3        244.7    253.7   78.6         264.4    259.1
``rx0_data[60]``  ``u_rx_lane0.capture_data_q[60]$_DFF_P_/CLK``   136.3        246.3    252.3   78.6         265.2    258.4
``rx0_data[59]``  ``u_rx_lane0.capture_data_q[59]$_DFF_P_/CLK``   136.3        244.2    254.2   78.5         264.2    259.4
``rx0_data[58]``  ``u_rx_lane0.capture_data_q[58]$_DFF_P_/CLK``   136.2        246.3    252.3   78.5         265.3    258.4
``rx0_data[57]``  ``u_rx_lane0.capture_data_q[57]$_DFF_P_/CLK``   136.2        246.3    252.3   78.5         265.3    258.5
``rx0_data[56]``  ``u_rx_lane0.capture_data_q[56]$_DFF_P_/CLK``   136.2        237.7    260.0   78.5         260.4    262.7
``rx0_data[55]``  ``u_rx_lane0.capture_data_q[55]$_DFF_P_/CLK``   136.3        236.8    260.8   78.5         260.0    263.1
``rx0_data[54]``  ``u_rx_lane0.capture_data_q[54]$_DFF_P_/CLK``   136.3        242.8    255.4   78.6         263.4    260.1
``rx0_data[53]``  ``u_rx_lane0.capture_data_q[53]$_DFF_P_/CLK``   136.3        241.8    256.3   78.6         262.9    260.5
``rx0_data[52]``  ``u_rx_lane0.capture_data_q[52]$_DFF_P_/CLK``   136.3        240.7    257.3   78.6         262.2    261.1
``rx0_data[51]``  ``u_rx_lane0.capture_data_q[51]$_DFF_P_/CLK``   136.3        244.6    253.8   78.6         264.4    259.2
``rx0_data[50]``  ``u_rx_lane0.capture_data_q[50]$_DFF_P_/CLK``   136.4        244.1    254.3   78.6         264.1    259.4
``rx0_data[49]``  ``u_rx_lane0.capture_data_q[49]$_DFF_P_/CLK``   136.4        243.7    254.6   78.6         263.9    259.6
``rx0_data[48]``  ``u_rx_lane0.capture_data_q[48]$_DFF_P_/CLK``   136.8        244.0    254.2   79.3         264.4    258.9
``rx0_data[47]``  ``u_rx_lane0.capture_data_q[47]$_DFF_P_/CLK``   136.8        245.5    252.9   79.3         265.3    258.2
``rx0_data[46]``  ``u_rx_lane0.capture_data_q[46]$_DFF_P_/CLK``   136.8        243.4    254.8   79.3         264.1    259.2
``rx0_data[45]``  ``u_rx_lane0.capture_data_q[45]$_DFF_P_/CLK``   136.8        246.9    251.6   79.3         266.0    257.6
``rx0_data[44]``  ``u_rx_lane0.capture_data_q[44]$_DFF_P_/CLK``   136.8        244.0    254.3   79.3         264.4    259.0
``rx0_data[43]``  ``u_rx_lane0.capture_data_q[43]$_DFF_P_/CLK``   136.8        245.8    252.7   79.2         265.4    258.1
``rx0_data[42]``  ``u_rx_lane0.capture_data_q[42]$_DFF_P_/CLK``   136.7        247.5    251.1   79.2         266.3    257.3
``rx0_data[41]``  ``u_rx_lane0.capture_data_q[41]$_DFF_P_/CLK``   136.7        245.0    253.4   79.1         264.8    258.6
``rx0_data[40]``  ``u_rx_lane0.capture_data_q[40]$_DFF_P_/CLK``   136.6        245.9    252.6   79.1         265.4    258.2
``rx0_data[39]``  ``u_rx_lane0.capture_data_q[39]$_DFF_P_/CLK``   136.7        245.8    252.6   79.1         265.4    258.2
``rx0_data[38]``  ``u_rx_lane0.capture_data_q[38]$_DFF_P_/CLK``   136.7        246.1    252.4   79.1         265.5    258.0
``rx0_data[37]``  ``u_rx_lane0.capture_data_q[37]$_DFF_P_/CLK``   136.7        245.9    252.5   79.2         265.4    258.1
``rx0_data[36]``  ``u_rx_lane0.capture_data_q[36]$_DFF_P_/CLK``   136.7        246.7    251.8   79.2         265.9    257.7
``rx0_data[35]``  ``u_rx_lane0.capture_data_q[35]$_DFF_P_/CLK``   136.8        247.2    251.4   79.2         266.1    257.5
``rx0_data[34]``  ``u_rx_lane0.capture_data_q[34]$_DFF_P_/CLK``   136.8        245.9    252.5   79.2         265.4    258.1
``rx0_data[33]``  ``u_rx_lane0.capture_data_q[33]$_DFF_P_/CLK``   136.8        244.4    253.8   79.2         264.7    258.8
``rx0_data[32]``  ``u_rx_lane0.capture_data_q[32]$_DFF_P_/CLK``   137.3        245.8    252.4   79.6         265.5    257.9
``rx0_data[31]``  ``u_rx_lane0.capture_data_q[31]$_DFF_P_/CLK``   137.3        246.7    251.6   79.6         266.0    257.5
``rx0_data[30]``  ``u_rx_lane0.capture_data_q[30]$_DFF_P_/CLK``   137.3        247.5    250.9   79.6         266.4    257.1
``rx0_data[29]``  ``u_rx_lane0.capture_data_q[29]$_DFF_P_/CLK``   137.2        245.4    252.7   79.6         265.3    258.1
``rx0_data[28]``  ``u_rx_lane0.capture_data_q[28]$_DFF_P_/CLK``   137.2        247.9    250.6   79.6         266.6    257.0
``rx0_data[27]``  ``u_rx_lane0.capture_data_q[27]$_DFF_P_/CLK``   137.2        247.3    251.1   79.6         266.2    257.3
``rx0_data[26]``  ``u_rx_lane0.capture_data_q[26]$_DFF_P_/CLK``   137.2        247.6    250.8   79.5         266.4    257.1
``rx0_data[25]``  ``u_rx_lane0.capture_data_q[25]$_DFF_P_/CLK``   137.1        246.4    252.0   79.5         265.7    257.7
``rx0_data[24]``  ``u_rx_lane0.capture_data_q[24]$_DFF_P_/CLK``   137.1        246.9    251.5   79.5         266.0    257.5
``rx0_data[23]``  ``u_rx_lane0.capture_data_q[23]$_DFF_P_/CLK``   137.1        247.5    251.0   79.4         266.3    257.3
``rx0_data[22]``  ``u_rx_lane0.capture_data_q[22]$_DFF_P_/CLK``   137.1        247.8    250.7   79.4         266.4    257.2
``rx0_data[21]``  ``u_rx_lane0.capture_data_q[21]$_DFF_P_/CLK``   137.1        248.6    250.0   79.4         266.9    256.8
``rx0_data[20]``  ``u_rx_lane0.capture_data_q[20]$_DFF_P_/CLK``   137.1        248.8    249.9   79.5         267.0    256.6
``rx0_data[19]``  ``u_rx_lane0.capture_data_q[19]$_DFF_P_/CLK``   137.1        248.6    250.0   79.5         266.9    256.7
``rx0_data[18]``  ``u_rx_lane0.capture_data_q[18]$_DFF_P_/CLK``   137.1        248.4    250.2   79.5         266.9    256.8
``rx0_data[17]``  ``u_rx_lane0.capture_data_q[17]$_DFF_P_/CLK``   137.1        247.4    251.0   79.5         266.4    257.2
``rx0_data[16]``  ``u_rx_lane0.capture_data_q[16]$_DFF_P_/CLK``   137.2        248.4    250.2   79.5         266.9    256.7
``rx0_data[15]``  ``u_rx_lane0.capture_data_q[15]$_DFF_P_/CLK``   136.9        247.0    251.5   79.5         266.2    257.3
``rx0_data[14]``  ``u_rx_lane0.capture_data_q[14]$_DFF_P_/CLK``   136.9        246.9    251.5   79.5         266.1    257.4
``rx0_data[13]``  ``u_rx_lane0.capture_data_q[13]$_DFF_P_/CLK``   136.9        246.7    251.7   79.5         266.0    257.5
``rx0_data[12]``  ``u_rx_lane0.capture_data_q[12]$_DFF_P_/CLK``   136.9        247.1    251.4   79.5         266.2    257.3
``rx0_data[11]``  ``u_rx_lane0.capture_data_q[11]$_DFF_P_/CLK``   136.9        247.5    251.0   79.5         266.5    257.1
``rx0_data[10]``  ``u_rx_lane0.capture_data_q[10]$_DFF_P_/CLK``   136.9        245.9    252.5   79.4         265.6    257.9
``rx0_data[9]``   ``u_rx_lane0.capture_data_q[9]$_DFF_P_/CLK``    136.8        246.9    251.6   79.4         266.0    257.5
``rx0_data[8]``   ``u_rx_lane0.capture_data_q[8]$_DFF_P_/CLK``    136.8        246.7    251.8   79.4         265.9    257.7
``rx0_data[7]``   ``u_rx_lane0.capture_data_q[7]$_DFF_P_/CLK``    136.8        248.4    250.2   79.3         266.9    256.8
``rx0_data[6]``   ``u_rx_lane0.capture_data_q[6]$_DFF_P_/CLK``    136.7        249.0    249.7   79.3         267.2    256.5
``rx0_data[5]``   ``u_rx_lane0.capture_data_q[5]$_DFF_P_/CLK``    136.8        247.1    251.4   79.3         266.2    257.4
``rx0_data[4]``   ``u_rx_lane0.capture_data_q[4]$_DFF_P_/CLK``    136.8        248.9    249.8   79.3         267.1    256.6
``rx0_data[3]``   ``u_rx_lane0.capture_data_q[3]$_DFF_P_/CLK``    136.8        245.5    252.9   79.4         265.3    258.2
``rx0_data[2]``   ``u_rx_lane0.capture_data_q[2]$_DFF_P_/CLK``    136.8        245.7    252.7   79.4         265.5    258.0
``rx0_data[1]``   ``u_rx_lane0.capture_data_q[1]$_DFF_P_/CLK``    136.8        248.1    250.5   79.4         266.7    256.9
``rx0_data[0]``   ``u_rx_lane0.capture_data_q[0]$_DFF_P_/CLK``    136.8        248.9    249.8   79.4         267.2    256.6
``rx0_ctrl[7]``   ``u_rx_lane0.capture_ctrl_q[7]$_SDFF_PN0_/CLK`` 136.2        246.2    252.7   78.2         264.8    259.0
``rx0_ctrl[6]``   ``u_rx_lane0.capture_ctrl_q[6]$_SDFF_PN0_/CLK`` 136.2        245.2    253.5   78.2         264.3    259.5
``rx0_ctrl[5]``   ``u_rx_lane0.capture_ctrl_q[5]$_SDFF_PN0_/CLK`` 136.2        243.3    255.2   78.2         263.3    260.4
``rx0_ctrl[4]``   ``u_rx_lane0.capture_ctrl_q[4]$_SDFF_PN0_/CLK`` 136.1        243.9    254.7   78.1         263.6    260.1
``rx0_ctrl[3]``   ``u_rx_lane0.capture_ctrl_q[3]$_SDFF_PN0_/CLK`` 136.1        241.8    256.6   78.1         262.4    261.1
``rx0_ctrl[2]``   ``u_rx_lane0.capture_ctrl_q[2]$_SDFF_PN0_/CLK`` 136.1        241.8    256.7   78.0         262.4    261.2
``rx0_ctrl[1]``   ``u_rx_lane0.capture_ctrl_q[1]$_SDFF_PN0_/CLK`` 136.0        263.7    237.3   78.0         273.4    251.3
``rx0_ctrl[0]``   ``u_rx_lane0.write_enable$_SDFF_PN0_/CLK``      136.0        265.6    235.6   78.0         274.4    250.4
================= =============================================== ============ ======== ======= ============ ======== =======

3.2 RX lane 1
-------------

The capture register, insertion and window slacks of each pin of RX lane 1
are given below in ps.

================= =============================================== ============ ======== ======= ============ ======== =======
Pin               Capture clock pin                               SS insertion SS setup SS hold FF insertion FF setup FF hold
================= =============================================== ============ ======== ======= ============ ======== =======
``rx1_data[255]`` ``u_rx_lane1.capture_data_q[255]$_DFF_P_/CLK``  134.2        267.4    234.3   77.0         275.3    249.7
``rx1_data[254]`` ``u_rx_lane1.capture_data_q[254]$_DFF_P_/CLK``  134.2        267.6    234.0   77.0         275.5    249.5
``rx1_data[253]`` ``u_rx_lane1.capture_data_q[253]$_DFF_P_/CLK``  134.2        267.0    234.6   77.0         275.2    249.8
``rx1_data[252]`` ``u_rx_lane1.capture_data_q[252]$_DFF_P_/CLK``  134.2        266.8    234.8   77.1         275.1    249.9
``rx1_data[251]`` ``u_rx_lane1.capture_data_q[251]$_DFF_P_/CLK``  134.3        266.0    235.5   77.1         274.7    250.2
``rx1_data[250]`` ``u_rx_lane1.capture_data_q[250]$_DFF_P_/CLK``  134.3        263.8    237.4   77.1         273.5    251.3
``rx1_data[249]`` ``u_rx_lane1.capture_data_q[249]$_DFF_P_/CLK``  134.3        263.3    237.8   77.1         273.2    251.5
``rx1_data[248]`` ``u_rx_lane1.capture_data_q[248]$_DFF_P_/CLK``  134.3        264.3    236.9   77.1         273.7    251.0
``rx1_data[247]`` ``u_rx_lane1.capture_data_q[247]$_DFF_P_/CLK``  134.3        264.0    237.2   77.2         273.7    251.1
``rx1_data[246]`` ``u_rx_lane1.capture_data_q[246]$_DFF_P_/CLK``  133.8        262.1    239.1   76.8         272.5    252.2
``rx1_data[245]`` ``u_rx_lane1.capture_data_q[245]$_DFF_P_/CLK``  133.8        260.7    240.4   76.8         271.7    252.9
``rx1_data[244]`` ``u_rx_lane1.capture_data_q[244]$_DFF_P_/CLK``  133.8        261.2    239.9   76.8         272.0    252.6
``rx1_data[243]`` ``u_rx_lane1.capture_data_q[243]$_DFF_P_/CLK``  133.8        260.5    240.5   76.7         271.6    253.0
``rx1_data[242]`` ``u_rx_lane1.capture_data_q[242]$_DFF_P_/CLK``  133.8        262.3    238.9   76.7         272.4    252.3
``rx1_data[241]`` ``u_rx_lane1.capture_data_q[241]$_DFF_P_/CLK``  133.8        260.8    240.3   76.8         271.7    252.9
``rx1_data[240]`` ``u_rx_lane1.capture_data_q[240]$_DFF_P_/CLK``  133.7        260.8    240.3   76.6         271.7    252.9
``rx1_data[239]`` ``u_rx_lane1.capture_data_q[239]$_DFF_P_/CLK``  133.7        259.9    241.1   76.6         271.2    253.5
``rx1_data[238]`` ``u_rx_lane1.capture_data_q[238]$_DFF_P_/CLK``  133.6        258.7    242.2   76.5         270.6    254.0
``rx1_data[237]`` ``u_rx_lane1.capture_data_q[237]$_DFF_P_/CLK``  133.6        257.6    243.2   76.5         269.9    254.6
``rx1_data[236]`` ``u_rx_lane1.capture_data_q[236]$_DFF_P_/CLK``  133.4        257.2    243.7   76.2         269.6    255.0
``rx1_data[235]`` ``u_rx_lane1.capture_data_q[235]$_DFF_P_/CLK``  133.5        258.8    242.1   76.4         270.5    254.1
``rx1_data[234]`` ``u_rx_lane1.capture_data_q[234]$_DFF_P_/CLK``  133.6        258.5    242.4   76.5         270.5    254.1
``rx1_data[233]`` ``u_rx_lane1.capture_data_q[233]$_DFF_P_/CLK``  133.6        259.8    241.3   76.5         271.1    253.6
``rx1_data[232]`` ``u_rx_lane1.capture_data_q[232]$_DFF_P_/CLK``  133.6        257.3    243.5   76.5         269.7    254.8
``rx1_data[231]`` ``u_rx_lane1.capture_data_q[231]$_DFF_P_/CLK``  133.6        257.8    243.1   76.5         270.1    254.5
``rx1_data[230]`` ``u_rx_lane1.capture_data_q[230]$_DFF_P_/CLK``  134.1        258.8    242.0   76.8         270.6    253.8
``rx1_data[229]`` ``u_rx_lane1.capture_data_q[229]$_DFF_P_/CLK``  134.1        260.7    240.3   76.8         271.6    252.9
``rx1_data[228]`` ``u_rx_lane1.capture_data_q[228]$_DFF_P_/CLK``  134.1        259.5    241.4   76.8         270.9    253.5
``rx1_data[227]`` ``u_rx_lane1.capture_data_q[227]$_DFF_P_/CLK``  134.0        260.1    240.8   76.8         271.3    253.3
``rx1_data[226]`` ``u_rx_lane1.capture_data_q[226]$_DFF_P_/CLK``  134.0        261.0    240.0   76.7         271.7    252.8
``rx1_data[225]`` ``u_rx_lane1.capture_data_q[225]$_DFF_P_/CLK``  134.0        260.9    240.1   76.7         271.7    252.9
``rx1_data[224]`` ``u_rx_lane1.capture_data_q[224]$_DFF_P_/CLK``  133.9        260.4    240.6   76.6         271.4    253.2
``rx1_data[223]`` ``u_rx_lane1.capture_data_q[223]$_DFF_P_/CLK``  134.0        259.3    241.5   76.7         270.8    253.7
``rx1_data[222]`` ``u_rx_lane1.capture_data_q[222]$_DFF_P_/CLK``  133.9        260.9    240.2   76.6         271.6    253.0
``rx1_data[221]`` ``u_rx_lane1.capture_data_q[221]$_DFF_P_/CLK``  133.7        261.3    239.9   76.4         271.8    252.9
``rx1_data[220]`` ``u_rx_lane1.capture_data_q[220]$_DFF_P_/CLK``  133.9        262.1    239.1   76.6         272.2    252.5
``rx1_data[219]`` ``u_rx_lane1.capture_data_q[219]$_DFF_P_/CLK``  133.9        260.7    240.4   76.6         271.5    253.1
``rx1_data[218]`` ``u_rx_lane1.capture_data_q[218]$_DFF_P_/CLK``  133.9        262.3    239.0   76.6         272.5    252.3
``rx1_data[217]`` ``u_rx_lane1.capture_data_q[217]$_DFF_P_/CLK``  133.9        263.4    238.0   76.6         273.1    251.7
``rx1_data[216]`` ``u_rx_lane1.capture_data_q[216]$_DFF_P_/CLK``  134.0        263.0    238.3   76.7         272.9    251.9
``rx1_data[215]`` ``u_rx_lane1.capture_data_q[215]$_DFF_P_/CLK``  134.0        262.9    238.4   76.7         272.8    252.0
``rx1_data[214]`` ``u_rx_lane1.capture_data_q[214]$_DFF_P_/CLK``  134.0        265.1    236.3   76.7         274.0    250.9
``rx1_data[213]`` ``u_rx_lane1.capture_data_q[213]$_DFF_P_/CLK``  132.8        287.0    217.2   75.6         284.6    241.5
``rx1_data[212]`` ``u_rx_lane1.capture_data_q[212]$_DFF_P_/CLK``  132.8        287.0    217.3   75.6         284.6    241.5
``rx1_data[211]`` ``u_rx_lane1.capture_data_q[211]$_DFF_P_/CLK``  132.7        287.8    216.6   75.6         284.8    241.2
``rx1_data[210]`` ``u_rx_lane1.capture_data_q[210]$_DFF_P_/CLK``  132.7        288.0    216.5   75.6         285.0    241.1
``rx1_data[209]`` ``u_rx_lane1.capture_data_q[209]$_DFF_P_/CLK``  132.7        287.8    216.6   75.6         284.9    241.2
``rx1_data[208]`` ``u_rx_lane1.capture_data_q[208]$_DFF_P_/CLK``  132.5        288.5    216.0   75.4         285.1    241.1
``rx1_data[207]`` ``u_rx_lane1.capture_data_q[207]$_DFF_P_/CLK``  132.7        287.9    216.5   75.6         285.0    241.2
``rx1_data[206]`` ``u_rx_lane1.capture_data_q[206]$_DFF_P_/CLK``  132.8        287.3    217.0   75.6         284.7    241.4
``rx1_data[205]`` ``u_rx_lane1.capture_data_q[205]$_DFF_P_/CLK``  132.8        287.8    216.6   75.7         284.9    241.1
``rx1_data[204]`` ``u_rx_lane1.capture_data_q[204]$_DFF_P_/CLK``  132.8        287.1    217.1   75.7         284.7    241.4
``rx1_data[203]`` ``u_rx_lane1.capture_data_q[203]$_DFF_P_/CLK``  132.9        288.3    216.1   75.8         285.3    240.8
``rx1_data[202]`` ``u_rx_lane1.capture_data_q[202]$_DFF_P_/CLK``  132.9        288.6    215.8   75.8         285.4    240.7
``rx1_data[201]`` ``u_rx_lane1.capture_data_q[201]$_DFF_P_/CLK``  132.9        288.9    215.6   75.8         285.6    240.5
``rx1_data[200]`` ``u_rx_lane1.capture_data_q[200]$_DFF_P_/CLK``  133.0        287.9    216.5   75.8         285.0    241.0
``rx1_data[199]`` ``u_rx_lane1.capture_data_q[199]$_DFF_P_/CLK``  133.0        288.7    215.7   75.9         285.5    240.6
``rx1_data[198]`` ``u_rx_lane1.capture_data_q[198]$_DFF_P_/CLK``  133.0        288.2    216.2   75.9         285.3    240.8
``rx1_data[197]`` ``u_rx_lane1.capture_data_q[197]$_DFF_P_/CLK``  132.4        289.1    215.5   75.0         285.2    241.1
``rx1_data[196]`` ``u_rx_lane1.capture_data_q[196]$_DFF_P_/CLK``  132.4        287.5    217.0   75.0         284.4    241.8
``rx1_data[195]`` ``u_rx_lane1.capture_data_q[195]$_DFF_P_/CLK``  132.4        287.9    216.6   75.0         284.6    241.6
``rx1_data[194]`` ``u_rx_lane1.capture_data_q[194]$_DFF_P_/CLK``  132.4        287.0    217.4   74.9         284.1    242.0
``rx1_data[193]`` ``u_rx_lane1.capture_data_q[193]$_DFF_P_/CLK``  132.4        286.5    217.8   74.9         283.9    242.3
``rx1_data[192]`` ``u_rx_lane1.capture_data_q[192]$_DFF_P_/CLK``  132.3        286.8    217.5   74.9         284.0    242.2
``rx1_data[191]`` ``u_rx_lane1.capture_data_q[191]$_DFF_P_/CLK``  132.3        286.9    217.5   74.9         284.0    242.2
``rx1_data[190]`` ``u_rx_lane1.capture_data_q[190]$_DFF_P_/CLK``  132.3        286.1    218.1   74.8         283.7    242.5
``rx1_data[189]`` ``u_rx_lane1.capture_data_q[189]$_DFF_P_/CLK``  132.2        287.4    217.2   74.7         284.1    242.1
``rx1_data[188]`` ``u_rx_lane1.capture_data_q[188]$_DFF_P_/CLK``  132.2        287.6    217.0   74.7         284.3    242.0
``rx1_data[187]`` ``u_rx_lane1.capture_data_q[187]$_DFF_P_/CLK``  132.1        286.7    217.8   74.6         283.7    242.5
``rx1_data[186]`` ``u_rx_lane1.capture_data_q[186]$_DFF_P_/CLK``  132.1        286.7    217.8   74.7         283.8    242.4
``rx1_data[185]`` ``u_rx_lane1.capture_data_q[185]$_DFF_P_/CLK``  132.2        286.9    217.6   74.7         283.9    242.3
``rx1_data[184]`` ``u_rx_lane1.capture_data_q[184]$_DFF_P_/CLK``  132.2        286.3    218.0   74.7         283.7    242.5
``rx1_data[183]`` ``u_rx_lane1.capture_data_q[183]$_DFF_P_/CLK``  132.2        287.1    217.4   74.7         284.1    242.2
``rx1_data[182]`` ``u_rx_lane1.capture_data_q[182]$_DFF_P_/CLK``  132.2        284.2    219.6   74.8         282.8    243.3
``rx1_data[181]`` ``u_rx_lane1.capture_data_q[181]$_DFF_P_/CLK``  132.2        287.1    217.4   74.8         284.0    242.2
``rx1_data[180]`` ``u_rx_lane1.capture_data_q[180]$_DFF_P_/CLK``  131.1        286.8    218.1   73.7         283.6    242.9
``rx1_data[179]`` ``u_rx_lane1.capture_data_q[179]$_DFF_P_/CLK``  131.1        286.9    218.0   73.7         283.5    243.0
``rx1_data[178]`` ``u_rx_lane1.capture_data_q[178]$_DFF_P_/CLK``  131.1        286.4    218.4   73.7         283.3    243.2
``rx1_data[177]`` ``u_rx_lane1.capture_data_q[177]$_DFF_P_/CLK``  131.0        286.2    218.6   73.7         283.2    243.3
``rx1_data[176]`` ``u_rx_lane1.capture_data_q[176]$_DFF_P_/CLK``  131.0        286.4    218.4   73.6         283.4    243.2
``rx1_data[175]`` ``u_rx_lane1.capture_data_q[175]$_DFF_P_/CLK``  131.0        287.0    217.9   73.6         283.7    242.9
``rx1_data[174]`` ``u_rx_lane1.capture_data_q[174]$_DFF_P_/CLK``  131.0        287.2    217.8   73.6         283.7    242.9
``rx1_data[173]`` ``u_rx_lane1.capture_data_q[173]$_DFF_P_/CLK``  130.9        287.1    217.9   73.5         283.6    243.0
``rx1_data[172]`` ``u_rx_lane1.capture_data_q[172]$_DFF_P_/CLK``  130.9        287.1    217.9   73.5         283.6    243.0
``rx1_data[171]`` ``u_rx_lane1.capture_data_q[171]$_DFF_P_/CLK``  130.9        286.1    218.8   73.4         283.1    243.5
``rx1_data[170]`` ``u_rx_lane1.capture_data_q[170]$_DFF_P_/CLK``  130.8        285.9    219.0   73.4         283.0    243.6
``rx1_data[169]`` ``u_rx_lane1.capture_data_q[169]$_DFF_P_/CLK``  130.8        286.4    218.5   73.3         283.2    243.4
``rx1_data[168]`` ``u_rx_lane1.capture_data_q[168]$_DFF_P_/CLK``  130.8        286.4    218.6   73.4         283.2    243.4
``rx1_data[167]`` ``u_rx_lane1.capture_data_q[167]$_DFF_P_/CLK``  130.8        286.8    218.1   73.4         283.4    243.2
``rx1_data[166]`` ``u_rx_lane1.capture_data_q[166]$_DFF_P_/CLK``  130.8        286.3    218.6   73.4         283.1    243.5
``rx1_data[165]`` ``u_rx_lane1.capture_data_q[165]$_DFF_P_/CLK``  130.8        288.2    216.9   73.4         284.2    242.6
``rx1_data[164]`` ``u_rx_lane1.capture_data_q[164]$_DFF_P_/CLK``  130.4        287.1    218.1   72.8         283.3    243.5
``rx1_data[163]`` ``u_rx_lane1.capture_data_q[163]$_DFF_P_/CLK``  130.4        287.6    217.6   72.8         283.5    243.3
``rx1_data[162]`` ``u_rx_lane1.capture_data_q[162]$_DFF_P_/CLK``  130.4        288.5    216.8   72.8         284.0    242.9
``rx1_data[161]`` ``u_rx_lane1.capture_data_q[161]$_DFF_P_/CLK``  130.4        287.6    217.6   72.8         283.6    243.3
``rx1_data[160]`` ``u_rx_lane1.capture_data_q[160]$_DFF_P_/CLK``  130.4        287.1    218.0   72.7         283.3    243.5
``rx1_data[159]`` ``u_rx_lane1.capture_data_q[159]$_DFF_P_/CLK``  130.3        287.2    217.9   72.7         283.3    243.5
``rx1_data[158]`` ``u_rx_lane1.capture_data_q[158]$_DFF_P_/CLK``  130.3        286.6    218.4   72.7         283.0    243.8
``rx1_data[157]`` ``u_rx_lane1.capture_data_q[157]$_DFF_P_/CLK``  130.3        286.3    218.8   72.7         282.8    244.0
``rx1_data[156]`` ``u_rx_lane1.capture_data_q[156]$_DFF_P_/CLK``  130.3        285.3    219.6   72.7         282.2    244.4
``rx1_data[155]`` ``u_rx_lane1.capture_data_q[155]$_DFF_P_/CLK``  130.4        286.0    219.0   72.8         282.7    244.0
``rx1_data[154]`` ``u_rx_lane1.capture_data_q[154]$_DFF_P_/CLK``  130.4        285.2    219.6   72.8         282.3    244.3
``rx1_data[153]`` ``u_rx_lane1.capture_data_q[153]$_DFF_P_/CLK``  130.5        284.9    219.8   72.9         282.2    244.4
``rx1_data[152]`` ``u_rx_lane1.capture_data_q[152]$_DFF_P_/CLK``  130.5        283.9    220.6   72.9         281.7    244.8
``rx1_data[151]`` ``u_rx_lane1.capture_data_q[151]$_DFF_P_/CLK``  130.5        286.2    218.8   72.9         282.9    243.8
``rx1_data[150]`` ``u_rx_lane1.capture_data_q[150]$_DFF_P_/CLK``  130.5        285.4    219.4   72.9         282.4    244.2
``rx1_data[149]`` ``u_rx_lane1.capture_data_q[149]$_DFF_P_/CLK``  130.5        285.9    219.0   72.9         282.7    243.9
``rx1_data[148]`` ``u_rx_lane1.capture_data_q[148]$_DFF_P_/CLK``  130.5        286.7    218.3   72.9         283.1    243.6
``rx1_data[147]`` ``u_rx_lane1.capture_data_q[147]$_DFF_P_/CLK``  129.6        286.1    219.1   72.1         282.6    244.3
``rx1_data[146]`` ``u_rx_lane1.capture_data_q[146]$_DFF_P_/CLK``  129.6        284.3    220.7   72.1         281.7    245.0
``rx1_data[145]`` ``u_rx_lane1.capture_data_q[145]$_DFF_P_/CLK``  129.6        284.4    220.6   72.1         281.8    245.0
``rx1_data[144]`` ``u_rx_lane1.capture_data_q[144]$_DFF_P_/CLK``  129.6        285.0    220.1   72.1         282.0    244.8
``rx1_data[143]`` ``u_rx_lane1.capture_data_q[143]$_DFF_P_/CLK``  129.6        284.8    220.3   72.1         282.0    244.8
``rx1_data[142]`` ``u_rx_lane1.capture_data_q[142]$_DFF_P_/CLK``  129.6        284.8    220.3   72.1         281.9    244.9
``rx1_data[141]`` ``u_rx_lane1.capture_data_q[141]$_DFF_P_/CLK``  129.5        286.1    219.2   72.0         282.5    244.4
``rx1_data[140]`` ``u_rx_lane1.capture_data_q[140]$_DFF_P_/CLK``  129.5        285.3    220.0   72.0         282.1    244.8
``rx1_data[139]`` ``u_rx_lane1.capture_data_q[139]$_DFF_P_/CLK``  129.4        285.2    220.0   71.9         282.1    244.8
``rx1_data[138]`` ``u_rx_lane1.capture_data_q[138]$_DFF_P_/CLK``  129.3        284.6    220.5   71.8         281.7    245.2
``rx1_data[137]`` ``u_rx_lane1.capture_data_q[137]$_DFF_P_/CLK``  129.3        286.4    219.0   71.7         282.6    244.4
``rx1_data[136]`` ``u_rx_lane1.capture_data_q[136]$_DFF_P_/CLK``  129.3        286.2    219.2   71.8         282.5    244.5
``rx1_data[135]`` ``u_rx_lane1.capture_data_q[135]$_DFF_P_/CLK``  129.4        285.8    219.5   71.9         282.4    244.6
``rx1_data[134]`` ``u_rx_lane1.capture_data_q[134]$_DFF_P_/CLK``  129.4        286.5    218.9   71.9         282.7    244.3
``rx1_data[133]`` ``u_rx_lane1.capture_data_q[133]$_DFF_P_/CLK``  129.4        286.2    219.2   71.9         282.5    244.4
``rx1_data[132]`` ``u_rx_lane1.capture_data_q[132]$_DFF_P_/CLK``  129.4        286.4    219.0   71.9         282.6    244.3
``rx1_data[131]`` ``u_rx_lane1.capture_data_q[131]$_DFF_P_/CLK``  131.0        288.0    217.0   73.5         284.1    242.5
``rx1_data[130]`` ``u_rx_lane1.capture_data_q[130]$_DFF_P_/CLK``  131.0        288.8    216.2   73.5         284.6    242.1
``rx1_data[129]`` ``u_rx_lane1.capture_data_q[129]$_DFF_P_/CLK``  131.0        288.6    216.4   73.5         284.4    242.2
``rx1_data[128]`` ``u_rx_lane1.capture_data_q[128]$_DFF_P_/CLK``  131.0        287.8    217.2   73.5         284.0    242.6
``rx1_data[127]`` ``u_rx_lane1.capture_data_q[127]$_DFF_P_/CLK``  131.0        287.6    217.3   73.5         283.9    242.7
``rx1_data[126]`` ``u_rx_lane1.capture_data_q[126]$_DFF_P_/CLK``  131.0        287.3    217.6   73.5         283.8    242.8
``rx1_data[125]`` ``u_rx_lane1.capture_data_q[125]$_DFF_P_/CLK``  130.9        287.5    217.5   73.4         283.8    242.8
``rx1_data[124]`` ``u_rx_lane1.capture_data_q[124]$_DFF_P_/CLK``  130.9        287.6    217.4   73.4         283.8    242.8
``rx1_data[123]`` ``u_rx_lane1.capture_data_q[123]$_DFF_P_/CLK``  130.9        287.7    217.3   73.4         283.9    242.7
``rx1_data[122]`` ``u_rx_lane1.capture_data_q[122]$_DFF_P_/CLK``  130.9        287.9    217.1   73.4         284.0    242.6
``rx1_data[121]`` ``u_rx_lane1.capture_data_q[121]$_DFF_P_/CLK``  130.9        286.9    218.0   73.4         283.5    243.0
``rx1_data[120]`` ``u_rx_lane1.capture_data_q[120]$_DFF_P_/CLK``  131.0        287.7    217.3   73.5         283.9    242.7
``rx1_data[119]`` ``u_rx_lane1.capture_data_q[119]$_DFF_P_/CLK``  131.0        288.0    217.0   73.5         284.1    242.5
``rx1_data[118]`` ``u_rx_lane1.capture_data_q[118]$_DFF_P_/CLK``  131.0        287.3    217.6   73.5         283.7    242.8
``rx1_data[117]`` ``u_rx_lane1.capture_data_q[117]$_DFF_P_/CLK``  131.0        288.1    216.9   73.5         284.2    242.4
``rx1_data[116]`` ``u_rx_lane1.capture_data_q[116]$_DFF_P_/CLK``  131.0        287.2    217.7   73.5         283.7    242.8
``rx1_data[115]`` ``u_rx_lane1.capture_data_q[115]$_DFF_P_/CLK``  131.0        286.4    218.4   73.5         283.3    243.2
``rx1_data[114]`` ``u_rx_lane1.capture_data_q[114]$_DFF_P_/CLK``  132.3        289.3    215.3   75.2         285.6    240.6
``rx1_data[113]`` ``u_rx_lane1.capture_data_q[113]$_DFF_P_/CLK``  132.3        287.8    216.7   75.2         284.8    241.3
``rx1_data[112]`` ``u_rx_lane1.capture_data_q[112]$_DFF_P_/CLK``  132.3        289.4    215.3   75.2         285.6    240.6
``rx1_data[111]`` ``u_rx_lane1.capture_data_q[111]$_DFF_P_/CLK``  132.3        288.5    216.1   75.2         285.2    241.0
``rx1_data[110]`` ``u_rx_lane1.capture_data_q[110]$_DFF_P_/CLK``  132.3        288.5    216.1   75.1         285.2    241.0
``rx1_data[109]`` ``u_rx_lane1.capture_data_q[109]$_DFF_P_/CLK``  132.3        288.6    216.0   75.1         285.2    241.0
``rx1_data[108]`` ``u_rx_lane1.capture_data_q[108]$_DFF_P_/CLK``  132.3        288.7    215.9   75.1         285.3    241.0
``rx1_data[107]`` ``u_rx_lane1.capture_data_q[107]$_DFF_P_/CLK``  132.2        289.4    215.3   75.1         285.6    240.7
``rx1_data[106]`` ``u_rx_lane1.capture_data_q[106]$_DFF_P_/CLK``  132.2        288.9    215.8   75.0         285.3    241.0
``rx1_data[105]`` ``u_rx_lane1.capture_data_q[105]$_DFF_P_/CLK``  132.1        289.0    215.7   75.0         285.3    241.0
``rx1_data[104]`` ``u_rx_lane1.capture_data_q[104]$_DFF_P_/CLK``  132.1        288.7    216.0   74.9         285.1    241.2
``rx1_data[103]`` ``u_rx_lane1.capture_data_q[103]$_DFF_P_/CLK``  132.1        288.0    216.6   74.9         284.8    241.5
``rx1_data[102]`` ``u_rx_lane1.capture_data_q[102]$_DFF_P_/CLK``  132.1        289.2    215.5   74.9         285.4    240.9
``rx1_data[101]`` ``u_rx_lane1.capture_data_q[101]$_DFF_P_/CLK``  132.1        288.2    216.5   74.9         284.9    241.4
``rx1_data[100]`` ``u_rx_lane1.capture_data_q[100]$_DFF_P_/CLK``  132.1        287.4    217.2   74.9         284.4    241.8
``rx1_data[99]``  ``u_rx_lane1.capture_data_q[99]$_DFF_P_/CLK``   132.1        288.1    216.5   74.9         284.8    241.4
``rx1_data[98]``  ``u_rx_lane1.capture_data_q[98]$_DFF_P_/CLK``   133.1        290.2    214.3   75.9         286.2    239.9
``rx1_data[97]``  ``u_rx_lane1.capture_data_q[97]$_DFF_P_/CLK``   133.1        289.1    215.3   75.9         285.7    240.4
``rx1_data[96]``  ``u_rx_lane1.capture_data_q[96]$_DFF_P_/CLK``   133.1        290.5    214.0   75.9         286.4    239.7
``rx1_data[95]``  ``u_rx_lane1.capture_data_q[95]$_DFF_P_/CLK``   133.1        289.4    215.0   75.8         285.8    240.2
``rx1_data[94]``  ``u_rx_lane1.capture_data_q[94]$_DFF_P_/CLK``   133.0        289.5    214.9   75.8         285.9    240.2
``rx1_data[93]``  ``u_rx_lane1.capture_data_q[93]$_DFF_P_/CLK``   133.0        289.4    215.1   75.8         285.8    240.3
``rx1_data[92]``  ``u_rx_lane1.capture_data_q[92]$_DFF_P_/CLK``   133.0        288.9    215.5   75.8         285.5    240.6
``rx1_data[91]``  ``u_rx_lane1.capture_data_q[91]$_DFF_P_/CLK``   133.0        289.1    215.3   75.7         285.7    240.4
``rx1_data[90]``  ``u_rx_lane1.capture_data_q[90]$_DFF_P_/CLK``   132.9        289.1    215.3   75.7         285.6    240.5
``rx1_data[89]``  ``u_rx_lane1.capture_data_q[89]$_DFF_P_/CLK``   133.0        288.7    215.7   75.7         285.4    240.7
``rx1_data[88]``  ``u_rx_lane1.capture_data_q[88]$_DFF_P_/CLK``   133.0        289.4    215.1   75.8         285.8    240.3
``rx1_data[87]``  ``u_rx_lane1.capture_data_q[87]$_DFF_P_/CLK``   133.0        288.2    216.1   75.8         285.2    240.8
``rx1_data[86]``  ``u_rx_lane1.capture_data_q[86]$_DFF_P_/CLK``   133.0        288.4    215.9   75.8         285.3    240.7
``rx1_data[85]``  ``u_rx_lane1.capture_data_q[85]$_DFF_P_/CLK``   133.1        288.1    216.2   75.8         285.1    240.9
``rx1_data[84]``  ``u_rx_lane1.capture_data_q[84]$_DFF_P_/CLK``   133.1        288.9    215.5   75.9         285.5    240.5
``rx1_data[83]``  ``u_rx_lane1.capture_data_q[83]$_DFF_P_/CLK``   133.1        288.1    216.2   75.9         285.2    240.8
``rx1_data[82]``  ``u_rx_lane1.capture_data_q[82]$_DFF_P_/CLK``   133.1        289.2    215.2   75.9         285.7    240.3
``rx1_data[81]``  ``u_rx_lane1.capture_data_q[81]$_DFF_P_/CLK``   133.6        266.9    234.8   76.6         275.1    250.0
``rx1_data[80]``  ``u_rx_lane1.capture_data_q[80]$_DFF_P_/CLK``   133.6        266.7    235.0   76.6         275.0    250.1
``rx1_data[79]``  ``u_rx_lane1.capture_data_q[79]$_DFF_P_/CLK``   133.5        267.1    234.6   76.6         275.2    249.9
``rx1_data[78]``  ``u_rx_lane1.capture_data_q[78]$_DFF_P_/CLK``   133.5        267.7    234.1   76.6         275.5    249.6
``rx1_data[77]``  ``u_rx_lane1.capture_data_q[77]$_DFF_P_/CLK``   133.5        266.2    235.4   76.6         274.8    250.3
``rx1_data[76]``  ``u_rx_lane1.capture_data_q[76]$_DFF_P_/CLK``   133.5        267.9    233.9   76.5         275.6    249.6
``rx1_data[75]``  ``u_rx_lane1.capture_data_q[75]$_DFF_P_/CLK``   133.5        267.7    234.1   76.5         275.5    249.7
``rx1_data[74]``  ``u_rx_lane1.capture_data_q[74]$_DFF_P_/CLK``   133.4        267.7    234.2   76.5         275.4    249.8
``rx1_data[73]``  ``u_rx_lane1.capture_data_q[73]$_DFF_P_/CLK``   133.4        267.9    234.0   76.5         275.6    249.6
``rx1_data[72]``  ``u_rx_lane1.capture_data_q[72]$_DFF_P_/CLK``   133.5        268.0    233.9   76.5         275.7    249.6
``rx1_data[71]``  ``u_rx_lane1.capture_data_q[71]$_DFF_P_/CLK``   133.5        267.0    234.7   76.5         275.1    250.0
``rx1_data[70]``  ``u_rx_lane1.capture_data_q[70]$_DFF_P_/CLK``   133.5        267.2    234.6   76.6         275.2    249.9
``rx1_data[69]``  ``u_rx_lane1.capture_data_q[69]$_DFF_P_/CLK``   133.5        267.3    234.5   76.6         275.3    249.9
``rx1_data[68]``  ``u_rx_lane1.capture_data_q[68]$_DFF_P_/CLK``   133.6        268.1    233.8   76.6         275.7    249.5
``rx1_data[67]``  ``u_rx_lane1.capture_data_q[67]$_DFF_P_/CLK``   133.6        266.7    235.0   76.6         275.0    250.1
``rx1_data[66]``  ``u_rx_lane1.capture_data_q[66]$_DFF_P_/CLK``   133.6        267.4    234.3   76.6         275.4    249.8
``rx1_data[65]``  ``u_rx_lane1.capture_data_q[65]$_DFF_P_/CLK``   134.6        266.9    234.5   77.7         275.5    249.3
``rx1_data[64]``  ``u_rx_lane1.capture_data_q[64]$_DFF_P_/CLK``   134.6        267.8    233.6   77.7         276.0    248.9
``rx1_data[63]``  ``u_rx_lane1.capture_data_q[63]$_DFF_P_/CLK``   134.6        268.2    233.3   77.6         276.2    248.7
``rx1_data[62]``  ``u_rx_lane1.capture_data_q[62]$_DFF_P_/CLK``   134.6        267.9    233.5   77.6         276.1    248.8
``rx1_data[61]``  ``u_rx_lane1.capture_data_q[61]$_DFF_P_/CLK``   134.6        267.9    233.5   77.6         276.0    248.8
``rx1_data[60]``  ``u_rx_lane1.capture_data_q[60]$_DFF_P_/CLK``   134.6        268.5    233.0   77.6         276.3    248.6
``rx1_data[59]``  ``u_rx_lane1.capture_data_q[59]$_DFF_P_/CLK``   134.5        268.3    233.3   77.5         276.2    248.7
``rx1_data[58]``  ``u_rx_lane1.capture_data_q[58]$_DFF_P_/CLK``   134.5        267.7    233.7   77.5         275.8    249.0
``rx1_data[57]``  ``u_rx_lane1.capture_data_q[57]$_DFF_P_/CLK``   134.5        268.1    233.5   77.5         276.1    248.9
``rx1_data[56]``  ``u_rx_lane1.capture_data_q[56]$_DFF_P_/CLK``   134.4        267.1    234.3   77.4         275.5    249.4
``rx1_data[55]``  ``u_rx_lane1.capture_data_q[55]$_DFF_P_/CLK``   134.4        267.1    234.3   77.4         275.5    249.4
``rx1_data[54]``  ``u_rx_lane1.capture_data_q[54]$_DFF_P_/CLK``   134.4        267.5    234.0   77.4         275.6    249.3
``rx1_data[53]``  ``u_rx_lane1.capture_data_q[53]$_DFF_P_/CLK``   134.4        267.5    234.0   77.4         275.7    249.2
``rx1_data[52]``  ``u_rx_lane1.capture_data_q[52]$_DFF_P_/CLK``   134.4        267.9    233.6   77.4         275.9    249.0
``rx1_data[51]``  ``u_rx_lane1.capture_data_q[51]$_DFF_P_/CLK``   134.5        267.9    233.6   77.4         276.0    249.0
``rx1_data[50]``  ``u_rx_lane1.capture_data_q[50]$_DFF_P_/CLK``   134.5        268.3    233.2   77.5         276.2    248.8
``rx1_data[49]``  ``u_rx_lane1.capture_data_q[49]$_DFF_P_/CLK``   134.5        268.2    233.3   77.5         276.1    248.8
``rx1_data[48]``  ``u_rx_lane1.capture_data_q[48]$_DFF_P_/CLK``   134.8        268.2    233.2   78.0         276.4    248.4
``rx1_data[47]``  ``u_rx_lane1.capture_data_q[47]$_DFF_P_/CLK``   134.8        268.3    233.1   78.0         276.5    248.3
``rx1_data[46]``  ``u_rx_lane1.capture_data_q[46]$_DFF_P_/CLK``   134.8        268.5    232.9   78.0         276.7    248.2
``rx1_data[45]``  ``u_rx_lane1.capture_data_q[45]$_DFF_P_/CLK``   134.8        267.1    234.2   78.0         275.9    248.8
``rx1_data[44]``  ``u_rx_lane1.capture_data_q[44]$_DFF_P_/CLK``   134.8        268.2    233.2   78.0         276.5    248.3
``rx1_data[43]``  ``u_rx_lane1.capture_data_q[43]$_DFF_P_/CLK``   134.8        269.2    232.4   78.0         276.9    248.0
``rx1_data[42]``  ``u_rx_lane1.capture_data_q[42]$_DFF_P_/CLK``   134.7        268.6    232.9   77.9         276.6    248.3
``rx1_data[41]``  ``u_rx_lane1.capture_data_q[41]$_DFF_P_/CLK``   134.7        268.6    232.9   77.9         276.7    248.2
``rx1_data[40]``  ``u_rx_lane1.capture_data_q[40]$_DFF_P_/CLK``   134.8        269.3    232.2   78.0         277.0    247.9
``rx1_data[39]``  ``u_rx_lane1.capture_data_q[39]$_DFF_P_/CLK``   134.8        268.8    232.7   78.0         276.7    248.1
``rx1_data[38]``  ``u_rx_lane1.capture_data_q[38]$_DFF_P_/CLK``   134.8        268.6    232.8   78.0         276.7    248.2
``rx1_data[37]``  ``u_rx_lane1.capture_data_q[37]$_DFF_P_/CLK``   134.9        268.8    232.7   78.1         276.8    248.1
``rx1_data[36]``  ``u_rx_lane1.capture_data_q[36]$_DFF_P_/CLK``   134.9        267.9    233.5   78.1         276.3    248.5
``rx1_data[35]``  ``u_rx_lane1.capture_data_q[35]$_DFF_P_/CLK``   134.9        268.3    233.1   78.1         276.5    248.3
``rx1_data[34]``  ``u_rx_lane1.capture_data_q[34]$_DFF_P_/CLK``   134.9        268.1    233.3   78.1         276.5    248.3
``rx1_data[33]``  ``u_rx_lane1.capture_data_q[33]$_DFF_P_/CLK``   134.9        267.7    233.6   78.1         276.2    248.5
``rx1_data[32]``  ``u_rx_lane1.capture_data_q[32]$_DFF_P_/CLK``   135.6        269.7    231.5   78.8         277.5    247.1
``rx1_data[31]``  ``u_rx_lane1.capture_data_q[31]$_DFF_P_/CLK``   135.6        269.0    232.2   78.8         277.2    247.4
``rx1_data[30]``  ``u_rx_lane1.capture_data_q[30]$_DFF_P_/CLK``   135.6        269.7    231.6   78.8         277.5    247.2
``rx1_data[29]``  ``u_rx_lane1.capture_data_q[29]$_DFF_P_/CLK``   135.6        269.2    232.0   78.7         277.3    247.4
``rx1_data[28]``  ``u_rx_lane1.capture_data_q[28]$_DFF_P_/CLK``   135.6        269.2    232.0   78.7         277.3    247.4
``rx1_data[27]``  ``u_rx_lane1.capture_data_q[27]$_DFF_P_/CLK``   135.6        268.8    232.4   78.7         277.0    247.6
``rx1_data[26]``  ``u_rx_lane1.capture_data_q[26]$_DFF_P_/CLK``   135.6        268.6    232.6   78.7         277.0    247.7
``rx1_data[25]``  ``u_rx_lane1.capture_data_q[25]$_DFF_P_/CLK``   135.5        268.7    232.5   78.6         277.0    247.7
``rx1_data[24]``  ``u_rx_lane1.capture_data_q[24]$_DFF_P_/CLK``   135.5        269.2    232.1   78.6         277.2    247.5
``rx1_data[23]``  ``u_rx_lane1.capture_data_q[23]$_DFF_P_/CLK``   135.4        268.6    232.6   78.5         276.9    247.8
``rx1_data[22]``  ``u_rx_lane1.capture_data_q[22]$_DFF_P_/CLK``   135.4        269.4    231.9   78.5         277.3    247.5
``rx1_data[21]``  ``u_rx_lane1.capture_data_q[21]$_DFF_P_/CLK``   135.4        269.7    231.7   78.5         277.4    247.3
``rx1_data[20]``  ``u_rx_lane1.capture_data_q[20]$_DFF_P_/CLK``   135.5        269.2    232.1   78.6         277.2    247.5
``rx1_data[19]``  ``u_rx_lane1.capture_data_q[19]$_DFF_P_/CLK``   135.5        268.6    232.6   78.6         276.9    247.8
``rx1_data[18]``  ``u_rx_lane1.capture_data_q[18]$_DFF_P_/CLK``   135.5        268.6    232.6   78.6         276.9    247.8
``rx1_data[17]``  ``u_rx_lane1.capture_data_q[17]$_DFF_P_/CLK``   135.5        269.0    232.3   78.6         277.1    247.6
``rx1_data[16]``  ``u_rx_lane1.capture_data_q[16]$_DFF_P_/CLK``   135.5        268.8    232.4   78.6         277.0    247.7
``rx1_data[15]``  ``u_rx_lane1.capture_data_q[15]$_DFF_P_/CLK``   135.1        268.1    233.2   78.3         276.6    248.2
``rx1_data[14]``  ``u_rx_lane1.capture_data_q[14]$_DFF_P_/CLK``   135.1        268.6    232.7   78.3         276.8    248.0
``rx1_data[13]``  ``u_rx_lane1.capture_data_q[13]$_DFF_P_/CLK``   135.1        268.8    232.6   78.3         276.9    247.9
``rx1_data[12]``  ``u_rx_lane1.capture_data_q[12]$_DFF_P_/CLK``   135.1        268.5    232.8   78.3         276.8    248.0
``rx1_data[11]``  ``u_rx_lane1.capture_data_q[11]$_DFF_P_/CLK``   135.1        268.2    233.2   78.3         276.6    248.2
``rx1_data[10]``  ``u_rx_lane1.capture_data_q[10]$_DFF_P_/CLK``   135.0        269.1    232.4   78.2         277.1    247.8
``rx1_data[9]``   ``u_rx_lane1.capture_data_q[9]$_DFF_P_/CLK``    135.0        268.7    232.7   78.2         276.8    248.1
``rx1_data[8]``   ``u_rx_lane1.capture_data_q[8]$_DFF_P_/CLK``    135.0        268.5    232.9   78.2         276.7    248.2
``rx1_data[7]``   ``u_rx_lane1.capture_data_q[7]$_DFF_P_/CLK``    135.0        268.2    233.1   78.2         276.6    248.2
``rx1_data[6]``   ``u_rx_lane1.capture_data_q[6]$_DFF_P_/CLK``    135.1        267.9    233.4   78.3         276.4    248.4
``rx1_data[5]``   ``u_rx_lane1.capture_data_q[5]$_DFF_P_/CLK``    135.1        269.1    232.4   78.3         277.1    247.8
``rx1_data[4]``   ``u_rx_lane1.capture_data_q[4]$_DFF_P_/CLK``    135.1        267.9    233.4   78.3         276.5    248.3
``rx1_data[3]``   ``u_rx_lane1.capture_data_q[3]$_DFF_P_/CLK``    135.1        267.8    233.5   78.4         276.4    248.4
``rx1_data[2]``   ``u_rx_lane1.capture_data_q[2]$_DFF_P_/CLK``    135.1        269.1    232.3   78.4         277.1    247.7
``rx1_data[1]``   ``u_rx_lane1.capture_data_q[1]$_DFF_P_/CLK``    135.1        269.8    231.7   78.4         277.5    247.4
``rx1_data[0]``   ``u_rx_lane1.capture_data_q[0]$_DFF_P_/CLK``    135.1        269.8    231.6   78.4         277.5    247.4
``rx1_ctrl[7]``   ``u_rx_lane1.capture_ctrl_q[7]$_SDFF_PN0_/CLK`` 134.2        263.0    237.3   77.0         273.4    251.3
``rx1_ctrl[6]``   ``u_rx_lane1.capture_ctrl_q[6]$_SDFF_PN0_/CLK`` 134.2        263.9    236.6   77.0         273.8    251.0
``rx1_ctrl[5]``   ``u_rx_lane1.capture_ctrl_q[5]$_SDFF_PN0_/CLK`` 134.2        265.3    235.4   77.0         274.6    250.3
``rx1_ctrl[4]``   ``u_rx_lane1.capture_ctrl_q[4]$_SDFF_PN0_/CLK`` 134.2        265.3    235.3   77.0         274.6    250.3
``rx1_ctrl[3]``   ``u_rx_lane1.capture_ctrl_q[3]$_SDFF_PN0_/CLK`` 134.2        288.5    214.8   77.0         286.0    239.8
``rx1_ctrl[2]``   ``u_rx_lane1.capture_ctrl_q[2]$_SDFF_PN0_/CLK`` 134.2        288.6    214.7   77.0         286.0    239.8
``rx1_ctrl[1]``   ``u_rx_lane1.capture_ctrl_q[1]$_SDFF_PN0_/CLK`` 134.1        288.7    214.7   76.9         286.0    239.8
``rx1_ctrl[0]``   ``u_rx_lane1.write_enable$_SDFF_PN0_/CLK``      134.1        288.4    214.9   76.9         285.9    239.9
================= =============================================== ============ ======== ======= ============ ======== =======
