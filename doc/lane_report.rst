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
Run         W5
Commit      1d455d5
Layout      run E13
Database    ``build/tully_tlp/6_final.odb`` (SHA-256 abf2f15602cc)
Constraints ``constraints/func.sdc``
SPEF, SS    ``build/tully_tlp/views/tully_tlp.spef`` (SHA-256 fc892903d025 without its date)
SPEF, FF    ``build/tully_tlp/views/tully_tlp.spef`` (SHA-256 fc892903d025 without its date)
=========== ================================================================================

The kit has one set of extraction rules, so both corners may read one
SPEF. Figures through the SRAM macros rest on their typical-only views,
but no lane path passes a macro.

1. Summary
==========

Each lane's targets are given below with the figures of run W5
(commit 1d455d5) in ps.

======================= ============== ===== ====== ===== ======
Lane and figure         Target         SS    Result FF    Result
======================= ============== ===== ====== ===== ======
TX0 arrival spread      at most 100 ps 55.5  pass   29.3  pass
TX0 setup slack, window at least 0 ps  13.7  pass   47.8  pass
TX0 hold slack, window  at least 0 ps  38.5  pass   52.6  pass
TX1 arrival spread      at most 100 ps 23.1  pass   20.2  pass
TX1 setup slack, window at least 0 ps  44.3  pass   58.7  pass
TX1 hold slack, window  at least 0 ps  44.3  pass   58.1  pass
RX0 insertion, least    at most 200 ps 129.6 pass   71.6  pass
RX0 insertion, greatest at most 200 ps 136.1 pass   78.5  pass
RX0 skew                at most 50 ps  6.4   pass   7.0   pass
RX0 setup slack, window at least 0 ps  234.9 pass   258.5 pass
RX0 hold slack, window  at least 0 ps  233.6 pass   249.9 pass
RX1 insertion, least    at most 200 ps 129.4 pass   72.0  pass
RX1 insertion, greatest at most 200 ps 135.6 pass   78.8  pass
RX1 skew                at most 50 ps  6.2   pass   6.8   pass
RX1 setup slack, window at least 0 ps  257.5 pass   270.2 pass
RX1 hold slack, window  at least 0 ps  213.8 pass   239.1 pass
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
TX0  SS     340.8          460.2        362.4        433.9       55.5
TX0  FF     225.4          294.2        244.2        290.6       29.3
TX1  SS     334.4          416.9        351.2        420.1       23.1
TX1  FF     216.4          268.1        230.6        274.6       20.2
==== ====== ============== ============ ============ =========== ======

2.1 TX lane 0
-------------

The arrivals and window slacks of each pin of TX lane 0 are given below in ps.

================= ======== ======= ======== ======= ======== ======= ======== =======
Pin               SS early SS late SS setup SS hold FF early FF late FF setup FF hold
================= ======== ======= ======== ======= ======== ======= ======== =======
``tx_ck0``        362.4    433.9                    244.2    290.6
``tx0_data[255]`` 346.9    412.6   61.3     44.6    231.2    272.0   70.0     58.4
``tx0_data[254]`` 355.6    419.8   54.1     53.3    235.3    276.1   65.9     62.5
``tx0_data[253]`` 347.5    413.4   60.5     45.2    231.6    272.5   69.5     58.8
``tx0_data[252]`` 379.5    445.8   28.1     77.2    245.9    287.6   54.4     73.0
``tx0_data[251]`` 358.0    422.5   51.4     55.7    236.4    277.2   64.8     63.5
``tx0_data[250]`` 358.2    422.9   51.1     55.9    237.0    277.7   64.3     64.2
``tx0_data[249]`` 357.4    422.0   52.0     55.1    236.1    277.0   65.0     63.3
``tx0_data[248]`` 355.9    420.2   53.7     53.6    235.4    276.4   65.7     62.6
``tx0_data[247]`` 391.6    460.2   13.7     89.3    251.7    294.2   47.8     78.9
``tx0_data[246]`` 376.2    442.1   31.8     73.9    244.5    285.9   56.1     71.7
``tx0_data[245]`` 381.1    447.6   26.3     78.8    246.5    288.3   53.7     73.7
``tx0_data[244]`` 358.7    423.5   50.4     56.4    236.7    277.6   64.4     63.9
``tx0_data[243]`` 356.5    420.9   53.1     54.2    235.5    276.4   65.6     62.7
``tx0_data[242]`` 354.8    418.8   55.1     52.5    235.2    275.7   66.3     62.3
``tx0_data[241]`` 357.6    422.4   51.6     55.3    235.9    276.9   65.1     63.1
``tx0_data[240]`` 354.7    418.7   55.2     52.4    235.1    275.7   66.4     62.2
``tx0_data[239]`` 357.0    421.5   52.5     54.7    235.7    276.5   65.5     62.9
``tx0_data[238]`` 348.0    413.9   60.0     45.7    231.8    272.6   69.4     59.0
``tx0_data[237]`` 347.4    413.2   60.8     45.1    231.5    272.3   69.7     58.7
``tx0_data[236]`` 357.2    421.7   52.2     54.9    235.9    276.8   65.2     63.1
``tx0_data[235]`` 354.3    418.3   55.7     52.0    234.9    275.5   66.5     62.1
``tx0_data[234]`` 355.2    419.4   54.5     52.9    235.0    275.9   66.1     62.2
``tx0_data[233]`` 355.6    419.9   54.1     53.3    235.2    276.0   66.0     62.4
``tx0_data[232]`` 355.2    419.4   54.5     52.9    235.1    275.9   66.1     62.2
``tx0_data[231]`` 360.1    424.6   49.3     57.8    237.1    277.9   64.1     64.2
``tx0_data[230]`` 355.0    419.2   54.7     52.7    235.0    275.8   66.2     62.1
``tx0_data[229]`` 363.6    428.4   45.5     61.3    238.5    279.1   62.9     65.7
``tx0_data[228]`` 354.5    418.6   55.4     52.2    234.5    275.2   66.8     61.6
``tx0_data[227]`` 355.1    419.2   54.7     52.8    234.7    275.5   66.6     61.9
``tx0_data[226]`` 355.0    419.1   54.9     52.7    234.7    275.4   66.6     61.8
``tx0_data[225]`` 352.5    416.1   57.8     50.2    233.8    274.3   67.7     61.0
``tx0_data[224]`` 354.9    419.0   55.0     52.6    234.6    275.3   66.7     61.8
``tx0_data[223]`` 345.6    411.0   63.0     43.2    230.4    271.0   71.0     57.5
``tx0_data[222]`` 345.8    411.3   62.7     43.5    230.4    271.0   71.0     57.6
``tx0_data[221]`` 353.8    418.0   55.9     51.5    234.0    274.9   67.1     61.1
``tx0_data[220]`` 353.5    417.2   56.7     51.2    234.3    274.8   67.2     61.5
``tx0_data[219]`` 353.8    417.8   56.1     51.5    234.1    274.9   67.1     61.3
``tx0_data[218]`` 352.3    415.9   58.1     50.0    233.8    274.2   67.8     60.9
``tx0_data[217]`` 354.3    418.3   55.6     52.0    234.4    275.1   66.9     61.6
``tx0_data[216]`` 352.4    416.0   57.9     50.1    233.8    274.3   67.7     61.0
``tx0_data[215]`` 354.4    418.5   55.5     52.1    234.5    275.2   66.8     61.6
``tx0_data[214]`` 355.0    419.1   54.8     52.7    234.8    275.5   66.5     62.0
``tx0_data[213]`` 353.7    417.7   56.2     51.4    234.2    275.0   67.0     61.3
``tx0_data[212]`` 352.5    416.4   57.5     50.2    233.0    273.8   68.2     60.2
``tx0_data[211]`` 353.8    417.6   56.4     51.5    233.7    274.3   67.7     60.9
``tx0_data[210]`` 356.9    420.9   53.0     54.6    235.0    275.6   66.4     62.2
``tx0_data[209]`` 354.8    418.6   55.3     52.5    234.2    274.7   67.3     61.4
``tx0_data[208]`` 351.9    415.2   58.8     49.6    233.1    273.4   68.6     60.3
``tx0_data[207]`` 353.6    417.4   56.6     51.3    233.6    274.2   67.9     60.8
``tx0_data[206]`` 351.9    415.2   58.8     49.6    233.1    273.2   68.8     60.2
``tx0_data[205]`` 345.8    411.2   62.8     43.5    230.2    270.7   71.3     57.4
``tx0_data[204]`` 354.1    417.9   56.1     51.8    233.9    274.5   67.5     61.1
``tx0_data[203]`` 351.5    414.8   59.2     49.2    232.9    273.2   68.8     60.1
``tx0_data[202]`` 353.6    417.4   56.6     51.3    233.7    274.3   67.7     60.9
``tx0_data[201]`` 351.7    415.0   59.0     49.4    233.1    273.4   68.7     60.2
``tx0_data[200]`` 353.6    417.3   56.6     51.3    233.7    274.3   67.7     60.9
``tx0_data[199]`` 353.9    417.9   56.0     51.6    233.7    274.4   67.6     60.9
``tx0_data[198]`` 353.5    417.2   56.7     51.2    233.7    274.3   67.7     60.9
``tx0_data[197]`` 353.5    417.2   56.8     51.2    233.6    274.2   67.8     60.8
``tx0_data[196]`` 354.0    418.1   55.8     51.7    233.6    274.3   67.7     60.8
``tx0_data[195]`` 353.6    417.5   56.5     51.3    233.6    274.2   67.8     60.8
``tx0_data[194]`` 353.8    417.6   56.3     51.5    233.7    274.3   67.7     60.9
``tx0_data[193]`` 351.9    415.3   58.6     49.6    233.1    273.4   68.6     60.2
``tx0_data[192]`` 353.9    417.8   56.2     51.6    233.8    274.3   67.7     60.9
``tx0_data[191]`` 351.8    415.1   58.8     49.5    233.0    273.3   68.7     60.1
``tx0_data[190]`` 353.9    417.7   56.2     51.6    233.7    274.2   67.8     60.8
``tx0_data[189]`` 355.1    419.2   54.7     52.8    234.0    274.6   67.4     61.2
``tx0_data[188]`` 352.0    415.3   58.7     49.7    232.9    273.1   69.0     60.1
``tx0_data[187]`` 353.1    416.9   57.1     50.8    233.3    273.8   68.2     60.4
``tx0_data[186]`` 351.6    415.0   59.0     49.3    232.9    273.2   68.8     60.1
``tx0_data[185]`` 353.8    417.6   56.3     51.5    233.6    274.1   67.9     60.8
``tx0_data[184]`` 353.5    417.3   56.7     51.2    233.5    274.1   67.9     60.7
``tx0_data[183]`` 353.2    417.0   57.0     50.9    233.4    273.9   68.1     60.5
``tx0_data[182]`` 354.5    418.5   55.5     52.2    234.1    274.6   67.4     61.3
``tx0_data[181]`` 353.6    417.4   56.6     51.3    233.6    274.1   67.9     60.7
``tx0_data[180]`` 354.3    418.2   55.8     52.0    233.9    274.5   67.5     61.1
``tx0_data[179]`` 351.0    414.5   59.5     48.7    231.3    271.7   70.3     58.5
``tx0_data[178]`` 355.2    418.6   55.3     52.9    233.2    273.4   68.6     60.4
``tx0_data[177]`` 351.6    414.8   59.1     49.3    231.7    272.0   70.1     58.9
``tx0_data[176]`` 352.1    415.3   58.6     49.8    232.0    272.2   69.8     59.2
``tx0_data[175]`` 351.7    414.9   59.1     49.4    231.7    271.9   70.1     58.9
``tx0_data[174]`` 350.3    413.1   60.9     48.0    231.4    271.3   70.7     58.6
``tx0_data[173]`` 352.3    415.6   58.3     50.0    232.0    272.2   69.8     59.2
``tx0_data[172]`` 342.9    407.5   66.5     40.6    227.7    267.8   74.2     54.9
``tx0_data[171]`` 343.3    408.0   66.0     41.0    227.9    268.1   73.9     55.1
``tx0_data[170]`` 351.7    414.9   59.0     49.4    231.8    272.0   70.0     58.9
``tx0_data[169]`` 350.0    412.8   61.1     47.7    231.3    271.2   70.9     58.4
``tx0_data[168]`` 350.6    414.1   59.8     48.3    231.2    271.6   70.4     58.4
``tx0_data[167]`` 351.7    414.9   59.1     49.4    231.8    272.0   70.0     58.9
``tx0_data[166]`` 352.2    415.5   58.4     49.9    232.1    272.3   69.7     59.3
``tx0_data[165]`` 351.7    414.9   59.0     49.4    231.8    272.0   70.0     59.0
``tx0_data[164]`` 352.2    415.4   58.5     49.9    232.1    272.3   69.7     59.2
``tx0_data[163]`` 350.1    413.4   60.5     47.8    230.4    270.6   71.4     57.6
``tx0_data[162]`` 351.5    414.6   59.3     49.2    231.2    271.2   70.8     58.4
``tx0_data[161]`` 351.6    414.7   59.2     49.3    231.2    271.2   70.8     58.4
``tx0_data[160]`` 352.0    415.2   58.8     49.7    231.4    271.5   70.6     58.6
``tx0_data[159]`` 351.4    414.5   59.4     49.1    231.1    271.2   70.8     58.3
``tx0_data[158]`` 351.4    414.5   59.4     49.1    231.1    271.2   70.8     58.3
``tx0_data[157]`` 349.6    412.3   61.7     47.3    230.5    270.3   71.8     57.7
``tx0_data[156]`` 350.0    413.3   60.6     47.7    230.3    270.5   71.5     57.5
``tx0_data[155]`` 342.4    406.9   67.0     40.1    227.0    266.9   75.1     54.1
``tx0_data[154]`` 343.6    408.3   65.6     41.3    227.6    267.6   74.4     54.8
``tx0_data[153]`` 352.2    415.4   58.5     49.9    231.4    271.5   70.5     58.6
``tx0_data[152]`` 351.6    414.7   59.2     49.3    231.2    271.2   70.8     58.4
``tx0_data[151]`` 351.2    414.2   59.7     48.9    231.0    271.0   71.0     58.1
``tx0_data[150]`` 351.5    414.7   59.3     49.2    231.2    271.2   70.8     58.4
``tx0_data[149]`` 351.2    414.3   59.6     48.9    231.0    271.1   71.0     58.2
``tx0_data[148]`` 351.6    414.7   59.2     49.3    231.2    271.3   70.7     58.4
``tx0_data[147]`` 351.0    414.1   59.8     48.7    230.9    271.0   71.0     58.1
``tx0_data[146]`` 349.8    412.7   61.2     47.5    229.5    269.3   72.7     56.7
``tx0_data[145]`` 349.4    411.9   62.1     47.0    229.4    269.1   73.0     56.6
``tx0_data[144]`` 350.2    412.8   61.1     47.9    229.8    269.5   72.6     57.0
``tx0_data[143]`` 349.9    412.5   61.5     47.6    229.6    269.2   72.8     56.8
``tx0_data[142]`` 350.0    412.6   61.3     47.7    229.7    269.3   72.7     56.9
``tx0_data[141]`` 349.5    412.0   61.9     47.2    229.4    269.1   73.0     56.6
``tx0_data[140]`` 347.5    409.5   64.4     45.2    228.8    268.2   73.9     56.0
``tx0_data[139]`` 349.9    412.4   61.5     47.6    229.5    269.2   72.9     56.7
``tx0_data[138]`` 340.8    404.7   69.2     38.5    225.4    264.9   77.1     52.6
``tx0_data[137]`` 341.4    405.5   68.5     39.1    225.7    265.3   76.7     52.9
``tx0_data[136]`` 349.0    411.8   62.1     46.7    229.1    269.0   73.0     56.3
``tx0_data[135]`` 350.4    413.0   60.9     48.1    229.8    269.5   72.5     57.0
``tx0_data[134]`` 350.0    412.6   61.3     47.7    229.7    269.3   72.7     56.9
``tx0_data[133]`` 348.7    411.0   63.0     46.4    229.4    268.7   73.3     56.6
``tx0_data[132]`` 350.2    412.9   61.1     47.9    229.8    269.4   72.6     57.0
``tx0_data[131]`` 342.3    406.5   67.4     40.0    226.3    265.9   76.1     53.5
``tx0_data[130]`` 354.0    418.0   62.9     58.7    232.3    272.6   73.6     63.6
``tx0_data[129]`` 353.2    417.0   63.9     57.9    231.9    272.2   74.0     63.2
``tx0_data[128]`` 352.9    416.7   64.3     57.6    231.7    272.0   74.2     63.0
``tx0_data[127]`` 353.3    417.1   63.8     58.0    231.9    272.2   74.0     63.2
``tx0_data[126]`` 350.5    414.4   66.5     55.2    230.3    270.8   75.4     61.6
``tx0_data[125]`` 352.5    416.2   64.7     57.2    231.4    271.6   74.6     62.7
``tx0_data[124]`` 350.7    413.9   67.0     55.4    230.8    270.7   75.5     62.1
``tx0_data[123]`` 343.8    408.9   72.0     48.5    227.4    267.6   78.5     58.8
``tx0_data[122]`` 352.4    416.1   64.9     57.1    231.3    271.5   74.7     62.6
``tx0_data[121]`` 350.7    413.9   67.0     55.4    230.8    270.8   75.4     62.2
``tx0_data[120]`` 352.4    416.1   64.8     57.1    231.3    271.6   74.6     62.7
``tx0_data[119]`` 352.6    416.3   64.6     57.2    231.5    271.7   74.5     62.8
``tx0_data[118]`` 352.5    416.2   64.8     57.1    231.4    271.6   74.5     62.7
``tx0_data[117]`` 352.6    416.4   64.6     57.3    231.5    271.8   74.4     62.8
``tx0_data[116]`` 353.0    417.1   63.8     57.7    231.5    271.9   74.3     62.9
``tx0_data[115]`` 352.4    416.1   64.8     57.1    231.4    271.7   74.5     62.8
``tx0_data[114]`` 353.0    416.6   57.4     50.7    232.2    272.5   69.5     59.4
``tx0_data[113]`` 351.1    414.3   59.7     48.8    231.5    271.8   70.2     58.7
``tx0_data[112]`` 351.1    414.3   59.6     48.8    231.5    271.8   70.3     58.7
``tx0_data[111]`` 349.2    412.0   62.0     46.9    230.9    270.9   71.1     58.1
``tx0_data[110]`` 351.1    414.3   59.7     48.8    231.5    271.7   70.3     58.6
``tx0_data[109]`` 349.5    412.2   61.7     47.2    231.0    271.0   71.1     58.2
``tx0_data[108]`` 351.0    414.2   59.8     48.7    231.4    271.7   70.3     58.6
``tx0_data[107]`` 349.5    412.3   61.7     47.2    231.0    270.9   71.1     58.2
``tx0_data[106]`` 351.0    414.1   59.8     48.7    231.3    271.6   70.5     58.5
``tx0_data[105]`` 350.6    414.0   59.9     48.3    231.1    271.5   70.5     58.3
``tx0_data[104]`` 349.6    412.3   61.6     47.2    231.0    270.9   71.1     58.1
``tx0_data[103]`` 351.5    414.7   59.2     49.2    231.6    271.9   70.1     58.8
``tx0_data[102]`` 349.6    412.3   61.6     47.3    231.0    270.9   71.1     58.2
``tx0_data[101]`` 351.3    414.5   59.4     49.0    231.6    271.8   70.2     58.8
``tx0_data[100]`` 350.9    414.1   59.9     48.6    231.4    271.6   70.4     58.5
``tx0_data[99]``  351.5    414.8   59.2     49.2    231.7    271.9   70.1     58.9
``tx0_data[98]``  353.2    416.9   57.0     50.9    233.3    273.9   68.1     60.5
``tx0_data[97]``  353.3    417.1   56.8     51.0    233.4    274.1   67.9     60.6
``tx0_data[96]``  353.1    416.9   57.0     50.8    233.3    273.9   68.1     60.5
``tx0_data[95]``  352.9    416.6   57.3     50.6    233.2    273.9   68.1     60.4
``tx0_data[94]``  358.0    422.1   51.8     55.7    235.3    275.8   66.2     62.5
``tx0_data[93]``  353.2    416.9   57.0     50.9    233.3    273.9   68.1     60.5
``tx0_data[92]``  350.7    414.0   60.0     48.4    232.4    272.7   69.3     59.6
``tx0_data[91]``  352.9    416.6   57.3     50.6    233.2    273.8   68.2     60.4
``tx0_data[90]``  345.8    411.2   62.7     43.5    230.0    270.5   71.5     57.2
``tx0_data[89]``  353.7    417.4   56.5     51.4    234.0    274.2   67.8     61.1
``tx0_data[88]``  355.8    419.9   54.1     53.5    234.5    275.1   66.9     61.7
``tx0_data[87]``  353.5    417.1   56.9     51.2    233.8    274.1   67.9     61.0
``tx0_data[86]``  357.5    421.8   52.1     55.2    235.4    276.0   66.0     62.6
``tx0_data[85]``  354.7    418.7   55.2     52.4    234.1    274.8   67.3     61.3
``tx0_data[84]``  355.2    419.5   54.4     52.9    234.2    274.9   67.1     61.4
``tx0_data[83]``  355.0    419.1   54.9     52.7    234.3    274.9   67.1     61.4
``tx0_data[82]``  354.9    418.9   55.0     52.6    234.2    274.8   67.2     61.3
``tx0_data[81]``  356.8    421.4   52.5     54.5    235.8    276.8   65.2     63.0
``tx0_data[80]``  354.8    419.0   55.0     52.5    235.0    275.9   66.1     62.1
``tx0_data[79]``  353.1    416.8   57.1     50.8    234.5    275.2   66.8     61.7
``tx0_data[78]``  355.1    419.3   54.7     52.8    235.1    276.0   66.0     62.2
``tx0_data[77]``  353.0    416.7   57.2     50.7    234.4    275.1   66.9     61.6
``tx0_data[76]``  354.9    419.1   54.9     52.6    235.0    275.9   66.1     62.1
``tx0_data[75]``  346.1    411.7   62.2     43.8    231.0    271.9   70.1     58.2
``tx0_data[74]``  354.6    418.8   55.2     52.3    234.8    275.7   66.3     62.0
``tx0_data[73]``  354.3    418.6   55.3     52.0    234.5    275.5   66.5     61.7
``tx0_data[72]``  346.4    412.0   61.9     44.1    231.0    271.8   70.2     58.2
``tx0_data[71]``  354.8    418.9   55.1     52.5    234.9    275.8   66.2     62.1
``tx0_data[70]``  353.7    417.5   56.4     51.4    234.6    275.2   66.8     61.8
``tx0_data[69]``  356.7    421.0   52.9     54.4    235.8    276.7   65.4     63.0
``tx0_data[68]``  357.0    421.3   52.7     54.7    235.9    276.7   65.3     63.1
``tx0_data[67]``  356.2    420.5   53.4     53.9    235.6    276.5   65.6     62.7
``tx0_data[66]``  355.9    420.2   53.8     53.6    235.4    276.2   65.8     62.6
``tx0_data[65]``  358.9    423.8   50.1     56.6    237.3    278.5   63.5     64.4
``tx0_data[64]``  356.6    421.2   52.7     54.3    236.3    277.5   64.5     63.5
``tx0_data[63]``  358.4    423.2   50.7     56.1    237.0    278.2   63.8     64.2
``tx0_data[62]``  357.0    421.6   52.3     54.7    236.5    277.6   64.4     63.6
``tx0_data[61]``  356.6    421.2   52.8     54.3    236.3    277.5   64.5     63.5
``tx0_data[60]``  353.8    417.9   56.1     51.5    235.3    276.2   65.8     62.4
``tx0_data[59]``  355.8    420.3   53.7     53.5    235.9    277.1   64.9     63.1
``tx0_data[58]``  347.3    413.3   60.6     45.0    232.1    273.1   68.9     59.2
``tx0_data[57]``  355.6    420.1   53.9     53.3    235.8    276.9   65.1     63.0
``tx0_data[56]``  346.6    412.4   61.5     44.3    231.7    272.8   69.2     58.9
``tx0_data[55]``  355.2    419.4   54.6     52.9    235.9    276.7   65.3     63.1
``tx0_data[54]``  356.8    421.4   52.5     54.5    236.3    277.5   64.5     63.5
``tx0_data[53]``  354.1    418.2   55.7     51.8    235.5    276.4   65.6     62.6
``tx0_data[52]``  354.8    419.5   54.5     52.5    235.3    276.7   65.3     62.5
``tx0_data[51]``  356.1    420.7   53.3     53.8    236.1    277.3   64.7     63.3
``tx0_data[50]``  356.0    420.5   53.4     53.7    236.0    277.2   64.8     63.2
``tx0_data[49]``  356.0    420.5   53.4     53.7    236.0    277.2   64.8     63.2
``tx0_data[48]``  357.5    422.4   51.5     55.2    236.9    278.2   63.8     64.0
``tx0_data[47]``  356.3    420.9   53.0     54.0    236.5    277.8   64.2     63.7
``tx0_data[46]``  355.9    420.5   53.5     53.6    236.3    277.6   64.4     63.4
``tx0_data[45]``  354.5    418.7   55.3     52.2    235.9    276.9   65.1     63.1
``tx0_data[44]``  356.3    420.9   53.0     54.0    236.4    277.7   64.3     63.6
``tx0_data[43]``  354.0    418.1   55.8     51.7    235.7    276.7   65.3     62.8
``tx0_data[42]``  356.0    420.6   53.4     53.7    236.3    277.5   64.5     63.4
``tx0_data[41]``  357.0    421.9   52.1     54.7    236.5    277.8   64.2     63.7
``tx0_data[40]``  348.0    414.1   59.9     45.7    232.7    273.9   68.1     59.9
``tx0_data[39]``  356.9    421.6   52.4     54.6    236.7    278.1   64.0     63.9
``tx0_data[38]``  354.7    418.9   55.0     52.4    236.0    277.0   65.0     63.2
``tx0_data[37]``  356.0    420.6   53.4     53.7    236.4    277.7   64.3     63.5
``tx0_data[36]``  353.4    417.5   56.5     51.1    235.4    276.5   65.6     62.6
``tx0_data[35]``  356.6    421.3   52.6     54.3    236.6    278.0   64.0     63.8
``tx0_data[34]``  356.9    421.7   52.3     54.6    236.8    278.2   63.9     64.0
``tx0_data[33]``  358.5    423.3   50.6     56.2    237.6    278.8   63.2     64.7
``tx0_data[32]``  357.0    422.1   51.8     54.7    236.9    278.6   63.4     64.1
``tx0_data[31]``  350.1    416.8   57.1     47.8    233.9    275.5   66.6     61.1
``tx0_data[30]``  359.8    425.0   48.9     57.5    238.4    279.8   62.2     65.6
``tx0_data[29]``  360.0    425.2   48.7     57.7    238.5    280.0   62.1     65.7
``tx0_data[28]``  358.2    423.1   50.8     55.9    238.0    279.2   62.9     65.2
``tx0_data[27]``  359.6    424.8   49.1     57.3    238.3    279.8   62.3     65.5
``tx0_data[26]``  356.7    421.4   52.5     54.4    237.2    278.4   63.7     64.4
``tx0_data[25]``  359.2    424.4   49.6     56.9    238.1    279.5   62.5     65.2
``tx0_data[24]``  357.1    421.7   52.2     54.8    237.3    278.3   63.7     64.4
``tx0_data[23]``  350.4    416.9   57.0     48.1    234.1    275.6   66.5     61.3
``tx0_data[22]``  356.2    421.2   52.7     53.9    236.5    278.1   63.9     63.7
``tx0_data[21]``  356.2    420.9   53.0     53.9    237.0    278.2   63.8     64.2
``tx0_data[20]``  357.9    422.8   51.1     55.6    237.4    278.9   63.2     64.6
``tx0_data[19]``  354.4    418.7   55.3     52.1    236.1    277.3   64.7     63.3
``tx0_data[18]``  355.9    420.6   53.4     53.6    236.5    278.0   64.0     63.7
``tx0_data[17]``  355.7    420.4   53.6     53.4    236.4    277.9   64.1     63.6
``tx0_data[16]``  355.7    420.3   53.6     53.4    236.4    277.8   64.2     63.6
``tx0_data[15]``  357.5    422.6   51.4     55.2    237.2    278.7   63.3     64.4
``tx0_data[14]``  355.5    420.1   53.8     53.2    236.4    277.9   64.1     63.6
``tx0_data[13]``  355.7    420.4   53.6     53.4    236.5    278.0   64.0     63.7
``tx0_data[12]``  356.7    421.4   52.5     54.4    236.9    278.4   63.6     64.1
``tx0_data[11]``  355.1    419.4   54.5     52.8    236.5    277.7   64.3     63.7
``tx0_data[10]``  356.9    421.7   52.2     54.6    237.0    278.5   63.5     64.2
``tx0_data[9]``   354.7    418.9   55.0     52.4    236.3    277.5   64.5     63.5
``tx0_data[8]``   356.4    421.1   52.8     54.1    236.7    278.1   63.9     63.9
``tx0_data[7]``   348.1    414.3   59.6     45.8    233.1    274.4   67.6     60.2
``tx0_data[6]``   355.3    419.7   54.3     53.0    236.6    277.7   64.3     63.7
``tx0_data[5]``   358.2    423.2   50.8     55.9    237.7    279.2   62.8     64.8
``tx0_data[4]``   357.8    422.6   51.3     55.5    237.9    279.0   63.0     65.0
``tx0_data[3]``   358.6    423.8   50.1     56.3    237.8    279.3   62.7     65.0
``tx0_data[2]``   360.8    426.2   47.8     58.5    238.9    280.4   61.6     66.1
``tx0_data[1]``   361.2    426.3   47.6     58.9    239.1    280.5   61.5     66.3
``tx0_data[0]``   359.9    425.2   48.7     57.6    238.6    280.0   62.0     65.7
``tx0_ctrl[7]``   386.6    455.6   18.3     84.3    249.3    291.8   50.2     76.4
``tx0_ctrl[6]``   390.7    459.2   14.8     88.4    251.5    294.1   47.9     78.7
``tx0_ctrl[5]``   358.8    423.0   50.9     56.5    236.7    277.6   64.4     63.9
``tx0_ctrl[4]``   360.1    425.3   48.6     57.8    237.6    278.6   63.5     64.8
``tx0_ctrl[3]``   357.6    422.4   51.5     55.3    236.8    277.5   64.5     64.0
``tx0_ctrl[2]``   356.3    420.6   53.3     54.0    235.6    276.5   65.6     62.8
``tx0_ctrl[1]``   354.5    418.5   55.5     52.2    235.1    275.6   66.4     62.3
``tx0_ctrl[0]``   356.0    420.4   53.6     53.7    235.5    276.3   65.7     62.6
================= ======== ======= ======== ======= ======== ======= ======== =======

2.2 TX lane 1
-------------

The arrivals and window slacks of each pin of TX lane 1 are given below in ps.

================= ======== ======= ======== ======= ======== ======= ======== =======
Pin               SS early SS late SS setup SS hold FF early FF late FF setup FF hold
================= ======== ======= ======== ======= ======== ======= ======== =======
``tx_ck1``        351.2    420.1                    230.6    274.6
``tx1_data[255]`` 349.2    411.9   49.3     59.1    225.8    264.9   62.0     67.4
``tx1_data[254]`` 340.4    404.7   56.5     50.3    222.0    261.2   65.6     63.7
``tx1_data[253]`` 341.6    405.9   55.3     51.4    222.5    261.8   65.1     64.2
``tx1_data[252]`` 350.4    413.7   47.6     60.3    226.6    266.0   60.9     68.3
``tx1_data[251]`` 346.5    408.9   52.3     56.3    225.0    264.0   62.9     66.7
``tx1_data[250]`` 351.1    414.5   46.8     61.0    227.0    266.3   60.6     68.6
``tx1_data[249]`` 351.9    415.1   46.1     61.8    227.0    266.4   60.5     68.7
``tx1_data[248]`` 348.0    410.8   50.4     57.9    225.4    264.7   62.2     67.1
``tx1_data[247]`` 347.8    410.5   50.7     57.6    225.3    264.5   62.3     66.9
``tx1_data[246]`` 351.8    414.8   46.4     61.6    226.9    266.2   60.7     68.6
``tx1_data[245]`` 348.4    411.2   50.0     58.2    225.5    264.8   62.1     67.1
``tx1_data[244]`` 347.5    410.1   51.1     57.3    225.1    264.4   62.5     66.7
``tx1_data[243]`` 347.7    410.3   50.9     57.5    225.1    264.3   62.5     66.7
``tx1_data[242]`` 347.1    409.7   51.5     57.0    224.9    264.1   62.7     66.5
``tx1_data[241]`` 345.2    407.3   53.9     55.1    224.2    263.1   63.7     65.8
``tx1_data[240]`` 346.6    409.1   52.2     56.4    224.6    263.8   63.0     66.2
``tx1_data[239]`` 337.1    400.8   60.4     46.9    220.1    259.3   67.6     61.8
``tx1_data[238]`` 346.7    409.2   52.0     56.5    224.6    263.9   63.0     66.3
``tx1_data[237]`` 338.5    402.6   58.6     48.4    221.0    260.2   66.7     62.6
``tx1_data[236]`` 337.6    401.5   59.7     47.5    220.6    259.8   67.0     62.2
``tx1_data[235]`` 347.1    409.7   51.5     57.0    224.8    264.1   62.7     66.5
``tx1_data[234]`` 344.2    406.3   55.0     54.1    223.8    262.8   64.1     65.5
``tx1_data[233]`` 346.3    408.8   52.5     56.1    224.5    263.7   63.1     66.1
``tx1_data[232]`` 346.4    408.9   52.3     56.3    224.6    263.8   63.0     66.3
``tx1_data[231]`` 346.1    408.5   52.7     55.9    224.4    263.6   63.2     66.1
``tx1_data[230]`` 350.8    413.6   47.6     60.7    226.4    265.6   61.2     68.1
``tx1_data[229]`` 345.3    407.9   53.3     55.2    223.7    262.9   63.9     65.3
``tx1_data[228]`` 345.8    408.1   53.1     55.6    224.0    263.2   63.7     65.7
``tx1_data[227]`` 345.9    408.3   53.0     55.8    224.1    263.2   63.6     65.7
``tx1_data[226]`` 345.8    408.1   53.1     55.6    224.0    263.2   63.7     65.7
``tx1_data[225]`` 345.6    407.9   53.3     55.5    223.9    263.0   63.8     65.5
``tx1_data[224]`` 343.9    405.8   55.4     53.8    223.4    262.3   64.6     65.1
``tx1_data[223]`` 345.5    407.7   53.5     55.4    223.7    262.8   64.0     65.4
``tx1_data[222]`` 336.9    400.6   60.7     46.7    220.0    259.1   67.8     61.6
``tx1_data[221]`` 337.4    401.2   60.0     47.2    220.2    259.4   67.5     61.9
``tx1_data[220]`` 346.4    408.8   52.4     56.3    224.4    263.5   63.3     66.0
``tx1_data[219]`` 344.8    406.9   54.4     54.7    223.9    262.8   64.1     65.5
``tx1_data[218]`` 346.1    408.5   52.8     55.9    224.2    263.4   63.5     65.9
``tx1_data[217]`` 344.6    406.6   54.6     54.4    223.8    262.8   64.1     65.5
``tx1_data[216]`` 346.1    408.5   52.7     56.0    224.3    263.5   63.4     65.9
``tx1_data[215]`` 345.5    407.8   53.4     55.3    224.0    263.2   63.6     65.6
``tx1_data[214]`` 345.8    408.2   53.1     55.6    224.1    263.4   63.5     65.8
``tx1_data[213]`` 345.2    407.6   53.7     55.1    223.9    263.1   63.7     65.5
``tx1_data[212]`` 345.5    407.8   53.4     55.3    223.4    262.5   64.3     65.1
``tx1_data[211]`` 350.0    412.4   48.9     59.8    225.4    264.3   62.5     67.0
``tx1_data[210]`` 344.7    406.7   54.6     54.5    223.2    262.2   64.6     64.8
``tx1_data[209]`` 343.1    404.7   56.5     53.0    222.7    261.4   65.4     64.4
``tx1_data[208]`` 344.9    406.9   54.4     54.7    223.3    262.3   64.6     64.9
``tx1_data[207]`` 343.0    404.6   56.6     52.9    222.6    261.3   65.5     64.3
``tx1_data[206]`` 345.1    407.1   54.1     54.9    223.3    262.3   64.6     65.0
``tx1_data[205]`` 343.2    404.8   56.4     53.1    222.6    261.2   65.6     64.3
``tx1_data[204]`` 344.6    406.5   54.7     54.4    223.1    262.1   64.8     64.7
``tx1_data[203]`` 336.8    400.4   60.8     46.7    219.6    258.6   68.3     61.3
``tx1_data[202]`` 343.8    405.5   55.8     53.6    223.0    261.8   65.0     64.7
``tx1_data[201]`` 346.4    408.6   52.6     56.2    223.9    262.9   63.9     65.6
``tx1_data[200]`` 343.7    405.4   55.8     53.6    223.0    261.8   65.0     64.7
``tx1_data[199]`` 345.6    407.8   53.4     55.5    223.6    262.7   64.2     65.3
``tx1_data[198]`` 346.1    408.3   52.9     55.9    223.9    262.9   63.9     65.5
``tx1_data[197]`` 345.5    407.6   53.6     55.4    223.6    262.6   64.3     65.2
``tx1_data[196]`` 348.4    410.9   50.3     58.3    224.4    263.4   63.5     66.1
``tx1_data[195]`` 345.9    408.1   53.1     55.8    223.4    262.4   64.5     65.1
``tx1_data[194]`` 345.2    407.3   53.9     55.1    223.1    262.1   64.8     64.8
``tx1_data[193]`` 349.5    411.9   49.3     59.3    224.8    263.8   63.1     66.5
``tx1_data[192]`` 343.3    404.9   56.3     53.1    222.5    261.1   65.7     64.1
``tx1_data[191]`` 345.4    407.5   53.7     55.2    223.1    262.0   64.8     64.8
``tx1_data[190]`` 343.7    405.4   55.8     53.6    222.7    261.3   65.6     64.3
``tx1_data[189]`` 346.4    408.6   52.6     56.2    223.5    262.4   64.4     65.2
``tx1_data[188]`` 340.7    404.8   56.4     50.5    220.5    259.7   67.2     62.2
``tx1_data[187]`` 345.0    406.9   54.3     54.9    223.2    261.8   65.1     64.9
``tx1_data[186]`` 348.6    410.9   50.3     58.4    224.5    263.2   63.6     66.1
``tx1_data[185]`` 344.2    406.0   55.2     54.1    222.8    261.3   65.5     64.4
``tx1_data[184]`` 344.8    406.8   54.4     54.7    222.8    261.7   65.2     64.4
``tx1_data[183]`` 344.3    406.2   55.0     54.2    222.5    261.4   65.4     64.2
``tx1_data[182]`` 344.4    406.3   54.9     54.2    222.6    261.5   65.4     64.2
``tx1_data[181]`` 344.2    406.1   55.1     54.1    222.5    261.3   65.5     64.1
``tx1_data[180]`` 344.4    406.3   54.9     54.3    222.6    261.5   65.4     64.3
``tx1_data[179]`` 344.5    406.5   54.7     54.4    222.1    260.8   66.1     63.7
``tx1_data[178]`` 343.8    405.4   55.8     53.6    221.9    260.6   66.3     63.5
``tx1_data[177]`` 343.6    405.2   56.0     53.5    221.8    260.4   66.4     63.4
``tx1_data[176]`` 344.5    406.2   55.0     54.4    222.2    261.0   65.9     63.9
``tx1_data[175]`` 344.5    406.2   55.1     54.3    222.2    260.8   66.0     63.8
``tx1_data[174]`` 342.6    404.5   56.7     52.5    221.2    260.1   66.8     62.9
``tx1_data[173]`` 341.8    403.0   58.3     51.7    221.2    259.6   67.3     62.8
``tx1_data[172]`` 343.8    405.4   55.8     53.7    221.9    260.5   66.3     63.5
``tx1_data[171]`` 335.1    398.1   63.2     44.9    217.8    256.3   70.6     59.4
``tx1_data[170]`` 346.2    408.1   53.1     56.1    223.0    261.6   65.2     64.6
``tx1_data[169]`` 335.6    398.6   62.6     45.4    218.1    256.8   70.1     59.8
``tx1_data[168]`` 344.2    405.8   55.5     54.0    222.4    260.8   66.0     64.1
``tx1_data[167]`` 346.5    408.5   52.7     56.4    223.2    261.8   65.0     64.8
``tx1_data[166]`` 342.6    403.8   57.4     52.4    221.6    260.1   66.8     63.3
``tx1_data[165]`` 346.0    407.8   53.4     55.8    222.9    261.5   65.3     64.5
``tx1_data[164]`` 344.7    406.4   54.8     54.5    222.3    261.0   65.9     64.0
``tx1_data[163]`` 345.1    406.9   54.3     54.9    221.9    260.3   66.5     63.5
``tx1_data[162]`` 344.0    405.6   55.7     53.8    221.5    260.0   66.9     63.2
``tx1_data[161]`` 343.7    405.3   55.9     53.6    221.4    259.8   67.0     63.0
``tx1_data[160]`` 343.4    404.9   56.3     53.3    221.3    259.7   67.1     62.9
``tx1_data[159]`` 344.2    405.8   55.5     54.0    221.6    260.0   66.8     63.2
``tx1_data[158]`` 341.7    402.8   58.4     51.6    220.7    258.9   68.0     62.4
``tx1_data[157]`` 343.8    405.3   55.9     53.6    221.3    259.7   67.1     63.0
``tx1_data[156]`` 341.6    402.7   58.6     51.5    220.6    258.8   68.1     62.3
``tx1_data[155]`` 346.4    408.1   53.1     56.3    222.3    260.7   66.2     63.9
``tx1_data[154]`` 344.4    406.0   55.3     54.2    221.5    259.9   66.9     63.1
``tx1_data[153]`` 336.3    399.4   61.8     46.2    218.0    256.4   70.5     59.7
``tx1_data[152]`` 344.1    405.7   55.5     54.0    221.5    260.0   66.9     63.2
``tx1_data[151]`` 342.9    404.3   56.9     52.8    221.3    259.5   67.4     62.9
``tx1_data[150]`` 347.1    409.2   52.1     57.0    223.0    261.4   65.4     64.6
``tx1_data[149]`` 342.5    403.7   57.5     52.4    221.1    259.2   67.7     62.7
``tx1_data[148]`` 345.7    407.5   53.8     55.6    222.3    260.7   66.1     64.0
``tx1_data[147]`` 344.5    406.1   55.1     54.3    221.7    260.1   66.7     63.4
``tx1_data[146]`` 344.3    405.7   55.5     54.2    220.8    258.9   67.9     62.5
``tx1_data[145]`` 343.8    405.0   56.3     53.6    220.6    258.7   68.2     62.3
``tx1_data[144]`` 344.4    405.7   55.6     54.2    221.0    259.0   67.8     62.6
``tx1_data[143]`` 343.7    405.0   56.3     53.6    220.6    258.6   68.2     62.3
``tx1_data[142]`` 343.6    404.8   56.4     53.5    220.6    258.6   68.2     62.2
``tx1_data[141]`` 341.2    401.9   59.3     51.1    219.7    257.5   69.4     61.4
``tx1_data[140]`` 343.8    405.0   56.2     53.6    220.6    258.7   68.2     62.3
``tx1_data[139]`` 341.7    402.6   58.6     51.6    220.0    257.7   69.1     61.6
``tx1_data[138]`` 334.4    397.0   64.2     44.3    216.4    254.4   72.5     58.1
``tx1_data[137]`` 342.6    403.9   57.3     52.5    219.8    258.1   68.8     61.4
``tx1_data[136]`` 335.3    397.9   63.3     45.1    216.8    254.8   72.1     58.5
``tx1_data[135]`` 345.5    406.6   54.6     55.3    221.4    259.4   67.5     63.0
``tx1_data[134]`` 342.5    403.5   57.7     52.3    220.5    258.3   68.6     62.1
``tx1_data[133]`` 344.5    405.8   55.4     54.3    221.0    259.1   67.8     62.6
``tx1_data[132]`` 343.0    404.0   57.2     52.8    220.7    258.5   68.4     62.4
``tx1_data[131]`` 335.6    398.4   62.9     45.5    217.1    255.0   71.8     58.7
``tx1_data[130]`` 347.3    409.7   58.3     64.0    222.6    261.2   69.7     68.3
``tx1_data[129]`` 348.2    410.8   57.2     64.9    223.1    261.6   69.2     68.8
``tx1_data[128]`` 347.3    409.6   58.4     64.0    222.6    261.0   69.8     68.2
``tx1_data[127]`` 345.5    407.7   60.4     62.2    221.7    260.2   70.6     67.4
``tx1_data[126]`` 345.8    407.9   60.1     62.4    221.8    260.3   70.6     67.4
``tx1_data[125]`` 343.7    405.4   62.6     60.4    221.0    259.2   71.6     66.7
``tx1_data[124]`` 344.9    407.0   61.1     61.6    221.4    259.9   71.0     67.0
``tx1_data[123]`` 342.7    404.3   63.8     59.4    220.7    259.0   71.9     66.4
``tx1_data[122]`` 344.2    406.2   61.8     60.9    221.1    259.6   71.3     66.8
``tx1_data[121]`` 335.9    399.3   68.8     52.5    217.4    255.8   75.0     63.0
``tx1_data[120]`` 344.4    406.7   61.3     61.1    221.1    259.8   71.0     66.8
``tx1_data[119]`` 344.7    406.7   61.3     61.4    221.4    259.9   70.9     67.1
``tx1_data[118]`` 342.5    404.1   64.0     59.2    220.6    258.9   72.0     66.3
``tx1_data[117]`` 346.4    408.6   59.4     63.1    222.3    260.8   70.1     67.9
``tx1_data[116]`` 345.3    407.5   60.6     62.0    221.7    260.2   70.6     67.4
``tx1_data[115]`` 345.5    407.7   60.3     62.2    221.8    260.4   70.4     67.5
``tx1_data[114]`` 344.5    406.4   54.9     54.3    221.7    260.3   66.6     63.3
``tx1_data[113]`` 343.6    405.1   56.1     53.5    221.4    259.9   66.9     63.1
``tx1_data[112]`` 342.6    404.0   57.3     52.5    220.9    259.4   67.4     62.6
``tx1_data[111]`` 343.0    404.4   56.8     52.9    221.1    259.6   67.2     62.8
``tx1_data[110]`` 341.1    402.0   59.2     50.9    220.5    258.6   68.2     62.1
``tx1_data[109]`` 343.5    404.9   56.3     53.3    221.3    259.8   67.0     63.0
``tx1_data[108]`` 342.4    403.6   57.7     52.3    221.1    259.2   67.6     62.7
``tx1_data[107]`` 336.0    399.1   62.2     45.9    218.0    256.4   70.5     59.7
``tx1_data[106]`` 344.6    406.2   55.0     54.5    221.7    260.1   66.7     63.4
``tx1_data[105]`` 343.2    404.5   56.7     53.0    221.5    259.6   67.2     63.2
``tx1_data[104]`` 346.1    407.9   53.3     56.0    222.5    261.0   65.9     64.2
``tx1_data[103]`` 344.2    405.7   55.5     54.1    222.1    260.3   66.6     63.7
``tx1_data[102]`` 345.4    407.1   54.1     55.3    222.2    260.6   66.2     63.8
``tx1_data[101]`` 345.2    407.1   54.1     55.0    222.0    260.6   66.3     63.7
``tx1_data[100]`` 345.0    406.6   54.6     54.9    222.0    260.5   66.4     63.7
``tx1_data[99]``  344.8    406.4   54.8     54.7    222.0    260.4   66.4     63.6
``tx1_data[98]``  347.1    409.3   52.0     57.0    223.7    262.5   64.3     65.4
``tx1_data[97]``  347.2    409.4   51.9     57.0    223.8    262.6   64.2     65.4
``tx1_data[96]``  343.9    405.7   55.6     53.7    222.2    261.0   65.8     63.8
``tx1_data[95]``  344.3    406.2   55.0     54.2    222.4    261.2   65.6     64.0
``tx1_data[94]``  344.0    405.9   55.4     53.9    222.2    261.0   65.8     63.9
``tx1_data[93]``  344.3    406.2   55.1     54.2    222.4    261.2   65.7     64.0
``tx1_data[92]``  344.1    405.9   55.3     53.9    222.2    261.0   65.9     63.8
``tx1_data[91]``  342.6    404.1   57.2     52.5    221.8    260.3   66.5     63.5
``tx1_data[90]``  344.4    406.2   55.0     54.2    222.2    260.9   65.9     63.9
``tx1_data[89]``  335.9    399.2   62.0     45.8    218.5    257.3   69.6     60.2
``tx1_data[88]``  337.3    400.8   60.4     47.1    219.2    258.0   68.9     60.9
``tx1_data[87]``  346.4    408.5   52.7     56.2    223.3    262.1   64.7     65.0
``tx1_data[86]``  344.4    406.1   55.1     54.3    222.7    261.2   65.6     64.4
``tx1_data[85]``  346.6    408.7   52.5     56.4    223.5    262.2   64.6     65.1
``tx1_data[84]``  348.7    411.2   50.0     58.6    224.5    263.3   63.5     66.2
``tx1_data[83]``  348.8    411.2   50.0     58.6    224.6    263.4   63.5     66.2
``tx1_data[82]``  340.2    404.1   57.1     50.1    220.5    259.4   67.4     62.1
``tx1_data[81]``  349.8    412.6   48.6     59.7    225.6    264.6   62.3     67.3
``tx1_data[80]``  349.6    412.3   48.9     59.4    225.5    264.4   62.4     67.1
``tx1_data[79]``  350.4    413.1   48.1     60.2    225.8    264.8   62.1     67.5
``tx1_data[78]``  349.2    411.7   49.5     59.1    225.2    264.1   62.7     66.8
``tx1_data[77]``  349.5    412.3   48.9     59.4    225.2    264.3   62.6     66.9
``tx1_data[76]``  346.4    408.6   52.7     56.3    224.3    262.9   64.0     65.9
``tx1_data[75]``  349.0    411.7   49.6     58.9    225.1    264.0   62.9     66.7
``tx1_data[74]``  342.6    406.6   54.6     52.5    222.3    261.3   65.6     63.9
``tx1_data[73]``  348.9    411.2   50.0     58.7    225.1    264.0   62.9     66.7
``tx1_data[72]``  346.9    409.1   52.2     56.8    224.6    263.2   63.6     66.2
``tx1_data[71]``  339.9    403.7   57.5     49.7    221.1    260.1   66.8     62.7
``tx1_data[70]``  350.6    413.4   47.8     60.4    226.0    265.0   61.9     67.6
``tx1_data[69]``  348.4    410.9   50.3     58.3    224.9    263.9   63.0     66.6
``tx1_data[68]``  347.9    410.2   51.0     57.8    224.6    263.6   63.3     66.3
``tx1_data[67]``  348.4    410.9   50.3     58.3    224.9    263.9   62.9     66.6
``tx1_data[66]``  348.7    411.3   49.9     58.5    225.0    264.1   62.8     66.7
``tx1_data[65]``  350.9    414.1   47.1     60.8    227.0    266.4   60.5     68.7
``tx1_data[64]``  349.1    412.1   49.1     59.0    226.1    265.5   61.3     67.8
``tx1_data[63]``  348.8    411.7   49.5     58.6    226.0    265.3   61.5     67.6
``tx1_data[62]``  346.6    409.2   52.0     56.4    224.9    264.2   62.6     66.5
``tx1_data[61]``  346.7    409.3   51.9     56.5    225.0    264.3   62.5     66.6
``tx1_data[60]``  346.4    409.0   52.3     56.2    224.8    264.1   62.7     66.4
``tx1_data[59]``  347.6    410.5   50.7     57.4    225.2    264.6   62.3     66.9
``tx1_data[58]``  346.4    409.0   52.3     56.3    224.8    264.1   62.8     66.4
``tx1_data[57]``  344.7    406.8   54.4     54.6    224.3    263.3   63.6     65.9
``tx1_data[56]``  346.3    408.8   52.4     56.2    224.7    264.0   62.9     66.3
``tx1_data[55]``  337.6    401.5   59.7     47.5    220.7    260.0   66.9     62.4
``tx1_data[54]``  339.8    404.0   57.3     49.7    221.5    260.5   66.3     63.1
``tx1_data[53]``  347.2    409.8   51.4     57.0    225.1    264.4   62.5     66.7
``tx1_data[52]``  344.6    406.7   54.5     54.5    224.1    263.1   63.8     65.7
``tx1_data[51]``  346.1    408.6   52.6     56.0    224.6    263.9   63.0     66.2
``tx1_data[50]``  347.5    410.2   51.0     57.4    225.2    264.5   62.4     66.9
``tx1_data[49]``  346.5    409.1   52.1     56.4    224.8    264.1   62.7     66.5
``tx1_data[48]``  351.2    414.4   46.9     61.1    227.0    266.4   60.4     68.6
``tx1_data[47]``  348.8    411.6   49.6     58.6    226.0    265.4   61.5     67.7
``tx1_data[46]``  347.9    410.6   50.6     57.8    225.6    265.0   61.9     67.3
``tx1_data[45]``  348.0    410.7   50.5     57.8    225.7    265.0   61.8     67.3
``tx1_data[44]``  347.4    410.1   51.1     57.3    225.4    264.7   62.1     67.0
``tx1_data[43]``  347.3    409.9   51.3     57.1    225.3    264.6   62.2     66.9
``tx1_data[42]``  345.1    407.3   53.9     55.0    224.5    263.6   63.3     66.2
``tx1_data[41]``  350.3    413.2   48.0     60.1    226.5    265.8   61.0     68.1
``tx1_data[40]``  345.4    407.5   53.7     55.2    224.6    263.7   63.2     66.3
``tx1_data[39]``  339.5    403.7   57.5     49.4    221.7    261.0   65.9     63.4
``tx1_data[38]``  348.6    411.2   50.0     58.5    225.8    265.0   61.8     67.5
``tx1_data[37]``  346.5    408.9   52.4     56.4    225.3    264.2   62.6     66.9
``tx1_data[36]``  347.7    410.3   50.9     57.5    225.4    264.8   62.1     67.1
``tx1_data[35]``  350.4    413.2   48.1     60.3    226.7    266.0   60.9     68.3
``tx1_data[34]``  348.2    410.8   50.4     58.0    225.6    264.9   62.0     67.3
``tx1_data[33]``  348.0    410.8   50.5     57.9    225.6    264.9   61.9     67.3
``tx1_data[32]``  353.5    416.9   44.3     63.4    228.5    268.1   58.7     70.2
``tx1_data[31]``  349.3    412.4   48.8     59.1    226.8    266.3   60.5     68.4
``tx1_data[30]``  349.0    412.1   49.2     58.8    226.6    266.1   60.7     68.2
``tx1_data[29]``  348.9    412.0   49.2     58.8    226.6    266.2   60.7     68.3
``tx1_data[28]``  349.4    412.5   48.7     59.2    226.8    266.3   60.5     68.4
``tx1_data[27]``  349.9    413.1   48.2     59.8    227.1    266.6   60.3     68.7
``tx1_data[26]``  349.0    412.0   49.2     58.8    226.5    266.1   60.8     68.2
``tx1_data[25]``  346.6    409.2   52.1     56.5    225.7    265.0   61.8     67.4
``tx1_data[24]``  349.8    412.9   48.3     59.7    226.6    266.1   60.8     68.3
``tx1_data[23]``  346.3    408.8   52.4     56.1    225.6    264.9   62.0     67.2
``tx1_data[22]``  339.2    403.6   57.6     49.1    222.1    261.7   65.2     63.8
``tx1_data[21]``  349.4    412.6   48.6     59.3    226.8    266.4   60.4     68.5
``tx1_data[20]``  346.9    409.6   51.6     56.8    226.0    265.4   61.5     67.6
``tx1_data[19]``  350.4    413.7   47.6     60.3    227.3    266.9   60.0     69.0
``tx1_data[18]``  348.3    411.4   49.9     58.2    226.3    265.9   60.9     68.0
``tx1_data[17]``  347.4    410.3   50.9     57.3    225.9    265.6   61.3     67.6
``tx1_data[16]``  347.0    409.9   51.3     56.9    225.7    265.3   61.6     67.3
``tx1_data[15]``  348.4    411.5   49.7     58.2    226.3    265.9   60.9     67.9
``tx1_data[14]``  347.2    410.0   51.2     57.0    225.8    265.4   61.5     67.4
``tx1_data[13]``  347.1    409.9   51.3     56.9    225.8    265.4   61.4     67.5
``tx1_data[12]``  347.2    410.0   51.3     57.0    225.8    265.4   61.5     67.4
``tx1_data[11]``  347.1    409.8   51.4     56.9    225.8    265.4   61.5     67.4
``tx1_data[10]``  347.1    409.9   51.3     57.0    225.7    265.3   61.6     67.4
``tx1_data[9]``   346.8    409.6   51.6     56.7    225.6    265.2   61.6     67.3
``tx1_data[8]``   345.0    407.3   53.9     54.9    225.0    264.3   62.6     66.6
``tx1_data[7]``   347.4    410.2   51.0     57.3    225.8    265.4   61.5     67.5
``tx1_data[6]``   347.2    410.2   51.0     57.1    225.5    265.0   61.8     67.1
``tx1_data[5]``   339.0    403.3   57.9     48.9    222.1    261.5   65.3     63.7
``tx1_data[4]``   347.8    410.7   50.5     57.7    226.1    265.7   61.2     67.7
``tx1_data[3]``   345.1    407.4   53.8     55.0    225.1    264.4   62.5     66.7
``tx1_data[2]``   347.6    410.4   50.8     57.4    225.9    265.5   61.4     67.6
``tx1_data[1]``   348.0    410.9   50.4     57.8    226.2    265.8   61.1     67.8
``tx1_data[0]``   347.1    409.9   51.4     57.0    225.7    265.3   61.5     67.4
``tx1_ctrl[7]``   352.7    416.0   45.3     62.5    227.4    266.7   60.1     69.1
``tx1_ctrl[6]``   344.8    409.7   51.6     54.6    224.0    263.4   63.5     65.7
``tx1_ctrl[5]``   351.3    414.4   46.8     61.1    227.0    266.2   60.6     68.6
``tx1_ctrl[4]``   350.4    413.3   47.9     60.3    226.5    265.8   61.1     68.2
``tx1_ctrl[3]``   349.8    412.6   48.6     59.7    226.2    265.4   61.4     67.8
``tx1_ctrl[2]``   347.3    409.9   51.3     57.2    225.5    264.4   62.4     67.1
``tx1_ctrl[1]``   350.5    413.4   47.8     60.4    226.5    265.7   61.2     68.1
``tx1_ctrl[0]``   340.5    404.8   56.5     50.4    222.0    261.2   65.6     63.7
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
RX0  SS     129.6            136.1               6.4  234.9       233.6
RX0  FF     71.6             78.5                7.0  258.5       249.9
RX1  SS     129.4            135.6               6.2  257.5       213.8
RX1  FF     72.0             78.8                6.8  270.2       239.1
==== ====== ================ =================== ==== =========== ==========

3.1 RX lane 0
-------------

The capture register, insertion and window slacks of each pin of RX lane 0
are given below in ps.

================= =============================================== ============ ======== ======= ============ ======== =======
Pin               Capture clock pin                               SS insertion SS setup SS hold FF insertion FF setup FF hold
================= =============================================== ============ ======== ======= ============ ======== =======
``rx0_data[255]`` ``u_rx_lane0.capture_data_q[255]$_DFF_P_/CLK``  135.7        243.6    254.9   78.0         263.7    260.1
``rx0_data[254]`` ``u_rx_lane0.capture_data_q[254]$_DFF_P_/CLK``  135.9        242.6    255.8   78.1         263.1    260.5
``rx0_data[253]`` ``u_rx_lane0.capture_data_q[253]$_DFF_P_/CLK``  135.9        245.4    253.2   78.1         264.6    259.1
``rx0_data[252]`` ``u_rx_lane0.capture_data_q[252]$_DFF_P_/CLK``  135.9        244.8    253.8   78.2         264.3    259.4
``rx0_data[251]`` ``u_rx_lane0.capture_data_q[251]$_DFF_P_/CLK``  135.9        243.5    254.9   78.2         263.6    260.0
``rx0_data[250]`` ``u_rx_lane0.capture_data_q[250]$_DFF_P_/CLK``  136.0        244.5    254.1   78.2         264.2    259.5
``rx0_data[249]`` ``u_rx_lane0.capture_data_q[249]$_DFF_P_/CLK``  136.0        243.6    254.9   78.2         263.7    259.9
``rx0_data[248]`` ``u_rx_lane0.capture_data_q[248]$_DFF_P_/CLK``  136.0        243.6    254.8   78.3         263.8    259.8
``rx0_data[247]`` ``u_rx_lane0.capture_data_q[247]$_DFF_P_/CLK``  136.0        242.0    256.2   78.3         262.9    260.6
``rx0_data[246]`` ``u_rx_lane0.capture_data_q[246]$_DFF_P_/CLK``  135.6        242.5    255.9   78.0         263.1    260.5
``rx0_data[245]`` ``u_rx_lane0.capture_data_q[245]$_DFF_P_/CLK``  135.6        241.2    257.1   78.0         262.4    261.1
``rx0_data[244]`` ``u_rx_lane0.capture_data_q[244]$_DFF_P_/CLK``  135.7        240.7    257.5   78.1         262.2    261.3
``rx0_data[243]`` ``u_rx_lane0.capture_data_q[243]$_DFF_P_/CLK``  135.6        242.8    255.7   78.0         263.3    260.3
``rx0_data[242]`` ``u_rx_lane0.capture_data_q[242]$_DFF_P_/CLK``  135.6        243.2    255.3   78.0         263.4    260.2
``rx0_data[241]`` ``u_rx_lane0.capture_data_q[241]$_DFF_P_/CLK``  135.6        239.6    258.5   78.0         261.5    261.9
``rx0_data[240]`` ``u_rx_lane0.capture_data_q[240]$_DFF_P_/CLK``  135.5        237.7    260.2   77.9         260.5    262.9
``rx0_data[239]`` ``u_rx_lane0.capture_data_q[239]$_DFF_P_/CLK``  135.5        240.2    258.1   77.9         261.7    261.8
``rx0_data[238]`` ``u_rx_lane0.capture_data_q[238]$_DFF_P_/CLK``  135.5        244.1    254.6   77.8         263.9    259.9
``rx0_data[237]`` ``u_rx_lane0.capture_data_q[237]$_DFF_P_/CLK``  135.4        241.2    257.1   77.8         262.3    261.3
``rx0_data[236]`` ``u_rx_lane0.capture_data_q[236]$_DFF_P_/CLK``  135.4        243.2    255.4   77.8         263.4    260.4
``rx0_data[235]`` ``u_rx_lane0.capture_data_q[235]$_DFF_P_/CLK``  135.2        264.0    237.2   77.5         273.6    251.2
``rx0_data[234]`` ``u_rx_lane0.capture_data_q[234]$_DFF_P_/CLK``  135.3        263.4    237.6   77.7         273.4    251.3
``rx0_data[233]`` ``u_rx_lane0.capture_data_q[233]$_DFF_P_/CLK``  135.4        263.6    237.5   77.7         273.4    251.2
``rx0_data[232]`` ``u_rx_lane0.capture_data_q[232]$_DFF_P_/CLK``  135.4        263.0    238.0   77.7         273.1    251.5
``rx0_data[231]`` ``u_rx_lane0.capture_data_q[231]$_DFF_P_/CLK``  135.4        265.8    235.4   77.7         274.6    250.2
``rx0_data[230]`` ``u_rx_lane0.capture_data_q[230]$_DFF_P_/CLK``  135.5        263.0    237.9   77.8         273.1    251.4
``rx0_data[229]`` ``u_rx_lane0.capture_data_q[229]$_DFF_P_/CLK``  135.5        236.3    261.5   77.8         259.4    263.7
``rx0_data[228]`` ``u_rx_lane0.capture_data_q[228]$_DFF_P_/CLK``  135.5        243.0    255.5   77.7         263.3    260.4
``rx0_data[227]`` ``u_rx_lane0.capture_data_q[227]$_DFF_P_/CLK``  135.4        240.4    257.8   77.7         261.9    261.6
``rx0_data[226]`` ``u_rx_lane0.capture_data_q[226]$_DFF_P_/CLK``  135.4        240.5    257.7   77.7         261.9    261.6
``rx0_data[225]`` ``u_rx_lane0.capture_data_q[225]$_DFF_P_/CLK``  135.4        243.5    255.1   77.7         263.5    260.3
``rx0_data[224]`` ``u_rx_lane0.capture_data_q[224]$_DFF_P_/CLK``  135.3        242.8    255.7   77.6         263.1    260.6
``rx0_data[223]`` ``u_rx_lane0.capture_data_q[223]$_DFF_P_/CLK``  135.3        264.7    236.4   77.6         274.0    250.7
``rx0_data[222]`` ``u_rx_lane0.capture_data_q[222]$_DFF_P_/CLK``  135.3        266.2    235.1   77.5         274.7    250.1
``rx0_data[221]`` ``u_rx_lane0.capture_data_q[221]$_DFF_P_/CLK``  135.2        264.9    236.3   77.5         273.9    250.7
``rx0_data[220]`` ``u_rx_lane0.capture_data_q[220]$_DFF_P_/CLK``  135.2        261.7    239.2   77.4         272.3    252.2
``rx0_data[219]`` ``u_rx_lane0.capture_data_q[219]$_DFF_P_/CLK``  135.1        261.1    239.7   77.4         271.9    252.6
``rx0_data[218]`` ``u_rx_lane0.capture_data_q[218]$_DFF_P_/CLK``  135.1        263.2    237.8   77.3         273.0    251.7
``rx0_data[217]`` ``u_rx_lane0.capture_data_q[217]$_DFF_P_/CLK``  135.0        261.2    239.7   77.2         271.8    252.7
``rx0_data[216]`` ``u_rx_lane0.capture_data_q[216]$_DFF_P_/CLK``  134.8        261.4    239.6   77.0         271.9    252.7
``rx0_data[215]`` ``u_rx_lane0.capture_data_q[215]$_DFF_P_/CLK``  134.8        259.4    241.3   77.0         270.9    253.6
``rx0_data[214]`` ``u_rx_lane0.capture_data_q[214]$_DFF_P_/CLK``  134.8        263.8    237.4   77.1         273.3    251.5
``rx0_data[213]`` ``u_rx_lane0.capture_data_q[213]$_DFF_P_/CLK``  134.6        259.7    241.2   76.9         271.0    253.5
``rx0_data[212]`` ``u_rx_lane0.capture_data_q[212]$_DFF_P_/CLK``  134.5        265.4    236.1   76.9         274.1    250.8
``rx0_data[211]`` ``u_rx_lane0.capture_data_q[211]$_DFF_P_/CLK``  134.5        262.5    238.6   76.9         272.5    252.2
``rx0_data[210]`` ``u_rx_lane0.capture_data_q[210]$_DFF_P_/CLK``  134.5        265.4    236.1   76.8         274.2    250.8
``rx0_data[209]`` ``u_rx_lane0.capture_data_q[209]$_DFF_P_/CLK``  134.4        263.2    238.1   76.8         272.9    251.9
``rx0_data[208]`` ``u_rx_lane0.capture_data_q[208]$_DFF_P_/CLK``  134.3        263.3    238.0   76.7         272.8    252.0
``rx0_data[207]`` ``u_rx_lane0.capture_data_q[207]$_DFF_P_/CLK``  134.1        265.1    236.5   76.4         273.7    251.4
``rx0_data[206]`` ``u_rx_lane0.capture_data_q[206]$_DFF_P_/CLK``  134.3        264.5    236.9   76.6         273.5    251.5
``rx0_data[205]`` ``u_rx_lane0.capture_data_q[205]$_DFF_P_/CLK``  134.3        266.0    235.6   76.6         274.3    250.8
``rx0_data[204]`` ``u_rx_lane0.capture_data_q[204]$_DFF_P_/CLK``  134.3        265.8    235.7   76.7         274.2    250.8
``rx0_data[203]`` ``u_rx_lane0.capture_data_q[203]$_DFF_P_/CLK``  134.4        264.8    236.7   76.7         273.7    251.3
``rx0_data[202]`` ``u_rx_lane0.capture_data_q[202]$_DFF_P_/CLK``  134.4        263.8    237.6   76.8         273.1    251.7
``rx0_data[201]`` ``u_rx_lane0.capture_data_q[201]$_DFF_P_/CLK``  134.4        264.2    237.1   76.8         273.4    251.5
``rx0_data[200]`` ``u_rx_lane0.capture_data_q[200]$_DFF_P_/CLK``  134.5        261.1    239.9   76.8         271.8    252.9
``rx0_data[199]`` ``u_rx_lane0.capture_data_q[199]$_DFF_P_/CLK``  134.5        263.7    237.6   76.8         273.1    251.7
``rx0_data[198]`` ``u_rx_lane0.capture_data_q[198]$_DFF_P_/CLK``  134.5        264.0    237.4   76.8         273.3    251.6
``rx0_data[197]`` ``u_rx_lane0.capture_data_q[197]$_DFF_P_/CLK``  133.8        265.7    236.0   76.0         273.6    251.5
``rx0_data[196]`` ``u_rx_lane0.capture_data_q[196]$_DFF_P_/CLK``  133.8        261.7    239.6   76.0         271.6    253.2
``rx0_data[195]`` ``u_rx_lane0.capture_data_q[195]$_DFF_P_/CLK``  133.8        264.4    237.2   75.9         273.0    252.0
``rx0_data[194]`` ``u_rx_lane0.capture_data_q[194]$_DFF_P_/CLK``  133.8        265.1    236.5   75.9         273.4    251.7
``rx0_data[193]`` ``u_rx_lane0.capture_data_q[193]$_DFF_P_/CLK``  133.7        264.4    237.2   75.9         273.0    252.0
``rx0_data[192]`` ``u_rx_lane0.capture_data_q[192]$_DFF_P_/CLK``  133.7        262.5    238.9   75.9         271.9    253.0
``rx0_data[191]`` ``u_rx_lane0.capture_data_q[191]$_DFF_P_/CLK``  133.7        264.5    237.1   75.8         273.1    252.0
``rx0_data[190]`` ``u_rx_lane0.capture_data_q[190]$_DFF_P_/CLK``  133.7        264.1    237.5   75.8         272.8    252.3
``rx0_data[189]`` ``u_rx_lane0.capture_data_q[189]$_DFF_P_/CLK``  133.6        264.8    236.9   75.7         273.2    252.0
``rx0_data[188]`` ``u_rx_lane0.capture_data_q[188]$_DFF_P_/CLK``  133.4        263.8    237.8   75.5         272.6    252.5
``rx0_data[187]`` ``u_rx_lane0.capture_data_q[187]$_DFF_P_/CLK``  133.6        263.9    237.7   75.8         272.7    252.4
``rx0_data[186]`` ``u_rx_lane0.capture_data_q[186]$_DFF_P_/CLK``  133.6        262.8    238.7   75.8         272.1    252.9
``rx0_data[185]`` ``u_rx_lane0.capture_data_q[185]$_DFF_P_/CLK``  133.7        265.1    236.6   75.8         273.3    251.8
``rx0_data[184]`` ``u_rx_lane0.capture_data_q[184]$_DFF_P_/CLK``  133.7        260.9    240.3   75.8         271.1    253.7
``rx0_data[183]`` ``u_rx_lane0.capture_data_q[183]$_DFF_P_/CLK``  133.7        265.0    236.6   75.8         273.3    251.8
``rx0_data[182]`` ``u_rx_lane0.capture_data_q[182]$_DFF_P_/CLK``  133.7        266.9    235.0   75.9         274.4    250.9
``rx0_data[181]`` ``u_rx_lane0.capture_data_q[181]$_DFF_P_/CLK``  133.7        266.4    235.4   75.9         274.1    251.1
``rx0_data[180]`` ``u_rx_lane0.capture_data_q[180]$_DFF_P_/CLK``  132.5        264.3    237.7   74.6         272.5    252.9
``rx0_data[179]`` ``u_rx_lane0.capture_data_q[179]$_DFF_P_/CLK``  132.5        264.4    237.6   74.6         272.5    252.9
``rx0_data[178]`` ``u_rx_lane0.capture_data_q[178]$_DFF_P_/CLK``  132.5        266.2    236.0   74.6         273.5    252.1
``rx0_data[177]`` ``u_rx_lane0.capture_data_q[177]$_DFF_P_/CLK``  132.5        265.0    237.1   74.6         272.8    252.7
``rx0_data[176]`` ``u_rx_lane0.capture_data_q[176]$_DFF_P_/CLK``  132.4        264.4    237.7   74.6         272.5    252.9
``rx0_data[175]`` ``u_rx_lane0.capture_data_q[175]$_DFF_P_/CLK``  132.4        263.5    238.5   74.5         272.0    253.4
``rx0_data[174]`` ``u_rx_lane0.capture_data_q[174]$_DFF_P_/CLK``  132.4        264.8    237.3   74.5         272.7    252.8
``rx0_data[173]`` ``u_rx_lane0.capture_data_q[173]$_DFF_P_/CLK``  132.2        263.2    238.8   74.3         271.8    253.7
``rx0_data[172]`` ``u_rx_lane0.capture_data_q[172]$_DFF_P_/CLK``  132.4        262.1    239.7   74.5         271.2    254.1
``rx0_data[171]`` ``u_rx_lane0.capture_data_q[171]$_DFF_P_/CLK``  132.4        264.2    237.8   74.5         272.3    253.1
``rx0_data[170]`` ``u_rx_lane0.capture_data_q[170]$_DFF_P_/CLK``  132.4        263.4    238.6   74.6         272.0    253.4
``rx0_data[169]`` ``u_rx_lane0.capture_data_q[169]$_DFF_P_/CLK``  132.4        263.8    238.2   74.6         272.2    253.2
``rx0_data[168]`` ``u_rx_lane0.capture_data_q[168]$_DFF_P_/CLK``  132.5        264.8    237.3   74.6         272.7    252.7
``rx0_data[167]`` ``u_rx_lane0.capture_data_q[167]$_DFF_P_/CLK``  132.5        264.2    237.8   74.6         272.4    253.0
``rx0_data[166]`` ``u_rx_lane0.capture_data_q[166]$_DFF_P_/CLK``  132.5        263.8    238.2   74.6         272.2    253.2
``rx0_data[165]`` ``u_rx_lane0.capture_data_q[165]$_DFF_P_/CLK``  132.5        264.7    237.3   74.6         272.7    252.7
``rx0_data[164]`` ``u_rx_lane0.capture_data_q[164]$_DFF_P_/CLK``  131.6        262.2    239.8   73.6         270.9    254.6
``rx0_data[163]`` ``u_rx_lane0.capture_data_q[163]$_DFF_P_/CLK``  131.6        261.7    240.3   73.6         270.6    254.9
``rx0_data[162]`` ``u_rx_lane0.capture_data_q[162]$_DFF_P_/CLK``  131.6        262.0    240.0   73.6         270.8    254.8
``rx0_data[161]`` ``u_rx_lane0.capture_data_q[161]$_DFF_P_/CLK``  131.6        264.4    237.9   73.5         271.9    253.7
``rx0_data[160]`` ``u_rx_lane0.capture_data_q[160]$_DFF_P_/CLK``  131.5        260.9    241.0   73.4         270.1    255.4
``rx0_data[159]`` ``u_rx_lane0.capture_data_q[159]$_DFF_P_/CLK``  131.5        261.7    240.4   73.4         270.5    255.0
``rx0_data[158]`` ``u_rx_lane0.capture_data_q[158]$_DFF_P_/CLK``  131.4        261.9    240.2   73.3         270.6    255.0
``rx0_data[157]`` ``u_rx_lane0.capture_data_q[157]$_DFF_P_/CLK``  131.5        260.4    241.5   73.4         269.9    255.6
``rx0_data[156]`` ``u_rx_lane0.capture_data_q[156]$_DFF_P_/CLK``  131.4        261.7    240.4   73.3         270.4    255.1
``rx0_data[155]`` ``u_rx_lane0.capture_data_q[155]$_DFF_P_/CLK``  131.4        260.9    241.1   73.4         270.0    255.5
``rx0_data[154]`` ``u_rx_lane0.capture_data_q[154]$_DFF_P_/CLK``  131.5        261.9    240.2   73.4         270.7    254.9
``rx0_data[153]`` ``u_rx_lane0.capture_data_q[153]$_DFF_P_/CLK``  131.5        262.5    239.6   73.4         271.0    254.6
``rx0_data[152]`` ``u_rx_lane0.capture_data_q[152]$_DFF_P_/CLK``  131.5        261.6    240.5   73.5         270.4    255.1
``rx0_data[151]`` ``u_rx_lane0.capture_data_q[151]$_DFF_P_/CLK``  131.5        262.5    239.6   73.5         271.0    254.6
``rx0_data[150]`` ``u_rx_lane0.capture_data_q[150]$_DFF_P_/CLK``  131.6        262.0    240.0   73.5         270.7    254.8
``rx0_data[149]`` ``u_rx_lane0.capture_data_q[149]$_DFF_P_/CLK``  131.6        262.3    239.8   73.5         270.9    254.7
``rx0_data[148]`` ``u_rx_lane0.capture_data_q[148]$_DFF_P_/CLK``  131.6        262.8    239.4   73.5         271.2    254.4
``rx0_data[147]`` ``u_rx_lane0.capture_data_q[147]$_DFF_P_/CLK``  130.0        263.3    239.5   71.9         270.9    255.3
``rx0_data[146]`` ``u_rx_lane0.capture_data_q[146]$_DFF_P_/CLK``  130.0        262.5    240.1   71.9         270.4    255.6
``rx0_data[145]`` ``u_rx_lane0.capture_data_q[145]$_DFF_P_/CLK``  130.0        261.2    241.3   71.9         269.7    256.2
``rx0_data[144]`` ``u_rx_lane0.capture_data_q[144]$_DFF_P_/CLK``  129.9        263.1    239.6   71.9         270.8    255.4
``rx0_data[143]`` ``u_rx_lane0.capture_data_q[143]$_DFF_P_/CLK``  129.9        262.1    240.5   71.9         270.2    255.8
``rx0_data[142]`` ``u_rx_lane0.capture_data_q[142]$_DFF_P_/CLK``  129.9        261.7    240.9   71.8         270.0    256.1
``rx0_data[141]`` ``u_rx_lane0.capture_data_q[141]$_DFF_P_/CLK``  129.9        262.0    240.7   71.8         270.1    256.0
``rx0_data[140]`` ``u_rx_lane0.capture_data_q[140]$_DFF_P_/CLK``  129.8        261.4    241.2   71.8         269.7    256.3
``rx0_data[139]`` ``u_rx_lane0.capture_data_q[139]$_DFF_P_/CLK``  129.6        260.8    241.8   71.6         269.3    256.8
``rx0_data[138]`` ``u_rx_lane0.capture_data_q[138]$_DFF_P_/CLK``  129.8        260.5    242.1   71.8         269.3    256.7
``rx0_data[137]`` ``u_rx_lane0.capture_data_q[137]$_DFF_P_/CLK``  129.9        260.8    241.7   71.8         269.4    256.6
``rx0_data[136]`` ``u_rx_lane0.capture_data_q[136]$_DFF_P_/CLK``  129.9        261.8    240.8   71.8         270.0    256.1
``rx0_data[135]`` ``u_rx_lane0.capture_data_q[135]$_DFF_P_/CLK``  129.9        263.4    239.4   71.9         270.9    255.3
``rx0_data[134]`` ``u_rx_lane0.capture_data_q[134]$_DFF_P_/CLK``  129.9        262.6    240.1   71.9         270.5    255.6
``rx0_data[133]`` ``u_rx_lane0.capture_data_q[133]$_DFF_P_/CLK``  129.9        262.0    240.6   71.9         270.1    255.9
``rx0_data[132]`` ``u_rx_lane0.capture_data_q[132]$_DFF_P_/CLK``  130.0        262.5    240.2   71.9         270.4    255.7
``rx0_data[131]`` ``u_rx_lane0.capture_data_q[131]$_DFF_P_/CLK``  131.1        263.7    238.7   73.1         271.5    254.3
``rx0_data[130]`` ``u_rx_lane0.capture_data_q[130]$_DFF_P_/CLK``  131.1        263.4    238.9   73.1         271.3    254.4
``rx0_data[129]`` ``u_rx_lane0.capture_data_q[129]$_DFF_P_/CLK``  131.1        263.2    239.1   73.1         271.2    254.5
``rx0_data[128]`` ``u_rx_lane0.capture_data_q[128]$_DFF_P_/CLK``  131.1        264.1    238.3   73.0         271.7    254.1
``rx0_data[127]`` ``u_rx_lane0.capture_data_q[127]$_DFF_P_/CLK``  131.1        264.1    238.3   73.0         271.7    254.1
``rx0_data[126]`` ``u_rx_lane0.capture_data_q[126]$_DFF_P_/CLK``  131.1        263.6    238.7   73.0         271.4    254.4
``rx0_data[125]`` ``u_rx_lane0.capture_data_q[125]$_DFF_P_/CLK``  131.0        263.6    238.8   73.0         271.4    254.4
``rx0_data[124]`` ``u_rx_lane0.capture_data_q[124]$_DFF_P_/CLK``  131.0        263.9    238.5   72.9         271.5    254.3
``rx0_data[123]`` ``u_rx_lane0.capture_data_q[123]$_DFF_P_/CLK``  131.0        263.7    238.7   72.9         271.4    254.4
``rx0_data[122]`` ``u_rx_lane0.capture_data_q[122]$_DFF_P_/CLK``  131.0        264.5    238.0   72.9         271.9    254.1
``rx0_data[121]`` ``u_rx_lane0.capture_data_q[121]$_DFF_P_/CLK``  131.0        264.6    237.9   72.9         271.9    254.0
``rx0_data[120]`` ``u_rx_lane0.capture_data_q[120]$_DFF_P_/CLK``  131.0        265.4    237.1   73.0         272.4    253.5
``rx0_data[119]`` ``u_rx_lane0.capture_data_q[119]$_DFF_P_/CLK``  131.0        264.3    238.2   73.0         271.7    254.1
``rx0_data[118]`` ``u_rx_lane0.capture_data_q[118]$_DFF_P_/CLK``  131.1        264.8    237.7   73.0         272.1    253.8
``rx0_data[117]`` ``u_rx_lane0.capture_data_q[117]$_DFF_P_/CLK``  131.1        265.1    237.5   73.0         272.2    253.7
``rx0_data[116]`` ``u_rx_lane0.capture_data_q[116]$_DFF_P_/CLK``  131.1        263.8    238.6   73.0         271.5    254.3
``rx0_data[115]`` ``u_rx_lane0.capture_data_q[115]$_DFF_P_/CLK``  131.1        265.0    237.5   73.0         272.2    253.7
``rx0_data[114]`` ``u_rx_lane0.capture_data_q[114]$_DFF_P_/CLK``  132.1        265.3    236.9   74.3         272.8    252.7
``rx0_data[113]`` ``u_rx_lane0.capture_data_q[113]$_DFF_P_/CLK``  132.1        266.0    236.3   74.3         273.3    252.3
``rx0_data[112]`` ``u_rx_lane0.capture_data_q[112]$_DFF_P_/CLK``  132.1        265.4    236.8   74.3         273.0    252.6
``rx0_data[111]`` ``u_rx_lane0.capture_data_q[111]$_DFF_P_/CLK``  132.1        266.0    236.3   74.3         273.3    252.4
``rx0_data[110]`` ``u_rx_lane0.capture_data_q[110]$_DFF_P_/CLK``  132.1        264.8    237.3   74.2         272.6    252.9
``rx0_data[109]`` ``u_rx_lane0.capture_data_q[109]$_DFF_P_/CLK``  132.0        265.2    237.0   74.2         272.8    252.8
``rx0_data[108]`` ``u_rx_lane0.capture_data_q[108]$_DFF_P_/CLK``  132.0        266.5    235.8   74.2         273.5    252.2
``rx0_data[107]`` ``u_rx_lane0.capture_data_q[107]$_DFF_P_/CLK``  132.0        266.3    236.0   74.2         273.4    252.3
``rx0_data[106]`` ``u_rx_lane0.capture_data_q[106]$_DFF_P_/CLK``  132.1        265.4    236.8   74.2         272.9    252.7
``rx0_data[105]`` ``u_rx_lane0.capture_data_q[105]$_DFF_P_/CLK``  132.1        265.1    237.1   74.3         272.7    252.8
``rx0_data[104]`` ``u_rx_lane0.capture_data_q[104]$_DFF_P_/CLK``  132.1        266.5    235.8   74.3         273.6    252.1
``rx0_data[103]`` ``u_rx_lane0.capture_data_q[103]$_DFF_P_/CLK``  132.1        264.9    237.3   74.3         272.7    252.8
``rx0_data[102]`` ``u_rx_lane0.capture_data_q[102]$_DFF_P_/CLK``  132.2        265.7    236.6   74.4         273.1    252.5
``rx0_data[101]`` ``u_rx_lane0.capture_data_q[101]$_DFF_P_/CLK``  132.2        265.1    237.0   74.4         272.9    252.7
``rx0_data[100]`` ``u_rx_lane0.capture_data_q[100]$_DFF_P_/CLK``  132.2        266.4    235.9   74.4         273.5    252.1
``rx0_data[99]``  ``u_rx_lane0.capture_data_q[99]$_DFF_P_/CLK``   132.2        265.3    236.8   74.4         273.0    252.6
``rx0_data[98]``  ``u_rx_lane0.capture_data_q[98]$_DFF_P_/CLK``   134.0        267.2    234.5   76.2         274.7    250.3
``rx0_data[97]``  ``u_rx_lane0.capture_data_q[97]$_DFF_P_/CLK``   134.0        267.4    234.4   76.2         274.8    250.3
``rx0_data[96]``  ``u_rx_lane0.capture_data_q[96]$_DFF_P_/CLK``   134.0        267.6    234.2   76.2         274.9    250.2
``rx0_data[95]``  ``u_rx_lane0.capture_data_q[95]$_DFF_P_/CLK``   134.0        267.9    233.9   76.2         275.1    250.1
``rx0_data[94]``  ``u_rx_lane0.capture_data_q[94]$_DFF_P_/CLK``   133.9        268.0    233.9   76.2         275.1    250.1
``rx0_data[93]``  ``u_rx_lane0.capture_data_q[93]$_DFF_P_/CLK``   133.9        268.3    233.6   76.1         275.3    249.9
``rx0_data[92]``  ``u_rx_lane0.capture_data_q[92]$_DFF_P_/CLK``   133.9        266.7    235.0   76.1         274.4    250.7
``rx0_data[91]``  ``u_rx_lane0.capture_data_q[91]$_DFF_P_/CLK``   133.9        267.4    234.4   76.1         274.7    250.4
``rx0_data[90]``  ``u_rx_lane0.capture_data_q[90]$_DFF_P_/CLK``   133.8        267.5    234.3   76.0         274.8    250.4
``rx0_data[89]``  ``u_rx_lane0.capture_data_q[89]$_DFF_P_/CLK``   133.8        267.3    234.6   76.0         274.7    250.5
``rx0_data[88]``  ``u_rx_lane0.capture_data_q[88]$_DFF_P_/CLK``   133.7        266.8    235.0   75.9         274.3    250.8
``rx0_data[87]``  ``u_rx_lane0.capture_data_q[87]$_DFF_P_/CLK``   133.8        265.5    236.2   76.0         273.6    251.4
``rx0_data[86]``  ``u_rx_lane0.capture_data_q[86]$_DFF_P_/CLK``   133.8        265.3    236.3   76.0         273.5    251.5
``rx0_data[85]``  ``u_rx_lane0.capture_data_q[85]$_DFF_P_/CLK``   133.8        265.2    236.4   76.0         273.5    251.5
``rx0_data[84]``  ``u_rx_lane0.capture_data_q[84]$_DFF_P_/CLK``   133.8        265.1    236.5   76.0         273.4    251.5
``rx0_data[83]``  ``u_rx_lane0.capture_data_q[83]$_DFF_P_/CLK``   133.8        265.6    236.1   76.1         273.7    251.3
``rx0_data[82]``  ``u_rx_lane0.capture_data_q[82]$_DFF_P_/CLK``   133.8        266.1    235.6   76.1         274.0    251.0
``rx0_data[81]``  ``u_rx_lane0.capture_data_q[81]$_DFF_P_/CLK``   134.1        264.7    236.8   76.5         273.5    251.4
``rx0_data[80]``  ``u_rx_lane0.capture_data_q[80]$_DFF_P_/CLK``   134.1        266.2    235.4   76.5         274.4    250.7
``rx0_data[79]``  ``u_rx_lane0.capture_data_q[79]$_DFF_P_/CLK``   134.1        265.1    236.4   76.5         273.8    251.2
``rx0_data[78]``  ``u_rx_lane0.capture_data_q[78]$_DFF_P_/CLK``   134.1        264.4    237.0   76.4         273.3    251.6
``rx0_data[77]``  ``u_rx_lane0.capture_data_q[77]$_DFF_P_/CLK``   134.0        266.0    235.6   76.4         274.2    250.8
``rx0_data[76]``  ``u_rx_lane0.capture_data_q[76]$_DFF_P_/CLK``   134.0        265.8    235.8   76.4         274.0    251.0
``rx0_data[75]``  ``u_rx_lane0.capture_data_q[75]$_DFF_P_/CLK``   134.0        265.3    236.3   76.4         273.7    251.3
``rx0_data[74]``  ``u_rx_lane0.capture_data_q[74]$_DFF_P_/CLK``   133.9        266.3    235.4   76.3         274.3    250.8
``rx0_data[73]``  ``u_rx_lane0.capture_data_q[73]$_DFF_P_/CLK``   134.0        265.8    235.9   76.4         274.0    251.0
``rx0_data[72]``  ``u_rx_lane0.capture_data_q[72]$_DFF_P_/CLK``   134.0        265.9    235.7   76.4         274.1    250.9
``rx0_data[71]``  ``u_rx_lane0.capture_data_q[71]$_DFF_P_/CLK``   134.1        265.0    236.5   76.4         273.6    251.4
``rx0_data[70]``  ``u_rx_lane0.capture_data_q[70]$_DFF_P_/CLK``   134.1        266.6    235.1   76.5         274.5    250.6
``rx0_data[69]``  ``u_rx_lane0.capture_data_q[69]$_DFF_P_/CLK``   134.1        265.9    235.7   76.5         274.2    250.9
``rx0_data[68]``  ``u_rx_lane0.capture_data_q[68]$_DFF_P_/CLK``   134.1        266.5    235.1   76.5         274.5    250.5
``rx0_data[67]``  ``u_rx_lane0.capture_data_q[67]$_DFF_P_/CLK``   134.1        263.2    238.0   76.5         272.5    252.2
``rx0_data[66]``  ``u_rx_lane0.capture_data_q[66]$_DFF_P_/CLK``   134.1        265.1    236.4   76.5         273.8    251.2
``rx0_data[65]``  ``u_rx_lane0.capture_data_q[65]$_DFF_P_/CLK``   135.2        243.3    255.3   77.6         263.3    260.4
``rx0_data[64]``  ``u_rx_lane0.capture_data_q[64]$_DFF_P_/CLK``   135.2        245.7    253.1   77.6         264.7    259.2
``rx0_data[63]``  ``u_rx_lane0.capture_data_q[63]$_DFF_P_/CLK``   135.2        244.7    254.0   77.5         264.2    259.7
``rx0_data[62]``  ``u_rx_lane0.capture_data_q[62]$_DFF_P_/CLK``   135.2        244.3    254.4   77.5         263.8    260.0
``rx0_data[61]``  ``u_rx_lane0.capture_data_q[61]$_DFF_P_/CLK``   135.2        242.5    256.0   77.5         262.8    260.8
``rx0_data[60]``  ``u_rx_lane0.capture_data_q[60]$_DFF_P_/CLK``   135.1        245.1    253.7   77.5         264.3    259.6
``rx0_data[59]``  ``u_rx_lane0.capture_data_q[59]$_DFF_P_/CLK``   135.1        244.5    254.2   77.4         263.9    259.9
``rx0_data[58]``  ``u_rx_lane0.capture_data_q[58]$_DFF_P_/CLK``   135.1        245.2    253.6   77.4         264.3    259.6
``rx0_data[57]``  ``u_rx_lane0.capture_data_q[57]$_DFF_P_/CLK``   135.0        244.3    254.4   77.4         263.8    260.1
``rx0_data[56]``  ``u_rx_lane0.capture_data_q[56]$_DFF_P_/CLK``   135.1        235.8    262.0   77.4         259.0    264.2
``rx0_data[55]``  ``u_rx_lane0.capture_data_q[55]$_DFF_P_/CLK``   135.1        234.9    262.8   77.4         258.5    264.6
``rx0_data[54]``  ``u_rx_lane0.capture_data_q[54]$_DFF_P_/CLK``   135.1        241.6    256.8   77.5         262.3    261.3
``rx0_data[53]``  ``u_rx_lane0.capture_data_q[53]$_DFF_P_/CLK``   135.1        240.9    257.4   77.5         261.9    261.6
``rx0_data[52]``  ``u_rx_lane0.capture_data_q[52]$_DFF_P_/CLK``   135.2        239.2    258.9   77.5         261.0    262.4
``rx0_data[51]``  ``u_rx_lane0.capture_data_q[51]$_DFF_P_/CLK``   135.2        243.1    255.5   77.5         263.2    260.5
``rx0_data[50]``  ``u_rx_lane0.capture_data_q[50]$_DFF_P_/CLK``   135.2        244.4    254.2   77.5         263.9    259.8
``rx0_data[49]``  ``u_rx_lane0.capture_data_q[49]$_DFF_P_/CLK``   135.2        242.7    255.8   77.5         262.9    260.7
``rx0_data[48]``  ``u_rx_lane0.capture_data_q[48]$_DFF_P_/CLK``   135.7        243.4    255.0   78.2         263.7    259.9
``rx0_data[47]``  ``u_rx_lane0.capture_data_q[47]$_DFF_P_/CLK``   135.7        244.5    254.0   78.2         264.4    259.3
``rx0_data[46]``  ``u_rx_lane0.capture_data_q[46]$_DFF_P_/CLK``   135.7        241.9    256.3   78.2         262.9    260.6
``rx0_data[45]``  ``u_rx_lane0.capture_data_q[45]$_DFF_P_/CLK``   135.6        245.6    253.1   78.2         265.0    258.8
``rx0_data[44]``  ``u_rx_lane0.capture_data_q[44]$_DFF_P_/CLK``   135.6        242.6    255.8   78.1         263.3    260.2
``rx0_data[43]``  ``u_rx_lane0.capture_data_q[43]$_DFF_P_/CLK``   135.6        245.1    253.5   78.1         264.7    259.0
``rx0_data[42]``  ``u_rx_lane0.capture_data_q[42]$_DFF_P_/CLK``   135.6        245.3    253.4   78.1         264.7    259.0
``rx0_data[41]``  ``u_rx_lane0.capture_data_q[41]$_DFF_P_/CLK``   135.5        244.8    253.8   78.0         264.3    259.3
``rx0_data[40]``  ``u_rx_lane0.capture_data_q[40]$_DFF_P_/CLK``   135.5        245.4    253.3   78.0         264.7    259.1
``rx0_data[39]``  ``u_rx_lane0.capture_data_q[39]$_DFF_P_/CLK``   135.5        245.2    253.5   78.0         264.6    259.2
``rx0_data[38]``  ``u_rx_lane0.capture_data_q[38]$_DFF_P_/CLK``   135.5        245.2    253.4   78.0         264.7    259.1
``rx0_data[37]``  ``u_rx_lane0.capture_data_q[37]$_DFF_P_/CLK``   135.5        245.1    253.6   78.1         264.6    259.1
``rx0_data[36]``  ``u_rx_lane0.capture_data_q[36]$_DFF_P_/CLK``   135.6        246.0    252.8   78.1         265.1    258.7
``rx0_data[35]``  ``u_rx_lane0.capture_data_q[35]$_DFF_P_/CLK``   135.6        246.1    252.7   78.1         265.1    258.7
``rx0_data[34]``  ``u_rx_lane0.capture_data_q[34]$_DFF_P_/CLK``   135.6        244.7    253.9   78.1         264.4    259.3
``rx0_data[33]``  ``u_rx_lane0.capture_data_q[33]$_DFF_P_/CLK``   135.6        244.0    254.5   78.1         263.9    259.7
``rx0_data[32]``  ``u_rx_lane0.capture_data_q[32]$_DFF_P_/CLK``   136.1        244.7    253.6   78.5         264.5    259.0
``rx0_data[31]``  ``u_rx_lane0.capture_data_q[31]$_DFF_P_/CLK``   136.1        244.8    253.6   78.5         264.5    259.0
``rx0_data[30]``  ``u_rx_lane0.capture_data_q[30]$_DFF_P_/CLK``   136.1        245.2    253.2   78.5         264.8    258.8
``rx0_data[29]``  ``u_rx_lane0.capture_data_q[29]$_DFF_P_/CLK``   136.0        245.4    253.1   78.5         264.8    258.8
``rx0_data[28]``  ``u_rx_lane0.capture_data_q[28]$_DFF_P_/CLK``   136.0        246.4    252.2   78.5         265.4    258.3
``rx0_data[27]``  ``u_rx_lane0.capture_data_q[27]$_DFF_P_/CLK``   136.0        246.3    252.3   78.5         265.4    258.3
``rx0_data[26]``  ``u_rx_lane0.capture_data_q[26]$_DFF_P_/CLK``   136.0        246.8    251.9   78.4         265.6    258.1
``rx0_data[25]``  ``u_rx_lane0.capture_data_q[25]$_DFF_P_/CLK``   135.9        245.5    253.0   78.4         264.9    258.8
``rx0_data[24]``  ``u_rx_lane0.capture_data_q[24]$_DFF_P_/CLK``   135.9        246.6    252.0   78.3         265.5    258.3
``rx0_data[23]``  ``u_rx_lane0.capture_data_q[23]$_DFF_P_/CLK``   135.9        246.7    252.0   78.3         265.5    258.3
``rx0_data[22]``  ``u_rx_lane0.capture_data_q[22]$_DFF_P_/CLK``   135.8        246.2    252.4   78.3         265.2    258.6
``rx0_data[21]``  ``u_rx_lane0.capture_data_q[21]$_DFF_P_/CLK``   135.9        248.3    250.5   78.3         266.4    257.5
``rx0_data[20]``  ``u_rx_lane0.capture_data_q[20]$_DFF_P_/CLK``   135.9        247.0    251.7   78.3         265.7    258.1
``rx0_data[19]``  ``u_rx_lane0.capture_data_q[19]$_DFF_P_/CLK``   135.9        247.2    251.5   78.4         265.8    258.0
``rx0_data[18]``  ``u_rx_lane0.capture_data_q[18]$_DFF_P_/CLK``   135.9        247.9    250.9   78.4         266.2    257.6
``rx0_data[17]``  ``u_rx_lane0.capture_data_q[17]$_DFF_P_/CLK``   135.9        246.4    252.2   78.4         265.4    258.3
``rx0_data[16]``  ``u_rx_lane0.capture_data_q[16]$_DFF_P_/CLK``   135.9        247.3    251.4   78.4         265.9    257.9
``rx0_data[15]``  ``u_rx_lane0.capture_data_q[15]$_DFF_P_/CLK``   135.8        246.3    252.4   78.4         265.5    258.3
``rx0_data[14]``  ``u_rx_lane0.capture_data_q[14]$_DFF_P_/CLK``   135.8        245.8    252.8   78.4         265.1    258.6
``rx0_data[13]``  ``u_rx_lane0.capture_data_q[13]$_DFF_P_/CLK``   135.8        245.5    253.1   78.4         265.0    258.7
``rx0_data[12]``  ``u_rx_lane0.capture_data_q[12]$_DFF_P_/CLK``   135.7        245.5    253.1   78.4         265.0    258.7
``rx0_data[11]``  ``u_rx_lane0.capture_data_q[11]$_DFF_P_/CLK``   135.7        245.8    252.9   78.4         265.1    258.6
``rx0_data[10]``  ``u_rx_lane0.capture_data_q[10]$_DFF_P_/CLK``   135.7        245.4    253.2   78.3         264.9    258.8
``rx0_data[9]``   ``u_rx_lane0.capture_data_q[9]$_DFF_P_/CLK``    135.7        246.7    252.1   78.3         265.6    258.2
``rx0_data[8]``   ``u_rx_lane0.capture_data_q[8]$_DFF_P_/CLK``    135.6        245.9    252.7   78.3         265.1    258.6
``rx0_data[7]``   ``u_rx_lane0.capture_data_q[7]$_DFF_P_/CLK``    135.6        247.6    251.2   78.2         266.0    257.9
``rx0_data[6]``   ``u_rx_lane0.capture_data_q[6]$_DFF_P_/CLK``    135.6        247.6    251.2   78.2         266.0    257.9
``rx0_data[5]``   ``u_rx_lane0.capture_data_q[5]$_DFF_P_/CLK``    135.6        246.4    252.3   78.2         265.4    258.4
``rx0_data[4]``   ``u_rx_lane0.capture_data_q[4]$_DFF_P_/CLK``    135.6        247.8    251.0   78.2         266.2    257.7
``rx0_data[3]``   ``u_rx_lane0.capture_data_q[3]$_DFF_P_/CLK``    135.6        244.9    253.7   78.3         264.6    259.1
``rx0_data[2]``   ``u_rx_lane0.capture_data_q[2]$_DFF_P_/CLK``    135.7        244.3    254.2   78.3         264.3    259.3
``rx0_data[1]``   ``u_rx_lane0.capture_data_q[1]$_DFF_P_/CLK``    135.7        247.2    251.6   78.3         265.9    258.0
``rx0_data[0]``   ``u_rx_lane0.capture_data_q[0]$_DFF_P_/CLK``    135.7        247.8    251.0   78.3         266.2    257.7
``rx0_ctrl[7]``   ``u_rx_lane0.capture_ctrl_q[7]$_SDFF_PN0_/CLK`` 136.0        245.7    252.9   78.2         264.7    259.0
``rx0_ctrl[6]``   ``u_rx_lane0.capture_ctrl_q[6]$_SDFF_PN0_/CLK`` 135.9        245.1    253.5   78.2         264.4    259.3
``rx0_ctrl[5]``   ``u_rx_lane0.capture_ctrl_q[5]$_SDFF_PN0_/CLK`` 136.0        243.0    255.4   78.2         263.3    260.3
``rx0_ctrl[4]``   ``u_rx_lane0.capture_ctrl_q[4]$_SDFF_PN0_/CLK`` 135.9        242.9    255.5   78.2         263.3    260.4
``rx0_ctrl[3]``   ``u_rx_lane0.capture_ctrl_q[3]$_SDFF_PN0_/CLK`` 135.9        241.7    256.5   78.1         262.6    261.0
``rx0_ctrl[2]``   ``u_rx_lane0.capture_ctrl_q[2]$_SDFF_PN0_/CLK`` 135.8        240.1    258.0   78.1         261.7    261.8
``rx0_ctrl[1]``   ``u_rx_lane0.capture_ctrl_q[1]$_SDFF_PN0_/CLK`` 135.8        263.4    237.4   78.0         273.5    251.2
``rx0_ctrl[0]``   ``u_rx_lane0.write_enable$_SDFF_PN0_/CLK``      135.8        264.3    236.6   78.1         273.9    250.8
================= =============================================== ============ ======== ======= ============ ======== =======

3.2 RX lane 1
-------------

The capture register, insertion and window slacks of each pin of RX lane 1
are given below in ps.

================= =============================================== ============ ======== ======= ============ ======== =======
Pin               Capture clock pin                               SS insertion SS setup SS hold FF insertion FF setup FF hold
================= =============================================== ============ ======== ======= ============ ======== =======
``rx1_data[255]`` ``u_rx_lane1.capture_data_q[255]$_DFF_P_/CLK``  134.6        268.1    233.4   77.6         276.1    248.8
``rx1_data[254]`` ``u_rx_lane1.capture_data_q[254]$_DFF_P_/CLK``  134.7        268.0    233.6   77.7         276.1    248.8
``rx1_data[253]`` ``u_rx_lane1.capture_data_q[253]$_DFF_P_/CLK``  134.7        267.4    234.1   77.7         275.8    249.1
``rx1_data[252]`` ``u_rx_lane1.capture_data_q[252]$_DFF_P_/CLK``  134.7        267.5    234.0   77.8         275.9    249.0
``rx1_data[251]`` ``u_rx_lane1.capture_data_q[251]$_DFF_P_/CLK``  134.8        267.0    234.4   77.8         275.6    249.2
``rx1_data[250]`` ``u_rx_lane1.capture_data_q[250]$_DFF_P_/CLK``  134.8        265.1    236.1   77.8         274.6    250.1
``rx1_data[249]`` ``u_rx_lane1.capture_data_q[249]$_DFF_P_/CLK``  134.8        264.3    236.8   77.8         274.2    250.4
``rx1_data[248]`` ``u_rx_lane1.capture_data_q[248]$_DFF_P_/CLK``  134.8        263.4    237.6   77.8         273.7    250.9
``rx1_data[247]`` ``u_rx_lane1.capture_data_q[247]$_DFF_P_/CLK``  134.8        264.3    236.8   77.8         274.1    250.5
``rx1_data[246]`` ``u_rx_lane1.capture_data_q[246]$_DFF_P_/CLK``  134.2        261.9    239.1   77.4         272.8    251.8
``rx1_data[245]`` ``u_rx_lane1.capture_data_q[245]$_DFF_P_/CLK``  134.2        262.6    238.5   77.4         273.1    251.5
``rx1_data[244]`` ``u_rx_lane1.capture_data_q[244]$_DFF_P_/CLK``  134.2        260.9    240.0   77.4         272.2    252.3
``rx1_data[243]`` ``u_rx_lane1.capture_data_q[243]$_DFF_P_/CLK``  134.2        260.8    240.1   77.4         272.1    252.4
``rx1_data[242]`` ``u_rx_lane1.capture_data_q[242]$_DFF_P_/CLK``  134.2        261.2    239.7   77.3         272.3    252.3
``rx1_data[241]`` ``u_rx_lane1.capture_data_q[241]$_DFF_P_/CLK``  134.2        262.1    238.9   77.3         272.7    251.9
``rx1_data[240]`` ``u_rx_lane1.capture_data_q[240]$_DFF_P_/CLK``  134.1        260.8    240.2   77.3         272.1    252.5
``rx1_data[239]`` ``u_rx_lane1.capture_data_q[239]$_DFF_P_/CLK``  134.1        261.1    239.9   77.2         272.2    252.4
``rx1_data[238]`` ``u_rx_lane1.capture_data_q[238]$_DFF_P_/CLK``  134.0        259.9    241.0   77.2         271.6    252.9
``rx1_data[237]`` ``u_rx_lane1.capture_data_q[237]$_DFF_P_/CLK``  134.0        258.9    241.9   77.1         271.1    253.5
``rx1_data[236]`` ``u_rx_lane1.capture_data_q[236]$_DFF_P_/CLK``  133.8        258.8    242.1   76.9         270.9    253.7
``rx1_data[235]`` ``u_rx_lane1.capture_data_q[235]$_DFF_P_/CLK``  133.9        257.7    243.0   77.1         270.3    254.1
``rx1_data[234]`` ``u_rx_lane1.capture_data_q[234]$_DFF_P_/CLK``  134.0        259.1    241.7   77.1         271.2    253.4
``rx1_data[233]`` ``u_rx_lane1.capture_data_q[233]$_DFF_P_/CLK``  134.0        260.4    240.5   77.1         271.8    252.8
``rx1_data[232]`` ``u_rx_lane1.capture_data_q[232]$_DFF_P_/CLK``  134.0        257.5    243.2   77.1         270.2    254.2
``rx1_data[231]`` ``u_rx_lane1.capture_data_q[231]$_DFF_P_/CLK``  134.0        258.2    242.6   77.1         270.7    253.8
``rx1_data[230]`` ``u_rx_lane1.capture_data_q[230]$_DFF_P_/CLK``  134.6        259.6    241.1   77.5         271.6    252.8
``rx1_data[229]`` ``u_rx_lane1.capture_data_q[229]$_DFF_P_/CLK``  134.6        260.6    240.2   77.5         271.9    252.5
``rx1_data[228]`` ``u_rx_lane1.capture_data_q[228]$_DFF_P_/CLK``  134.5        259.6    241.1   77.5         271.4    252.9
``rx1_data[227]`` ``u_rx_lane1.capture_data_q[227]$_DFF_P_/CLK``  134.5        260.0    240.7   77.4         271.6    252.8
``rx1_data[226]`` ``u_rx_lane1.capture_data_q[226]$_DFF_P_/CLK``  134.5        260.9    239.9   77.4         272.1    252.3
``rx1_data[225]`` ``u_rx_lane1.capture_data_q[225]$_DFF_P_/CLK``  134.5        261.2    239.7   77.4         272.3    252.2
``rx1_data[224]`` ``u_rx_lane1.capture_data_q[224]$_DFF_P_/CLK``  134.4        260.1    240.7   77.3         271.5    252.9
``rx1_data[223]`` ``u_rx_lane1.capture_data_q[223]$_DFF_P_/CLK``  134.5        261.0    239.9   77.4         272.0    252.4
``rx1_data[222]`` ``u_rx_lane1.capture_data_q[222]$_DFF_P_/CLK``  134.4        261.6    239.4   77.2         272.3    252.2
``rx1_data[221]`` ``u_rx_lane1.capture_data_q[221]$_DFF_P_/CLK``  134.2        261.9    239.2   77.0         272.5    252.2
``rx1_data[220]`` ``u_rx_lane1.capture_data_q[220]$_DFF_P_/CLK``  134.4        262.6    238.5   77.2         273.0    251.7
``rx1_data[219]`` ``u_rx_lane1.capture_data_q[219]$_DFF_P_/CLK``  134.4        262.8    238.3   77.3         273.1    251.6
``rx1_data[218]`` ``u_rx_lane1.capture_data_q[218]$_DFF_P_/CLK``  134.4        262.6    238.5   77.3         273.0    251.6
``rx1_data[217]`` ``u_rx_lane1.capture_data_q[217]$_DFF_P_/CLK``  134.4        263.3    237.8   77.3         273.4    251.3
``rx1_data[216]`` ``u_rx_lane1.capture_data_q[216]$_DFF_P_/CLK``  134.5        263.3    237.8   77.3         273.4    251.3
``rx1_data[215]`` ``u_rx_lane1.capture_data_q[215]$_DFF_P_/CLK``  134.5        264.2    237.0   77.4         273.9    250.8
``rx1_data[214]`` ``u_rx_lane1.capture_data_q[214]$_DFF_P_/CLK``  134.5        265.3    236.1   77.4         274.5    250.3
``rx1_data[213]`` ``u_rx_lane1.capture_data_q[213]$_DFF_P_/CLK``  133.1        286.7    217.3   76.2         284.8    241.1
``rx1_data[212]`` ``u_rx_lane1.capture_data_q[212]$_DFF_P_/CLK``  133.1        287.1    217.0   76.2         285.0    240.9
``rx1_data[211]`` ``u_rx_lane1.capture_data_q[211]$_DFF_P_/CLK``  133.1        288.6    215.8   76.2         285.7    240.4
``rx1_data[210]`` ``u_rx_lane1.capture_data_q[210]$_DFF_P_/CLK``  133.1        287.8    216.4   76.2         285.3    240.7
``rx1_data[209]`` ``u_rx_lane1.capture_data_q[209]$_DFF_P_/CLK``  133.1        288.1    216.2   76.2         285.5    240.6
``rx1_data[208]`` ``u_rx_lane1.capture_data_q[208]$_DFF_P_/CLK``  132.9        288.9    215.6   76.0         285.8    240.4
``rx1_data[207]`` ``u_rx_lane1.capture_data_q[207]$_DFF_P_/CLK``  133.1        288.3    216.0   76.2         285.6    240.5
``rx1_data[206]`` ``u_rx_lane1.capture_data_q[206]$_DFF_P_/CLK``  133.1        287.5    216.6   76.2         285.2    240.7
``rx1_data[205]`` ``u_rx_lane1.capture_data_q[205]$_DFF_P_/CLK``  133.2        287.8    216.4   76.3         285.4    240.6
``rx1_data[204]`` ``u_rx_lane1.capture_data_q[204]$_DFF_P_/CLK``  133.2        287.7    216.5   76.3         285.4    240.6
``rx1_data[203]`` ``u_rx_lane1.capture_data_q[203]$_DFF_P_/CLK``  133.3        288.3    216.0   76.4         285.7    240.3
``rx1_data[202]`` ``u_rx_lane1.capture_data_q[202]$_DFF_P_/CLK``  133.3        288.3    216.0   76.4         285.6    240.3
``rx1_data[201]`` ``u_rx_lane1.capture_data_q[201]$_DFF_P_/CLK``  133.3        289.1    215.2   76.4         286.1    239.9
``rx1_data[200]`` ``u_rx_lane1.capture_data_q[200]$_DFF_P_/CLK``  133.3        289.0    215.3   76.5         286.0    240.0
``rx1_data[199]`` ``u_rx_lane1.capture_data_q[199]$_DFF_P_/CLK``  133.3        288.7    215.6   76.5         285.9    240.1
``rx1_data[198]`` ``u_rx_lane1.capture_data_q[198]$_DFF_P_/CLK``  133.3        288.7    215.6   76.5         285.9    240.1
``rx1_data[197]`` ``u_rx_lane1.capture_data_q[197]$_DFF_P_/CLK``  132.9        289.7    214.9   75.7         285.9    240.2
``rx1_data[196]`` ``u_rx_lane1.capture_data_q[196]$_DFF_P_/CLK``  132.9        288.2    216.2   75.7         285.1    240.9
``rx1_data[195]`` ``u_rx_lane1.capture_data_q[195]$_DFF_P_/CLK``  132.9        288.2    216.2   75.7         285.1    240.9
``rx1_data[194]`` ``u_rx_lane1.capture_data_q[194]$_DFF_P_/CLK``  132.8        287.5    216.8   75.7         284.8    241.3
``rx1_data[193]`` ``u_rx_lane1.capture_data_q[193]$_DFF_P_/CLK``  132.8        287.9    216.5   75.6         284.9    241.1
``rx1_data[192]`` ``u_rx_lane1.capture_data_q[192]$_DFF_P_/CLK``  132.8        286.6    217.5   75.6         284.3    241.7
``rx1_data[191]`` ``u_rx_lane1.capture_data_q[191]$_DFF_P_/CLK``  132.8        287.8    216.6   75.6         284.8    241.2
``rx1_data[190]`` ``u_rx_lane1.capture_data_q[190]$_DFF_P_/CLK``  132.7        286.0    218.0   75.5         284.0    241.9
``rx1_data[189]`` ``u_rx_lane1.capture_data_q[189]$_DFF_P_/CLK``  132.7        287.7    216.7   75.4         284.7    241.4
``rx1_data[188]`` ``u_rx_lane1.capture_data_q[188]$_DFF_P_/CLK``  132.6        287.3    217.1   75.4         284.5    241.6
``rx1_data[187]`` ``u_rx_lane1.capture_data_q[187]$_DFF_P_/CLK``  132.6        287.4    217.1   75.4         284.4    241.6
``rx1_data[186]`` ``u_rx_lane1.capture_data_q[186]$_DFF_P_/CLK``  132.6        287.3    217.1   75.4         284.4    241.6
``rx1_data[185]`` ``u_rx_lane1.capture_data_q[185]$_DFF_P_/CLK``  132.6        287.3    217.0   75.4         284.6    241.5
``rx1_data[184]`` ``u_rx_lane1.capture_data_q[184]$_DFF_P_/CLK``  132.6        286.9    217.3   75.4         284.4    241.7
``rx1_data[183]`` ``u_rx_lane1.capture_data_q[183]$_DFF_P_/CLK``  132.7        287.3    217.1   75.5         284.6    241.5
``rx1_data[182]`` ``u_rx_lane1.capture_data_q[182]$_DFF_P_/CLK``  132.7        285.6    218.4   75.5         283.8    242.2
``rx1_data[181]`` ``u_rx_lane1.capture_data_q[181]$_DFF_P_/CLK``  132.7        287.9    216.5   75.5         284.8    241.2
``rx1_data[180]`` ``u_rx_lane1.capture_data_q[180]$_DFF_P_/CLK``  131.5        287.2    217.5   74.4         284.2    242.2
``rx1_data[179]`` ``u_rx_lane1.capture_data_q[179]$_DFF_P_/CLK``  131.5        287.8    217.0   74.4         284.5    242.0
``rx1_data[178]`` ``u_rx_lane1.capture_data_q[178]$_DFF_P_/CLK``  131.5        286.6    218.1   74.4         283.8    242.6
``rx1_data[177]`` ``u_rx_lane1.capture_data_q[177]$_DFF_P_/CLK``  131.5        287.0    217.7   74.4         284.0    242.4
``rx1_data[176]`` ``u_rx_lane1.capture_data_q[176]$_DFF_P_/CLK``  131.5        287.2    217.5   74.3         284.2    242.2
``rx1_data[175]`` ``u_rx_lane1.capture_data_q[175]$_DFF_P_/CLK``  131.5        287.2    217.5   74.3         284.1    242.3
``rx1_data[174]`` ``u_rx_lane1.capture_data_q[174]$_DFF_P_/CLK``  131.4        287.6    217.2   74.3         284.3    242.1
``rx1_data[173]`` ``u_rx_lane1.capture_data_q[173]$_DFF_P_/CLK``  131.4        287.2    217.6   74.2         284.0    242.4
``rx1_data[172]`` ``u_rx_lane1.capture_data_q[172]$_DFF_P_/CLK``  131.4        286.9    217.9   74.2         283.9    242.5
``rx1_data[171]`` ``u_rx_lane1.capture_data_q[171]$_DFF_P_/CLK``  131.3        287.4    217.5   74.1         284.1    242.3
``rx1_data[170]`` ``u_rx_lane1.capture_data_q[170]$_DFF_P_/CLK``  131.3        287.1    217.7   74.1         284.0    242.5
``rx1_data[169]`` ``u_rx_lane1.capture_data_q[169]$_DFF_P_/CLK``  131.2        287.9    217.0   74.0         284.3    242.2
``rx1_data[168]`` ``u_rx_lane1.capture_data_q[168]$_DFF_P_/CLK``  131.3        287.0    217.8   74.1         283.9    242.6
``rx1_data[167]`` ``u_rx_lane1.capture_data_q[167]$_DFF_P_/CLK``  131.3        287.2    217.6   74.1         284.0    242.5
``rx1_data[166]`` ``u_rx_lane1.capture_data_q[166]$_DFF_P_/CLK``  131.3        286.8    218.0   74.1         283.8    242.6
``rx1_data[165]`` ``u_rx_lane1.capture_data_q[165]$_DFF_P_/CLK``  131.3        288.0    216.9   74.1         284.5    242.1
``rx1_data[164]`` ``u_rx_lane1.capture_data_q[164]$_DFF_P_/CLK``  130.8        287.5    217.5   73.4         283.9    242.8
``rx1_data[163]`` ``u_rx_lane1.capture_data_q[163]$_DFF_P_/CLK``  130.8        287.9    217.2   73.4         284.0    242.7
``rx1_data[162]`` ``u_rx_lane1.capture_data_q[162]$_DFF_P_/CLK``  130.8        288.8    216.3   73.4         284.5    242.2
``rx1_data[161]`` ``u_rx_lane1.capture_data_q[161]$_DFF_P_/CLK``  130.8        288.0    217.0   73.4         284.1    242.6
``rx1_data[160]`` ``u_rx_lane1.capture_data_q[160]$_DFF_P_/CLK``  130.8        287.6    217.4   73.4         283.9    242.8
``rx1_data[159]`` ``u_rx_lane1.capture_data_q[159]$_DFF_P_/CLK``  130.8        287.7    217.4   73.4         283.9    242.8
``rx1_data[158]`` ``u_rx_lane1.capture_data_q[158]$_DFF_P_/CLK``  130.7        287.1    217.9   73.3         283.6    243.1
``rx1_data[157]`` ``u_rx_lane1.capture_data_q[157]$_DFF_P_/CLK``  130.7        286.5    218.4   73.3         283.2    243.4
``rx1_data[156]`` ``u_rx_lane1.capture_data_q[156]$_DFF_P_/CLK``  130.7        286.8    218.1   73.3         283.4    243.2
``rx1_data[155]`` ``u_rx_lane1.capture_data_q[155]$_DFF_P_/CLK``  130.8        286.1    218.7   73.4         283.1    243.5
``rx1_data[154]`` ``u_rx_lane1.capture_data_q[154]$_DFF_P_/CLK``  130.9        285.5    219.2   73.5         282.8    243.7
``rx1_data[153]`` ``u_rx_lane1.capture_data_q[153]$_DFF_P_/CLK``  130.9        285.4    219.2   73.5         282.8    243.7
``rx1_data[152]`` ``u_rx_lane1.capture_data_q[152]$_DFF_P_/CLK``  130.9        285.7    219.0   73.5         282.9    243.6
``rx1_data[151]`` ``u_rx_lane1.capture_data_q[151]$_DFF_P_/CLK``  130.9        286.4    218.4   73.5         283.3    243.2
``rx1_data[150]`` ``u_rx_lane1.capture_data_q[150]$_DFF_P_/CLK``  130.9        285.6    219.0   73.6         283.0    243.5
``rx1_data[149]`` ``u_rx_lane1.capture_data_q[149]$_DFF_P_/CLK``  130.9        285.0    219.5   73.6         282.7    243.7
``rx1_data[148]`` ``u_rx_lane1.capture_data_q[148]$_DFF_P_/CLK``  131.0        287.5    217.4   73.6         283.8    242.7
``rx1_data[147]`` ``u_rx_lane1.capture_data_q[147]$_DFF_P_/CLK``  129.7        286.6    218.6   72.3         282.9    243.9
``rx1_data[146]`` ``u_rx_lane1.capture_data_q[146]$_DFF_P_/CLK``  129.7        284.7    220.3   72.3         282.0    244.8
``rx1_data[145]`` ``u_rx_lane1.capture_data_q[145]$_DFF_P_/CLK``  129.7        284.4    220.5   72.3         281.9    244.8
``rx1_data[144]`` ``u_rx_lane1.capture_data_q[144]$_DFF_P_/CLK``  129.6        285.2    219.9   72.2         282.2    244.6
``rx1_data[143]`` ``u_rx_lane1.capture_data_q[143]$_DFF_P_/CLK``  129.6        284.7    220.3   72.2         282.0    244.8
``rx1_data[142]`` ``u_rx_lane1.capture_data_q[142]$_DFF_P_/CLK``  129.6        284.5    220.5   72.2         281.9    244.9
``rx1_data[141]`` ``u_rx_lane1.capture_data_q[141]$_DFF_P_/CLK``  129.6        285.8    219.4   72.2         282.5    244.4
``rx1_data[140]`` ``u_rx_lane1.capture_data_q[140]$_DFF_P_/CLK``  129.5        286.1    219.1   72.1         282.6    244.3
``rx1_data[139]`` ``u_rx_lane1.capture_data_q[139]$_DFF_P_/CLK``  129.5        285.4    219.8   72.1         282.2    244.6
``rx1_data[138]`` ``u_rx_lane1.capture_data_q[138]$_DFF_P_/CLK``  129.5        284.9    220.3   72.0         282.0    244.9
``rx1_data[137]`` ``u_rx_lane1.capture_data_q[137]$_DFF_P_/CLK``  129.4        286.7    218.7   72.0         282.9    244.1
``rx1_data[136]`` ``u_rx_lane1.capture_data_q[136]$_DFF_P_/CLK``  129.4        286.2    219.1   72.0         282.6    244.3
``rx1_data[135]`` ``u_rx_lane1.capture_data_q[135]$_DFF_P_/CLK``  129.4        285.9    219.4   72.0         282.5    244.4
``rx1_data[134]`` ``u_rx_lane1.capture_data_q[134]$_DFF_P_/CLK``  129.4        286.4    218.9   72.0         282.8    244.2
``rx1_data[133]`` ``u_rx_lane1.capture_data_q[133]$_DFF_P_/CLK``  129.4        286.3    219.0   72.0         282.7    244.3
``rx1_data[132]`` ``u_rx_lane1.capture_data_q[132]$_DFF_P_/CLK``  129.5        286.3    219.0   72.0         282.7    244.2
``rx1_data[131]`` ``u_rx_lane1.capture_data_q[131]$_DFF_P_/CLK``  131.1        288.3    216.7   73.7         284.4    242.1
``rx1_data[130]`` ``u_rx_lane1.capture_data_q[130]$_DFF_P_/CLK``  131.1        289.1    216.0   73.7         284.8    241.8
``rx1_data[129]`` ``u_rx_lane1.capture_data_q[129]$_DFF_P_/CLK``  131.0        288.7    216.3   73.7         284.7    241.9
``rx1_data[128]`` ``u_rx_lane1.capture_data_q[128]$_DFF_P_/CLK``  131.0        287.5    217.4   73.7         284.0    242.5
``rx1_data[127]`` ``u_rx_lane1.capture_data_q[127]$_DFF_P_/CLK``  131.0        288.3    216.7   73.7         284.4    242.2
``rx1_data[126]`` ``u_rx_lane1.capture_data_q[126]$_DFF_P_/CLK``  131.0        287.8    217.1   73.7         284.1    242.4
``rx1_data[125]`` ``u_rx_lane1.capture_data_q[125]$_DFF_P_/CLK``  131.0        287.6    217.3   73.6         284.0    242.5
``rx1_data[124]`` ``u_rx_lane1.capture_data_q[124]$_DFF_P_/CLK``  130.9        288.1    216.9   73.6         284.2    242.4
``rx1_data[123]`` ``u_rx_lane1.capture_data_q[123]$_DFF_P_/CLK``  130.9        287.5    217.4   73.6         283.9    242.6
``rx1_data[122]`` ``u_rx_lane1.capture_data_q[122]$_DFF_P_/CLK``  130.9        287.2    217.7   73.6         283.8    242.7
``rx1_data[121]`` ``u_rx_lane1.capture_data_q[121]$_DFF_P_/CLK``  131.0        286.7    218.1   73.6         283.6    242.9
``rx1_data[120]`` ``u_rx_lane1.capture_data_q[120]$_DFF_P_/CLK``  131.0        287.9    217.0   73.7         284.2    242.3
``rx1_data[119]`` ``u_rx_lane1.capture_data_q[119]$_DFF_P_/CLK``  131.0        287.9    217.0   73.7         284.2    242.3
``rx1_data[118]`` ``u_rx_lane1.capture_data_q[118]$_DFF_P_/CLK``  131.1        287.6    217.3   73.7         284.0    242.5
``rx1_data[117]`` ``u_rx_lane1.capture_data_q[117]$_DFF_P_/CLK``  131.1        287.6    217.3   73.7         284.1    242.4
``rx1_data[116]`` ``u_rx_lane1.capture_data_q[116]$_DFF_P_/CLK``  131.1        286.7    218.1   73.7         283.6    242.9
``rx1_data[115]`` ``u_rx_lane1.capture_data_q[115]$_DFF_P_/CLK``  131.1        286.2    218.5   73.7         283.3    243.1
``rx1_data[114]`` ``u_rx_lane1.capture_data_q[114]$_DFF_P_/CLK``  132.4        289.5    215.2   75.4         285.8    240.4
``rx1_data[113]`` ``u_rx_lane1.capture_data_q[113]$_DFF_P_/CLK``  132.4        287.7    216.8   75.4         284.8    241.2
``rx1_data[112]`` ``u_rx_lane1.capture_data_q[112]$_DFF_P_/CLK``  132.4        289.4    215.3   75.4         285.7    240.5
``rx1_data[111]`` ``u_rx_lane1.capture_data_q[111]$_DFF_P_/CLK``  132.4        288.3    216.2   75.3         285.2    241.0
``rx1_data[110]`` ``u_rx_lane1.capture_data_q[110]$_DFF_P_/CLK``  132.4        288.4    216.2   75.3         285.2    240.9
``rx1_data[109]`` ``u_rx_lane1.capture_data_q[109]$_DFF_P_/CLK``  132.4        289.0    215.7   75.3         285.5    240.7
``rx1_data[108]`` ``u_rx_lane1.capture_data_q[108]$_DFF_P_/CLK``  132.3        288.4    216.2   75.3         285.2    241.0
``rx1_data[107]`` ``u_rx_lane1.capture_data_q[107]$_DFF_P_/CLK``  132.3        289.1    215.6   75.2         285.5    240.7
``rx1_data[106]`` ``u_rx_lane1.capture_data_q[106]$_DFF_P_/CLK``  132.3        289.3    215.4   75.2         285.6    240.7
``rx1_data[105]`` ``u_rx_lane1.capture_data_q[105]$_DFF_P_/CLK``  132.2        288.8    215.9   75.1         285.3    240.9
``rx1_data[104]`` ``u_rx_lane1.capture_data_q[104]$_DFF_P_/CLK``  132.1        288.6    216.1   75.0         285.2    241.1
``rx1_data[103]`` ``u_rx_lane1.capture_data_q[103]$_DFF_P_/CLK``  132.2        288.1    216.5   75.1         284.9    241.3
``rx1_data[102]`` ``u_rx_lane1.capture_data_q[102]$_DFF_P_/CLK``  132.2        289.6    215.2   75.1         285.7    240.6
``rx1_data[101]`` ``u_rx_lane1.capture_data_q[101]$_DFF_P_/CLK``  132.2        288.1    216.5   75.1         284.9    241.3
``rx1_data[100]`` ``u_rx_lane1.capture_data_q[100]$_DFF_P_/CLK``  132.2        287.9    216.7   75.1         284.8    241.4
``rx1_data[99]``  ``u_rx_lane1.capture_data_q[99]$_DFF_P_/CLK``   132.2        287.7    216.8   75.1         284.7    241.4
``rx1_data[98]``  ``u_rx_lane1.capture_data_q[98]$_DFF_P_/CLK``   133.3        290.4    214.1   76.2         286.5    239.6
``rx1_data[97]``  ``u_rx_lane1.capture_data_q[97]$_DFF_P_/CLK``   133.3        289.5    214.9   76.2         286.0    240.0
``rx1_data[96]``  ``u_rx_lane1.capture_data_q[96]$_DFF_P_/CLK``   133.3        290.7    213.8   76.2         286.7    239.4
``rx1_data[95]``  ``u_rx_lane1.capture_data_q[95]$_DFF_P_/CLK``   133.3        289.6    214.8   76.1         286.1    239.9
``rx1_data[94]``  ``u_rx_lane1.capture_data_q[94]$_DFF_P_/CLK``   133.3        289.8    214.6   76.1         286.2    239.9
``rx1_data[93]``  ``u_rx_lane1.capture_data_q[93]$_DFF_P_/CLK``   133.2        289.3    215.1   76.1         285.9    240.1
``rx1_data[92]``  ``u_rx_lane1.capture_data_q[92]$_DFF_P_/CLK``   133.2        289.2    215.2   76.1         285.8    240.2
``rx1_data[91]``  ``u_rx_lane1.capture_data_q[91]$_DFF_P_/CLK``   133.2        289.4    215.0   76.0         285.9    240.1
``rx1_data[90]``  ``u_rx_lane1.capture_data_q[90]$_DFF_P_/CLK``   133.1        289.1    215.3   76.0         285.7    240.3
``rx1_data[89]``  ``u_rx_lane1.capture_data_q[89]$_DFF_P_/CLK``   133.2        289.2    215.2   76.0         285.8    240.2
``rx1_data[88]``  ``u_rx_lane1.capture_data_q[88]$_DFF_P_/CLK``   133.2        289.3    215.1   76.1         285.9    240.1
``rx1_data[87]``  ``u_rx_lane1.capture_data_q[87]$_DFF_P_/CLK``   133.2        288.6    215.7   76.1         285.5    240.4
``rx1_data[86]``  ``u_rx_lane1.capture_data_q[86]$_DFF_P_/CLK``   133.3        288.9    215.5   76.1         285.7    240.3
``rx1_data[85]``  ``u_rx_lane1.capture_data_q[85]$_DFF_P_/CLK``   133.3        288.5    215.8   76.1         285.4    240.5
``rx1_data[84]``  ``u_rx_lane1.capture_data_q[84]$_DFF_P_/CLK``   133.3        288.9    215.4   76.1         285.7    240.2
``rx1_data[83]``  ``u_rx_lane1.capture_data_q[83]$_DFF_P_/CLK``   133.3        288.4    215.8   76.2         285.5    240.4
``rx1_data[82]``  ``u_rx_lane1.capture_data_q[82]$_DFF_P_/CLK``   133.3        288.8    215.5   76.2         285.7    240.3
``rx1_data[81]``  ``u_rx_lane1.capture_data_q[81]$_DFF_P_/CLK``   133.8        267.2    234.5   76.9         275.4    249.7
``rx1_data[80]``  ``u_rx_lane1.capture_data_q[80]$_DFF_P_/CLK``   133.8        267.5    234.3   76.9         275.5    249.5
``rx1_data[79]``  ``u_rx_lane1.capture_data_q[79]$_DFF_P_/CLK``   133.8        267.1    234.6   76.9         275.4    249.7
``rx1_data[78]``  ``u_rx_lane1.capture_data_q[78]$_DFF_P_/CLK``   133.7        268.2    233.6   76.9         275.9    249.2
``rx1_data[77]``  ``u_rx_lane1.capture_data_q[77]$_DFF_P_/CLK``   133.7        266.4    235.3   76.8         275.0    250.0
``rx1_data[76]``  ``u_rx_lane1.capture_data_q[76]$_DFF_P_/CLK``   133.7        268.0    233.8   76.8         275.9    249.3
``rx1_data[75]``  ``u_rx_lane1.capture_data_q[75]$_DFF_P_/CLK``   133.7        268.4    233.5   76.8         276.0    249.2
``rx1_data[74]``  ``u_rx_lane1.capture_data_q[74]$_DFF_P_/CLK``   133.6        268.0    233.8   76.7         275.7    249.4
``rx1_data[73]``  ``u_rx_lane1.capture_data_q[73]$_DFF_P_/CLK``   133.6        268.4    233.4   76.8         276.0    249.2
``rx1_data[72]``  ``u_rx_lane1.capture_data_q[72]$_DFF_P_/CLK``   133.7        268.3    233.6   76.8         275.9    249.2
``rx1_data[71]``  ``u_rx_lane1.capture_data_q[71]$_DFF_P_/CLK``   133.7        267.4    234.4   76.8         275.4    249.7
``rx1_data[70]``  ``u_rx_lane1.capture_data_q[70]$_DFF_P_/CLK``   133.7        267.4    234.3   76.8         275.5    249.6
``rx1_data[69]``  ``u_rx_lane1.capture_data_q[69]$_DFF_P_/CLK``   133.8        267.5    234.2   76.9         275.6    249.5
``rx1_data[68]``  ``u_rx_lane1.capture_data_q[68]$_DFF_P_/CLK``   133.8        267.7    234.0   76.9         275.7    249.4
``rx1_data[67]``  ``u_rx_lane1.capture_data_q[67]$_DFF_P_/CLK``   133.8        267.1    234.6   76.9         275.4    249.7
``rx1_data[66]``  ``u_rx_lane1.capture_data_q[66]$_DFF_P_/CLK``   133.8        267.7    234.1   76.9         275.6    249.5
``rx1_data[65]``  ``u_rx_lane1.capture_data_q[65]$_DFF_P_/CLK``   134.9        267.1    234.2   78.0         275.8    249.0
``rx1_data[64]``  ``u_rx_lane1.capture_data_q[64]$_DFF_P_/CLK``   134.9        268.0    233.4   78.0         276.2    248.6
``rx1_data[63]``  ``u_rx_lane1.capture_data_q[63]$_DFF_P_/CLK``   134.9        268.5    232.9   78.0         276.6    248.3
``rx1_data[62]``  ``u_rx_lane1.capture_data_q[62]$_DFF_P_/CLK``   134.8        268.0    233.4   77.9         276.2    248.6
``rx1_data[61]``  ``u_rx_lane1.capture_data_q[61]$_DFF_P_/CLK``   134.8        268.2    233.2   77.9         276.4    248.5
``rx1_data[60]``  ``u_rx_lane1.capture_data_q[60]$_DFF_P_/CLK``   134.8        268.3    233.1   77.9         276.4    248.4
``rx1_data[59]``  ``u_rx_lane1.capture_data_q[59]$_DFF_P_/CLK``   134.8        268.3    233.2   77.9         276.4    248.5
``rx1_data[58]``  ``u_rx_lane1.capture_data_q[58]$_DFF_P_/CLK``   134.7        267.1    234.2   77.8         275.7    249.0
``rx1_data[57]``  ``u_rx_lane1.capture_data_q[57]$_DFF_P_/CLK``   134.7        268.2    233.2   77.8         276.3    248.6
``rx1_data[56]``  ``u_rx_lane1.capture_data_q[56]$_DFF_P_/CLK``   134.7        267.1    234.2   77.7         275.6    249.2
``rx1_data[55]``  ``u_rx_lane1.capture_data_q[55]$_DFF_P_/CLK``   134.6        267.7    233.8   77.7         275.9    248.9
``rx1_data[54]``  ``u_rx_lane1.capture_data_q[54]$_DFF_P_/CLK``   134.6        268.5    233.0   77.7         276.3    248.6
``rx1_data[53]``  ``u_rx_lane1.capture_data_q[53]$_DFF_P_/CLK``   134.7        267.9    233.6   77.7         276.1    248.8
``rx1_data[52]``  ``u_rx_lane1.capture_data_q[52]$_DFF_P_/CLK``   134.7        267.7    233.7   77.7         276.0    248.9
``rx1_data[51]``  ``u_rx_lane1.capture_data_q[51]$_DFF_P_/CLK``   134.7        268.1    233.4   77.8         276.2    248.7
``rx1_data[50]``  ``u_rx_lane1.capture_data_q[50]$_DFF_P_/CLK``   134.7        268.7    232.8   77.8         276.6    248.3
``rx1_data[49]``  ``u_rx_lane1.capture_data_q[49]$_DFF_P_/CLK``   134.7        268.6    233.0   77.8         276.5    248.4
``rx1_data[48]``  ``u_rx_lane1.capture_data_q[48]$_DFF_P_/CLK``   135.0        268.9    232.5   78.3         277.0    247.8
``rx1_data[47]``  ``u_rx_lane1.capture_data_q[47]$_DFF_P_/CLK``   135.0        268.4    233.0   78.3         276.7    248.0
``rx1_data[46]``  ``u_rx_lane1.capture_data_q[46]$_DFF_P_/CLK``   135.0        268.5    232.9   78.3         276.8    248.0
``rx1_data[45]``  ``u_rx_lane1.capture_data_q[45]$_DFF_P_/CLK``   135.0        268.0    233.3   78.3         276.6    248.2
``rx1_data[44]``  ``u_rx_lane1.capture_data_q[44]$_DFF_P_/CLK``   135.0        268.1    233.2   78.3         276.6    248.2
``rx1_data[43]``  ``u_rx_lane1.capture_data_q[43]$_DFF_P_/CLK``   135.0        269.6    232.0   78.3         277.3    247.6
``rx1_data[42]``  ``u_rx_lane1.capture_data_q[42]$_DFF_P_/CLK``   134.9        268.6    232.9   78.2         276.8    248.1
``rx1_data[41]``  ``u_rx_lane1.capture_data_q[41]$_DFF_P_/CLK``   134.9        268.9    232.6   78.2         277.0    247.9
``rx1_data[40]``  ``u_rx_lane1.capture_data_q[40]$_DFF_P_/CLK``   135.0        269.5    232.0   78.3         277.3    247.6
``rx1_data[39]``  ``u_rx_lane1.capture_data_q[39]$_DFF_P_/CLK``   135.0        268.7    232.8   78.3         276.9    247.9
``rx1_data[38]``  ``u_rx_lane1.capture_data_q[38]$_DFF_P_/CLK``   135.0        269.1    232.4   78.3         277.1    247.7
``rx1_data[37]``  ``u_rx_lane1.capture_data_q[37]$_DFF_P_/CLK``   135.1        268.4    233.0   78.4         276.8    248.0
``rx1_data[36]``  ``u_rx_lane1.capture_data_q[36]$_DFF_P_/CLK``   135.1        268.4    232.9   78.4         276.8    248.0
``rx1_data[35]``  ``u_rx_lane1.capture_data_q[35]$_DFF_P_/CLK``   135.1        268.6    232.8   78.4         276.9    247.9
``rx1_data[34]``  ``u_rx_lane1.capture_data_q[34]$_DFF_P_/CLK``   135.1        268.4    232.9   78.4         276.8    247.9
``rx1_data[33]``  ``u_rx_lane1.capture_data_q[33]$_DFF_P_/CLK``   135.1        268.5    232.8   78.4         276.8    247.9
``rx1_data[32]``  ``u_rx_lane1.capture_data_q[32]$_DFF_P_/CLK``   135.6        269.7    231.6   78.8         277.5    247.2
``rx1_data[31]``  ``u_rx_lane1.capture_data_q[31]$_DFF_P_/CLK``   135.6        269.0    232.2   78.8         277.2    247.5
``rx1_data[30]``  ``u_rx_lane1.capture_data_q[30]$_DFF_P_/CLK``   135.6        269.8    231.5   78.8         277.6    247.1
``rx1_data[29]``  ``u_rx_lane1.capture_data_q[29]$_DFF_P_/CLK``   135.6        269.5    231.8   78.7         277.4    247.3
``rx1_data[28]``  ``u_rx_lane1.capture_data_q[28]$_DFF_P_/CLK``   135.5        269.4    231.9   78.7         277.4    247.4
``rx1_data[27]``  ``u_rx_lane1.capture_data_q[27]$_DFF_P_/CLK``   135.5        269.0    232.3   78.7         277.2    247.6
``rx1_data[26]``  ``u_rx_lane1.capture_data_q[26]$_DFF_P_/CLK``   135.5        268.6    232.7   78.7         276.9    247.8
``rx1_data[25]``  ``u_rx_lane1.capture_data_q[25]$_DFF_P_/CLK``   135.5        268.7    232.6   78.6         277.0    247.7
``rx1_data[24]``  ``u_rx_lane1.capture_data_q[24]$_DFF_P_/CLK``   135.4        269.2    232.1   78.6         277.2    247.5
``rx1_data[23]``  ``u_rx_lane1.capture_data_q[23]$_DFF_P_/CLK``   135.4        268.5    232.8   78.5         276.8    248.0
``rx1_data[22]``  ``u_rx_lane1.capture_data_q[22]$_DFF_P_/CLK``   135.4        269.6    231.8   78.6         277.4    247.4
``rx1_data[21]``  ``u_rx_lane1.capture_data_q[21]$_DFF_P_/CLK``   135.4        269.6    231.8   78.6         277.5    247.4
``rx1_data[20]``  ``u_rx_lane1.capture_data_q[20]$_DFF_P_/CLK``   135.4        269.1    232.2   78.6         277.2    247.6
``rx1_data[19]``  ``u_rx_lane1.capture_data_q[19]$_DFF_P_/CLK``   135.5        268.7    232.5   78.6         277.0    247.7
``rx1_data[18]``  ``u_rx_lane1.capture_data_q[18]$_DFF_P_/CLK``   135.5        268.6    232.7   78.6         276.9    247.8
``rx1_data[17]``  ``u_rx_lane1.capture_data_q[17]$_DFF_P_/CLK``   135.5        269.0    232.3   78.7         277.2    247.6
``rx1_data[16]``  ``u_rx_lane1.capture_data_q[16]$_DFF_P_/CLK``   135.5        268.6    232.6   78.7         277.0    247.8
``rx1_data[15]``  ``u_rx_lane1.capture_data_q[15]$_DFF_P_/CLK``   135.2        268.6    232.7   78.6         277.0    247.8
``rx1_data[14]``  ``u_rx_lane1.capture_data_q[14]$_DFF_P_/CLK``   135.2        268.7    232.6   78.6         277.1    247.7
``rx1_data[13]``  ``u_rx_lane1.capture_data_q[13]$_DFF_P_/CLK``   135.2        268.9    232.5   78.6         277.1    247.7
``rx1_data[12]``  ``u_rx_lane1.capture_data_q[12]$_DFF_P_/CLK``   135.2        268.6    232.7   78.6         277.0    247.8
``rx1_data[11]``  ``u_rx_lane1.capture_data_q[11]$_DFF_P_/CLK``   135.2        268.1    233.2   78.5         276.7    248.0
``rx1_data[10]``  ``u_rx_lane1.capture_data_q[10]$_DFF_P_/CLK``   135.2        269.1    232.3   78.5         277.3    247.6
``rx1_data[9]``   ``u_rx_lane1.capture_data_q[9]$_DFF_P_/CLK``    135.1        268.6    232.7   78.5         277.0    247.9
``rx1_data[8]``   ``u_rx_lane1.capture_data_q[8]$_DFF_P_/CLK``    135.1        268.5    232.9   78.5         276.9    247.9
``rx1_data[7]``   ``u_rx_lane1.capture_data_q[7]$_DFF_P_/CLK``    135.1        269.0    232.4   78.5         277.2    247.7
``rx1_data[6]``   ``u_rx_lane1.capture_data_q[6]$_DFF_P_/CLK``    135.2        268.1    233.2   78.5         276.7    248.1
``rx1_data[5]``   ``u_rx_lane1.capture_data_q[5]$_DFF_P_/CLK``    135.2        269.2    232.2   78.6         277.3    247.5
``rx1_data[4]``   ``u_rx_lane1.capture_data_q[4]$_DFF_P_/CLK``    135.2        268.1    233.2   78.6         276.7    248.0
``rx1_data[3]``   ``u_rx_lane1.capture_data_q[3]$_DFF_P_/CLK``    135.3        267.9    233.3   78.6         276.6    248.1
``rx1_data[2]``   ``u_rx_lane1.capture_data_q[2]$_DFF_P_/CLK``    135.3        269.2    232.1   78.6         277.3    247.5
``rx1_data[1]``   ``u_rx_lane1.capture_data_q[1]$_DFF_P_/CLK``    135.3        270.0    231.5   78.6         277.7    247.1
``rx1_data[0]``   ``u_rx_lane1.capture_data_q[0]$_DFF_P_/CLK``    135.3        269.9    231.5   78.6         277.7    247.1
``rx1_ctrl[7]``   ``u_rx_lane1.capture_ctrl_q[7]$_SDFF_PN0_/CLK`` 134.7        264.5    235.8   77.7         274.5    250.2
``rx1_ctrl[6]``   ``u_rx_lane1.capture_ctrl_q[6]$_SDFF_PN0_/CLK`` 134.7        265.2    235.3   77.7         274.9    249.8
``rx1_ctrl[5]``   ``u_rx_lane1.capture_ctrl_q[5]$_SDFF_PN0_/CLK`` 134.7        265.5    235.0   77.7         275.1    249.7
``rx1_ctrl[4]``   ``u_rx_lane1.capture_ctrl_q[4]$_SDFF_PN0_/CLK`` 134.7        266.2    234.4   77.7         275.5    249.4
``rx1_ctrl[3]``   ``u_rx_lane1.capture_ctrl_q[3]$_SDFF_PN0_/CLK`` 134.7        288.7    214.5   77.7         286.5    239.2
``rx1_ctrl[2]``   ``u_rx_lane1.capture_ctrl_q[2]$_SDFF_PN0_/CLK`` 134.6        288.9    214.3   77.6         286.6    239.1
``rx1_ctrl[1]``   ``u_rx_lane1.capture_ctrl_q[1]$_SDFF_PN0_/CLK`` 134.6        289.1    214.1   77.6         286.7    239.1
``rx1_ctrl[0]``   ``u_rx_lane1.write_enable$_SDFF_PN0_/CLK``      134.6        288.8    214.5   77.6         286.5    239.3
================= =============================================== ============ ======== ======= ============ ======== =======
