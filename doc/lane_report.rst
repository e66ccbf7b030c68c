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
Run         W2
Commit      5a72322
Layout      run R23
Database    ``build/tully_tlp/6_final.odb`` (SHA-256 11adb32ffcc8)
Constraints ``constraints/func.sdc``
SPEF, SS    ``build/tully_tlp/views/tully_tlp.spef`` (SHA-256 e653f3671db7 without its date)
SPEF, FF    ``build/tully_tlp/views/tully_tlp.spef`` (SHA-256 e653f3671db7 without its date)
=========== ================================================================================

The kit has one set of extraction rules, so both corners may read one
SPEF. Figures through the SRAM macros rest on their typical-only views,
but no lane path passes a macro.

1. Summary
==========

Each lane's targets are given below with the figures of run W2
(commit 5a72322) in ps.

======================= ============== ===== ====== ===== ======
Lane and figure         Target         SS    Result FF    Result
======================= ============== ===== ====== ===== ======
TX0 arrival spread      at most 100 ps 55.6  pass   29.4  pass
TX0 setup slack, window at least 0 ps  14.5  pass   48.5  pass
TX0 hold slack, window  at least 0 ps  37.2  pass   51.5  pass
TX1 arrival spread      at most 100 ps 23.7  pass   20.9  pass
TX1 setup slack, window at least 0 ps  44.9  pass   60.3  pass
TX1 hold slack, window  at least 0 ps  43.5  pass   57.4  pass
RX0 insertion, least    at most 200 ps 130.1 pass   71.8  pass
RX0 insertion, greatest at most 200 ps 136.5 pass   78.7  pass
RX0 skew                at most 50 ps  6.5   pass   6.9   pass
RX0 setup slack, window at least 0 ps  236.6 pass   259.4 pass
RX0 hold slack, window  at least 0 ps  233.5 pass   250.0 pass
RX1 insertion, least    at most 200 ps 129.6 pass   72.0  pass
RX1 insertion, greatest at most 200 ps 135.9 pass   79.1  pass
RX1 skew                at most 50 ps  6.3   pass   7.0   pass
RX1 setup slack, window at least 0 ps  258.1 pass   270.4 pass
RX1 hold slack, window  at least 0 ps  213.8 pass   239.0 pass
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
TX0  SS     341.1          461.3        363.5        436.1       55.6
TX0  FF     227.0          296.3        246.6        293.7       29.4
TX1  SS     336.9          420.1        354.1        424.4       23.7
TX1  FF     219.4          270.6        234.1        278.8       20.9
==== ====== ============== ============ ============ =========== ======

2.1 TX lane 0
-------------

The arrivals and window slacks of each pin of TX lane 0 are given below in ps.

================= ======== ======= ======== ======= ======== ======= ======== =======
Pin               SS early SS late SS setup SS hold FF early FF late FF setup FF hold
================= ======== ======= ======== ======= ======== ======= ======== =======
``tx_ck0``        363.5    436.1                    246.6    293.7
``tx0_data[255]`` 347.2    413.6   62.2     43.4    232.9    274.0   70.8     57.4
``tx0_data[254]`` 355.9    420.8   54.9     52.0    236.9    278.2   66.6     61.4
``tx0_data[253]`` 347.4    413.8   61.9     43.6    233.1    274.3   70.5     57.6
``tx0_data[252]`` 379.7    446.6   29.1     75.8    247.5    289.6   55.2     72.0
``tx0_data[251]`` 357.9    423.0   52.8     54.0    237.8    279.0   65.7     62.3
``tx0_data[250]`` 358.0    423.2   52.6     54.1    238.4    279.4   65.3     62.9
``tx0_data[249]`` 357.5    422.6   53.2     53.6    237.6    278.9   65.9     62.1
``tx0_data[248]`` 356.2    421.2   54.5     52.4    237.1    278.4   66.4     61.6
``tx0_data[247]`` 392.0    461.3   14.5     88.1    253.4    296.3   48.5     77.9
``tx0_data[246]`` 375.2    441.7   34.0     71.4    245.6    287.3   57.5     70.1
``tx0_data[245]`` 387.4    456.0   19.8     83.5    251.1    293.8   51.0     75.6
``tx0_data[244]`` 358.0    423.3   52.5     54.2    237.8    279.1   65.7     62.3
``tx0_data[243]`` 356.7    421.7   54.0     52.9    237.1    278.4   66.4     61.7
``tx0_data[242]`` 354.9    419.6   56.2     51.0    236.7    277.6   67.2     61.2
``tx0_data[241]`` 356.8    422.1   53.7     52.9    237.0    278.3   66.4     61.5
``tx0_data[240]`` 354.8    419.5   56.3     50.9    236.6    277.6   67.2     61.1
``tx0_data[239]`` 356.5    421.4   54.3     52.6    236.9    278.0   66.7     61.4
``tx0_data[238]`` 348.6    415.2   60.6     44.8    233.6    274.8   70.0     58.1
``tx0_data[237]`` 347.6    414.0   61.7     43.7    233.0    274.3   70.5     57.5
``tx0_data[236]`` 357.4    422.5   53.2     53.5    237.5    278.7   66.0     62.0
``tx0_data[235]`` 354.3    418.9   56.8     50.5    236.4    277.4   67.4     60.9
``tx0_data[234]`` 355.5    420.4   55.4     51.7    236.7    277.9   66.8     61.2
``tx0_data[233]`` 355.9    420.8   55.0     52.0    236.8    278.0   66.8     61.3
``tx0_data[232]`` 355.6    420.4   55.3     51.7    236.7    277.9   66.8     61.2
``tx0_data[231]`` 359.2    424.2   51.5     55.3    238.1    279.3   65.4     62.6
``tx0_data[230]`` 355.2    420.0   55.7     51.3    236.5    277.8   67.0     61.1
``tx0_data[229]`` 362.6    427.9   47.8     58.7    239.4    280.5   64.3     64.0
``tx0_data[228]`` 354.7    419.3   56.4     50.8    236.0    277.2   67.6     60.5
``tx0_data[227]`` 355.8    420.7   55.1     52.0    236.5    277.7   67.1     61.0
``tx0_data[226]`` 355.7    420.5   55.3     51.8    236.4    277.6   67.2     60.9
``tx0_data[225]`` 352.7    416.9   58.9     48.8    235.3    276.2   68.6     59.8
``tx0_data[224]`` 355.3    420.0   55.7     51.4    236.2    277.4   67.4     60.8
``tx0_data[223]`` 345.5    411.5   64.2     41.7    231.7    272.8   71.9     56.3
``tx0_data[222]`` 345.8    411.8   63.9     41.9    231.8    272.8   71.9     56.3
``tx0_data[221]`` 354.3    419.2   56.6     50.4    235.6    277.0   67.8     60.1
``tx0_data[220]`` 354.5    419.2   56.6     50.7    236.3    277.2   67.6     60.8
``tx0_data[219]`` 354.0    418.6   57.1     50.2    235.6    276.8   68.0     60.2
``tx0_data[218]`` 352.3    416.5   59.3     48.4    235.2    276.1   68.7     59.7
``tx0_data[217]`` 354.3    418.9   56.8     50.4    235.8    277.0   67.8     60.3
``tx0_data[216]`` 352.5    416.7   59.0     48.6    235.3    276.2   68.6     59.8
``tx0_data[215]`` 354.4    419.0   56.7     50.5    235.9    277.0   67.7     60.4
``tx0_data[214]`` 354.8    419.5   56.2     50.9    236.1    277.3   67.5     60.6
``tx0_data[213]`` 353.8    418.4   57.3     50.0    235.6    276.9   67.9     60.1
``tx0_data[212]`` 353.2    417.8   57.9     49.4    234.8    275.9   68.8     59.3
``tx0_data[211]`` 354.0    418.4   57.3     50.2    235.2    276.2   68.5     59.8
``tx0_data[210]`` 357.0    421.7   54.1     53.2    236.5    277.5   67.3     61.0
``tx0_data[209]`` 354.5    419.0   56.7     50.7    235.5    276.5   68.3     60.0
``tx0_data[208]`` 352.0    415.9   59.8     48.2    234.6    275.3   69.5     59.1
``tx0_data[207]`` 354.2    418.6   57.1     50.3    235.3    276.3   68.5     59.8
``tx0_data[206]`` 351.9    415.7   60.0     48.0    234.4    275.0   69.7     58.9
``tx0_data[205]`` 346.1    412.0   63.7     42.2    231.7    272.6   72.1     56.2
``tx0_data[204]`` 354.1    418.4   57.3     50.2    235.3    276.3   68.5     59.8
``tx0_data[203]`` 351.6    415.5   60.2     47.8    234.4    275.1   69.6     58.9
``tx0_data[202]`` 353.9    418.2   57.5     50.0    235.2    276.2   68.5     59.7
``tx0_data[201]`` 351.9    415.8   60.0     48.0    234.5    275.3   69.5     59.1
``tx0_data[200]`` 353.9    418.3   57.4     50.1    235.3    276.3   68.4     59.8
``tx0_data[199]`` 354.9    419.6   56.1     51.1    235.6    276.6   68.1     60.1
``tx0_data[198]`` 353.9    418.3   57.5     50.0    235.3    276.3   68.4     59.8
``tx0_data[197]`` 353.7    418.0   57.7     49.8    235.1    276.2   68.6     59.6
``tx0_data[196]`` 354.1    418.8   56.9     50.2    235.1    276.2   68.5     59.6
``tx0_data[195]`` 353.7    418.1   57.6     49.9    235.0    276.1   68.7     59.5
``tx0_data[194]`` 353.7    418.2   57.6     49.9    235.1    276.1   68.7     59.6
``tx0_data[193]`` 351.9    415.9   59.9     48.0    234.4    275.2   69.6     58.9
``tx0_data[192]`` 354.4    418.9   56.8     50.5    235.4    276.3   68.4     59.9
``tx0_data[191]`` 351.8    415.8   59.9     48.0    234.4    275.1   69.6     58.9
``tx0_data[190]`` 353.9    418.4   57.4     50.1    235.1    276.1   68.7     59.6
``tx0_data[189]`` 355.3    420.0   55.7     51.4    235.5    276.5   68.2     60.0
``tx0_data[188]`` 351.6    415.5   60.2     47.8    234.1    274.8   70.0     58.7
``tx0_data[187]`` 353.3    417.6   58.1     49.4    234.7    275.7   69.1     59.2
``tx0_data[186]`` 351.5    415.4   60.3     47.6    234.2    274.9   69.8     58.7
``tx0_data[185]`` 353.6    417.9   57.8     49.7    234.9    275.9   68.9     59.4
``tx0_data[184]`` 353.4    417.7   58.0     49.5    234.9    275.9   68.9     59.4
``tx0_data[183]`` 353.4    417.7   58.0     49.5    234.8    275.8   68.9     59.3
``tx0_data[182]`` 354.4    419.0   56.8     50.6    235.4    276.4   68.4     59.9
``tx0_data[181]`` 354.1    418.5   57.2     50.2    235.2    276.2   68.6     59.7
``tx0_data[180]`` 354.6    419.1   56.6     50.7    235.5    276.4   68.4     60.0
``tx0_data[179]`` 351.6    415.7   60.0     47.8    233.0    273.8   70.9     57.5
``tx0_data[178]`` 355.6    419.6   56.1     51.7    234.8    275.4   69.3     59.3
``tx0_data[177]`` 352.5    416.4   59.3     48.6    233.6    274.2   70.6     58.1
``tx0_data[176]`` 352.8    416.8   59.0     49.0    233.8    274.4   70.4     58.3
``tx0_data[175]`` 352.2    416.1   59.7     48.4    233.4    274.0   70.7     57.9
``tx0_data[174]`` 350.7    414.2   61.5     46.9    233.0    273.4   71.4     57.5
``tx0_data[173]`` 352.8    416.7   59.0     48.9    233.6    274.2   70.5     58.1
``tx0_data[172]`` 343.3    408.5   67.2     39.4    229.3    269.8   75.0     53.8
``tx0_data[171]`` 343.8    409.2   66.6     40.0    229.6    270.2   74.6     54.1
``tx0_data[170]`` 352.2    416.1   59.6     48.4    233.4    274.0   70.7     57.9
``tx0_data[169]`` 350.4    413.8   62.0     46.5    232.8    273.1   71.6     57.3
``tx0_data[168]`` 351.1    415.2   60.6     47.2    232.8    273.6   71.2     57.3
``tx0_data[167]`` 352.2    416.1   59.6     48.4    233.4    274.1   70.7     57.9
``tx0_data[166]`` 352.7    416.7   59.1     48.9    233.7    274.3   70.4     58.2
``tx0_data[165]`` 352.1    415.9   59.8     48.2    233.4    274.0   70.7     57.9
``tx0_data[164]`` 352.6    416.5   59.3     48.7    233.6    274.3   70.5     58.2
``tx0_data[163]`` 350.3    414.2   61.5     46.4    231.9    272.5   72.3     56.4
``tx0_data[162]`` 351.9    415.7   60.1     48.0    232.8    273.2   71.6     57.3
``tx0_data[161]`` 351.4    415.1   60.6     47.6    232.5    273.0   71.8     57.0
``tx0_data[160]`` 352.0    415.8   60.0     48.1    232.8    273.2   71.5     57.3
``tx0_data[159]`` 351.5    415.3   60.5     47.7    232.6    273.0   71.8     57.1
``tx0_data[158]`` 351.4    415.1   60.6     47.6    232.5    273.0   71.8     57.1
``tx0_data[157]`` 349.7    413.0   62.8     45.8    231.9    272.1   72.7     56.5
``tx0_data[156]`` 350.0    413.9   61.8     46.2    231.7    272.3   72.4     56.2
``tx0_data[155]`` 342.5    407.6   68.1     38.7    228.4    268.8   76.0     52.9
``tx0_data[154]`` 343.4    408.6   67.1     39.5    228.9    269.2   75.5     53.4
``tx0_data[153]`` 352.8    416.7   59.0     49.0    233.1    273.6   71.2     57.6
``tx0_data[152]`` 351.6    415.3   60.4     47.8    232.6    273.0   71.8     57.1
``tx0_data[151]`` 351.0    414.7   61.0     47.2    232.3    272.7   72.0     56.8
``tx0_data[150]`` 351.1    414.8   60.9     47.3    232.4    272.9   71.9     56.9
``tx0_data[149]`` 351.3    414.9   60.8     47.4    232.4    272.9   71.9     56.9
``tx0_data[148]`` 351.7    415.5   60.3     47.8    232.7    273.1   71.6     57.2
``tx0_data[147]`` 351.1    414.8   61.0     47.2    232.4    272.8   72.0     56.9
``tx0_data[146]`` 350.8    414.4   61.4     46.9    231.4    271.5   73.3     55.9
``tx0_data[145]`` 349.6    412.7   63.0     45.7    230.9    271.0   73.8     55.4
``tx0_data[144]`` 350.4    413.7   62.1     46.5    231.3    271.4   73.4     55.9
``tx0_data[143]`` 350.0    413.2   62.5     46.2    231.1    271.1   73.7     55.6
``tx0_data[142]`` 350.2    413.4   62.3     46.3    231.2    271.2   73.6     55.7
``tx0_data[141]`` 349.8    413.0   62.8     45.9    231.0    271.0   73.8     55.5
``tx0_data[140]`` 347.7    410.4   65.3     43.9    230.3    270.1   74.7     54.8
``tx0_data[139]`` 350.1    413.3   62.5     46.2    231.1    271.1   73.7     55.6
``tx0_data[138]`` 341.1    405.6   70.1     37.2    227.0    266.8   77.9     51.5
``tx0_data[137]`` 342.0    406.7   69.0     38.1    227.4    267.4   77.4     52.0
``tx0_data[136]`` 349.3    412.7   63.0     45.5    230.7    270.9   73.9     55.2
``tx0_data[135]`` 350.4    413.7   62.0     46.6    231.3    271.3   73.5     55.8
``tx0_data[134]`` 350.3    413.5   62.3     46.4    231.3    271.2   73.5     55.8
``tx0_data[133]`` 349.0    411.8   63.9     45.1    230.9    270.6   74.2     55.4
``tx0_data[132]`` 350.5    413.7   62.0     46.6    231.4    271.4   73.4     55.9
``tx0_data[131]`` 342.4    407.2   68.5     38.5    227.8    267.7   77.0     52.3
``tx0_data[130]`` 354.8    419.6   63.1     57.9    234.3    275.2   73.7     62.9
``tx0_data[129]`` 353.8    418.3   64.4     56.9    233.7    274.5   74.4     62.4
``tx0_data[128]`` 353.2    417.7   65.0     56.3    233.3    274.0   74.9     62.0
``tx0_data[127]`` 353.6    418.0   64.7     56.7    233.4    274.1   74.8     62.1
``tx0_data[126]`` 350.7    415.3   67.4     53.8    231.9    272.7   76.2     60.5
``tx0_data[125]`` 353.0    417.3   65.4     56.1    233.1    273.7   75.2     61.7
``tx0_data[124]`` 351.1    415.0   67.7     54.2    232.4    272.7   76.2     61.0
``tx0_data[123]`` 344.3    410.0   72.7     47.4    229.1    269.7   79.2     57.8
``tx0_data[122]`` 352.7    417.1   65.6     55.8    232.9    273.5   75.4     61.5
``tx0_data[121]`` 350.9    414.8   67.9     54.0    232.4    272.7   76.2     61.0
``tx0_data[120]`` 352.8    417.1   65.6     55.9    233.0    273.5   75.4     61.6
``tx0_data[119]`` 352.8    417.1   65.6     55.9    233.0    273.6   75.3     61.6
``tx0_data[118]`` 352.8    417.2   65.5     55.9    233.0    273.6   75.3     61.6
``tx0_data[117]`` 352.8    417.2   65.5     55.9    233.1    273.7   75.2     61.7
``tx0_data[116]`` 353.5    418.2   64.5     56.6    233.2    273.9   75.0     61.8
``tx0_data[115]`` 352.8    417.2   65.5     55.9    233.1    273.7   75.2     61.7
``tx0_data[114]`` 351.8    415.8   60.0     48.0    233.4    274.1   70.7     57.9
``tx0_data[113]`` 351.8    415.7   60.0     47.9    233.4    274.1   70.6     57.9
``tx0_data[112]`` 351.8    415.7   60.0     47.9    233.3    274.1   70.7     57.9
``tx0_data[111]`` 350.0    413.4   62.3     46.1    232.8    273.3   71.5     57.3
``tx0_data[110]`` 351.8    415.7   60.0     47.9    233.3    274.0   70.7     57.8
``tx0_data[109]`` 350.2    413.7   62.0     46.4    232.9    273.3   71.5     57.4
``tx0_data[108]`` 351.6    415.5   60.2     47.8    233.2    274.0   70.8     57.7
``tx0_data[107]`` 350.2    413.6   62.1     46.3    232.8    273.2   71.5     57.3
``tx0_data[106]`` 351.7    415.5   60.2     47.8    233.2    273.9   70.9     57.7
``tx0_data[105]`` 351.4    415.6   60.2     47.6    233.0    273.9   70.9     57.5
``tx0_data[104]`` 350.2    413.7   62.1     46.3    232.8    273.2   71.6     57.3
``tx0_data[103]`` 352.2    416.2   59.6     48.3    233.5    274.2   70.5     58.0
``tx0_data[102]`` 350.2    413.7   62.1     46.3    232.8    273.2   71.5     57.3
``tx0_data[101]`` 351.9    415.9   59.9     48.1    233.4    274.1   70.6     57.9
``tx0_data[100]`` 351.5    415.3   60.4     47.6    233.1    273.9   70.9     57.7
``tx0_data[99]``  352.1    416.1   59.6     48.3    233.5    274.2   70.5     58.0
``tx0_data[98]``  353.6    418.1   57.6     49.7    235.0    276.1   68.6     59.5
``tx0_data[97]``  353.7    418.3   57.5     49.9    235.1    276.3   68.5     59.6
``tx0_data[96]``  353.6    418.1   57.7     49.7    235.0    276.1   68.6     59.5
``tx0_data[95]``  353.3    417.8   57.9     49.5    234.9    276.1   68.7     59.4
``tx0_data[94]``  358.6    423.5   52.3     54.7    237.1    278.1   66.6     61.6
``tx0_data[93]``  353.7    418.2   57.5     49.8    235.1    276.2   68.6     59.6
``tx0_data[92]``  351.0    415.0   60.7     47.2    234.1    274.9   69.9     58.6
``tx0_data[91]``  353.3    417.8   57.9     49.5    234.9    276.0   68.8     59.4
``tx0_data[90]``  346.3    412.4   63.4     42.4    231.7    272.7   72.1     56.2
``tx0_data[89]``  353.9    418.3   57.4     50.0    235.5    276.3   68.4     60.0
``tx0_data[88]``  355.4    420.2   55.5     51.6    235.9    277.0   67.8     60.4
``tx0_data[87]``  353.7    418.1   57.7     49.9    235.5    276.2   68.5     60.0
``tx0_data[86]``  356.9    421.9   53.8     53.0    236.6    277.7   67.0     61.1
``tx0_data[85]``  355.6    420.3   55.4     51.7    236.0    277.1   67.7     60.5
``tx0_data[84]``  355.5    420.5   55.2     51.6    235.8    277.0   67.7     60.3
``tx0_data[83]``  355.1    419.9   55.9     51.3    235.8    276.9   67.8     60.3
``tx0_data[82]``  355.1    419.9   55.9     51.3    235.8    276.9   67.9     60.3
``tx0_data[81]``  355.4    420.3   55.4     51.6    236.7    278.0   66.7     61.2
``tx0_data[80]``  354.8    419.6   56.1     51.0    236.3    277.7   67.1     60.9
``tx0_data[79]``  353.1    417.5   58.2     49.3    235.9    277.0   67.8     60.4
``tx0_data[78]``  355.1    419.9   55.8     51.2    236.4    277.8   67.0     60.9
``tx0_data[77]``  352.8    417.1   58.6     48.9    235.7    276.8   68.0     60.2
``tx0_data[76]``  354.9    419.7   56.0     51.0    236.3    277.7   67.1     60.9
``tx0_data[75]``  346.0    412.3   63.5     42.2    232.4    273.6   71.1     56.9
``tx0_data[74]``  354.7    419.4   56.3     50.8    236.2    277.5   67.3     60.7
``tx0_data[73]``  354.5    419.5   56.3     50.6    236.0    277.4   67.4     60.5
``tx0_data[72]``  346.5    412.8   62.9     42.7    232.5    273.7   71.1     57.0
``tx0_data[71]``  354.1    418.9   56.9     50.3    236.0    277.3   67.4     60.5
``tx0_data[70]``  353.6    418.2   57.6     49.8    236.0    277.1   67.7     60.6
``tx0_data[69]``  357.1    422.1   53.6     53.3    237.4    278.7   66.1     61.9
``tx0_data[68]``  357.0    421.9   53.9     53.1    237.3    278.5   66.2     61.8
``tx0_data[67]``  356.3    421.3   54.5     52.4    237.0    278.3   66.4     61.5
``tx0_data[66]``  355.7    420.6   55.1     51.9    236.7    278.0   66.8     61.2
``tx0_data[65]``  356.6    421.9   53.9     52.7    237.7    279.4   65.4     62.3
``tx0_data[64]``  356.6    421.9   53.8     52.7    237.7    279.4   65.4     62.2
``tx0_data[63]``  358.6    424.1   51.6     54.7    238.5    280.2   64.6     63.0
``tx0_data[62]``  356.5    421.8   53.9     52.6    237.7    279.3   65.5     62.2
``tx0_data[61]``  357.4    422.8   53.0     53.6    238.1    279.7   65.1     62.6
``tx0_data[60]``  353.9    418.6   57.1     50.0    236.7    278.0   66.7     61.2
``tx0_data[59]``  355.8    421.0   54.7     52.0    237.3    278.9   65.8     61.9
``tx0_data[58]``  347.4    414.1   61.7     43.5    233.5    275.0   69.8     58.0
``tx0_data[57]``  355.8    421.0   54.8     51.9    237.3    278.8   65.9     61.8
``tx0_data[56]``  346.6    413.1   62.7     42.7    233.1    274.6   70.1     57.6
``tx0_data[55]``  355.3    420.1   55.6     51.4    237.4    278.6   66.2     61.9
``tx0_data[54]``  357.2    422.5   53.2     53.3    237.9    279.5   65.2     62.4
``tx0_data[53]``  354.4    419.2   56.5     50.6    237.0    278.3   66.4     61.5
``tx0_data[52]``  354.8    420.1   55.6     50.9    236.7    278.5   66.3     61.2
``tx0_data[51]``  356.6    421.9   53.8     52.7    237.7    279.3   65.4     62.3
``tx0_data[50]``  356.3    421.6   54.1     52.5    237.6    279.2   65.6     62.1
``tx0_data[49]``  356.2    421.5   54.2     52.4    237.6    279.2   65.6     62.1
``tx0_data[48]``  357.9    423.5   52.3     54.0    238.4    280.2   64.6     63.0
``tx0_data[47]``  356.5    421.7   54.0     52.6    237.9    279.7   65.1     62.5
``tx0_data[46]``  356.0    421.2   54.5     52.2    237.7    279.4   65.4     62.2
``tx0_data[45]``  354.5    419.3   56.4     50.7    237.3    278.7   66.1     61.8
``tx0_data[44]``  356.2    421.5   54.3     52.4    237.8    279.4   65.3     62.3
``tx0_data[43]``  354.4    419.2   56.6     50.5    237.2    278.6   66.2     61.7
``tx0_data[42]``  355.9    421.1   54.6     52.1    237.6    279.2   65.5     62.1
``tx0_data[41]``  357.9    423.4   52.3     54.0    238.3    280.0   64.8     62.8
``tx0_data[40]``  347.9    414.6   61.1     44.0    234.0    275.7   69.1     58.5
``tx0_data[39]``  357.1    422.4   53.3     53.2    238.2    279.9   64.9     62.7
``tx0_data[38]``  354.7    419.6   56.2     50.8    237.4    278.9   65.9     61.9
``tx0_data[37]``  356.1    421.3   54.4     52.2    237.8    279.5   65.3     62.3
``tx0_data[36]``  353.6    418.3   57.5     49.7    236.8    278.3   66.5     61.4
``tx0_data[35]``  356.8    422.1   53.6     52.9    238.1    279.9   64.9     62.6
``tx0_data[34]``  357.3    422.8   53.0     53.5    238.4    280.2   64.6     62.9
``tx0_data[33]``  358.8    424.3   51.4     54.9    239.1    280.8   64.0     63.6
``tx0_data[32]``  358.4    424.5   51.3     54.6    239.0    281.0   63.7     63.5
``tx0_data[31]``  351.8    419.2   56.5     48.0    236.1    278.0   66.8     60.6
``tx0_data[30]``  360.3    426.2   49.5     56.5    240.0    281.8   62.9     64.5
``tx0_data[29]``  360.2    426.1   49.6     56.4    240.0    281.8   62.9     64.5
``tx0_data[28]``  357.4    423.0   52.7     53.6    239.0    280.6   64.2     63.5
``tx0_data[27]``  359.8    425.8   50.0     56.0    239.8    281.6   63.1     64.3
``tx0_data[26]``  356.5    421.8   53.9     52.6    238.5    280.0   64.7     63.0
``tx0_data[25]``  360.0    425.8   49.9     56.1    239.8    281.6   63.2     64.3
``tx0_data[24]``  357.3    422.6   53.1     53.4    238.7    280.2   64.6     63.2
``tx0_data[23]``  350.7    417.9   57.9     46.8    235.6    277.4   67.3     60.1
``tx0_data[22]``  355.9    421.5   54.2     52.0    237.7    279.7   65.0     62.2
``tx0_data[21]``  356.1    421.4   54.3     52.3    238.3    279.9   64.9     62.8
``tx0_data[20]``  359.1    424.9   50.9     55.2    239.3    281.2   63.6     63.9
``tx0_data[19]``  354.7    419.7   56.1     50.8    237.6    279.2   65.6     62.1
``tx0_data[18]``  355.8    421.2   54.6     51.9    237.8    279.7   65.0     62.3
``tx0_data[17]``  356.0    421.4   54.4     52.1    237.9    279.8   65.0     62.4
``tx0_data[16]``  355.8    421.2   54.6     51.9    237.8    279.7   65.1     62.3
``tx0_data[15]``  357.6    423.2   52.5     53.7    238.6    280.5   64.3     63.1
``tx0_data[14]``  355.5    420.8   55.0     51.6    237.7    279.6   65.1     62.3
``tx0_data[13]``  355.7    421.0   54.7     51.9    237.9    279.8   65.0     62.4
``tx0_data[12]``  356.7    422.2   53.6     52.9    238.3    280.2   64.6     62.8
``tx0_data[11]``  354.7    419.6   56.1     50.8    237.7    279.3   65.5     62.2
``tx0_data[10]``  356.6    422.0   53.7     52.7    238.2    280.1   64.7     62.8
``tx0_data[9]``   354.7    419.6   56.1     50.8    237.6    279.2   65.5     62.2
``tx0_data[8]``   356.4    421.7   54.0     52.5    238.1    279.9   64.9     62.6
``tx0_data[7]``   348.0    414.8   60.9     44.1    234.4    276.2   68.6     58.9
``tx0_data[6]``   355.9    421.0   54.7     52.0    238.3    279.8   65.0     62.8
``tx0_data[5]``   358.6    424.3   51.4     54.7    239.2    281.1   63.6     63.7
``tx0_data[4]``   357.1    422.4   53.4     53.2    238.8    280.4   64.4     63.3
``tx0_data[3]``   358.7    424.6   51.2     54.8    239.2    281.2   63.6     63.7
``tx0_data[2]``   361.2    427.3   48.4     57.4    240.5    282.4   62.3     65.0
``tx0_data[1]``   360.8    426.5   49.3     56.9    240.2    282.1   62.7     64.7
``tx0_data[0]``   359.7    425.4   50.3     55.8    239.7    281.6   63.2     64.2
``tx0_ctrl[7]``   387.8    457.4   18.3     83.9    251.2    294.2   50.6     75.7
``tx0_ctrl[6]``   388.8    457.6   18.1     84.9    252.4    295.2   49.6     76.9
``tx0_ctrl[5]``   357.6    422.5   53.3     53.7    237.7    279.0   65.8     62.2
``tx0_ctrl[4]``   359.6    425.4   50.4     55.8    238.8    280.2   64.6     63.3
``tx0_ctrl[3]``   356.6    421.7   54.0     52.7    237.7    278.8   66.0     62.2
``tx0_ctrl[2]``   357.0    421.9   53.8     53.1    237.4    278.6   66.1     61.9
``tx0_ctrl[1]``   354.8    419.3   56.5     50.9    236.7    277.6   67.2     61.2
``tx0_ctrl[0]``   356.3    421.2   54.5     52.4    237.1    278.3   66.5     61.6
================= ======== ======= ======== ======= ======== ======= ======== =======

2.2 TX lane 1
-------------

The arrivals and window slacks of each pin of TX lane 1 are given below in ps.

================= ======== ======= ======== ======= ======== ======= ======== =======
Pin               SS early SS late SS setup SS hold FF early FF late FF setup FF hold
================= ======== ======= ======== ======= ======== ======= ======== =======
``tx_ck1``        354.1    424.4                    234.1    278.8
``tx1_data[255]`` 351.5    415.0   49.9     58.0    228.4    268.0   62.9     66.3
``tx1_data[254]`` 342.8    408.0   57.0     49.4    224.7    264.4   66.5     62.7
``tx1_data[253]`` 342.2    407.3   57.6     48.8    224.4    264.1   66.8     62.4
``tx1_data[252]`` 352.8    416.9   48.0     59.3    229.3    269.1   61.7     67.3
``tx1_data[251]`` 348.7    411.9   53.0     55.2    227.6    267.0   63.9     65.6
``tx1_data[250]`` 353.0    417.2   47.8     59.5    229.4    269.2   61.7     67.4
``tx1_data[249]`` 355.8    420.1   44.9     62.3    230.5    270.2   60.6     68.4
``tx1_data[248]`` 349.9    413.5   51.5     56.4    227.9    267.6   63.2     65.8
``tx1_data[247]`` 349.9    413.5   51.5     56.4    227.8    267.6   63.3     65.8
``tx1_data[246]`` 353.6    417.5   47.4     60.2    229.3    269.1   61.8     67.3
``tx1_data[245]`` 350.5    414.1   50.9     57.0    228.0    267.7   63.2     65.9
``tx1_data[244]`` 349.9    413.5   51.5     56.5    227.8    267.5   63.4     65.7
``tx1_data[243]`` 349.5    412.9   52.0     56.0    227.5    267.2   63.7     65.4
``tx1_data[242]`` 349.1    412.5   52.5     55.6    227.3    267.1   63.8     65.3
``tx1_data[241]`` 347.1    410.1   54.9     53.6    226.6    266.0   64.8     64.6
``tx1_data[240]`` 348.7    412.0   53.0     55.2    227.1    266.8   64.1     65.1
``tx1_data[239]`` 339.0    403.6   61.4     45.5    222.6    262.2   68.7     60.6
``tx1_data[238]`` 348.4    411.8   53.2     54.9    227.0    266.8   64.1     65.0
``tx1_data[237]`` 340.5    405.5   59.5     47.1    223.5    263.2   67.7     61.5
``tx1_data[236]`` 339.7    404.4   60.5     46.2    223.1    262.8   68.0     61.1
``tx1_data[235]`` 348.6    412.0   53.0     55.1    227.1    266.9   64.0     65.1
``tx1_data[234]`` 347.0    409.9   55.1     53.5    226.7    266.1   64.8     64.6
``tx1_data[233]`` 348.1    411.5   53.5     54.7    226.9    266.6   64.2     64.9
``tx1_data[232]`` 348.4    411.8   53.2     55.0    227.1    266.8   64.1     65.1
``tx1_data[231]`` 348.8    412.2   52.8     55.3    227.2    266.9   64.0     65.2
``tx1_data[230]`` 347.9    411.5   53.5     54.4    226.7    266.6   64.3     64.7
``tx1_data[229]`` 347.6    411.0   53.9     54.1    226.3    266.0   64.8     64.3
``tx1_data[228]`` 348.1    411.3   53.7     54.6    226.7    266.3   64.5     64.7
``tx1_data[227]`` 348.4    411.7   53.3     54.9    226.8    266.4   64.4     64.8
``tx1_data[226]`` 348.0    411.2   53.7     54.5    226.7    266.3   64.6     64.6
``tx1_data[225]`` 348.0    411.2   53.8     54.5    226.6    266.2   64.7     64.5
``tx1_data[224]`` 346.1    408.9   56.1     52.7    226.1    265.4   65.5     64.0
``tx1_data[223]`` 347.9    411.0   54.0     54.4    226.4    266.0   64.9     64.4
``tx1_data[222]`` 339.1    403.7   61.3     45.6    222.6    262.2   68.7     60.6
``tx1_data[221]`` 339.9    404.7   60.3     46.4    223.0    262.6   68.3     61.0
``tx1_data[220]`` 349.0    412.3   52.6     55.5    227.1    266.8   64.1     65.1
``tx1_data[219]`` 347.1    410.0   54.9     53.6    226.5    265.9   64.9     64.5
``tx1_data[218]`` 348.6    412.0   53.0     55.2    227.0    266.6   64.2     65.0
``tx1_data[217]`` 346.5    409.4   55.6     53.0    226.3    265.7   65.1     64.3
``tx1_data[216]`` 348.2    411.5   53.5     54.7    226.9    266.5   64.3     64.8
``tx1_data[215]`` 347.6    410.9   54.1     54.2    226.6    266.3   64.6     64.5
``tx1_data[214]`` 348.0    411.3   53.7     54.6    226.8    266.5   64.3     64.8
``tx1_data[213]`` 347.5    410.7   54.3     54.0    226.5    266.2   64.6     64.5
``tx1_data[212]`` 347.6    410.9   54.1     54.2    226.0    265.6   65.3     64.0
``tx1_data[211]`` 350.5    413.6   51.4     57.0    227.2    266.7   64.2     65.2
``tx1_data[210]`` 346.7    409.6   55.4     53.2    225.7    265.2   65.6     63.7
``tx1_data[209]`` 345.2    407.7   57.3     51.8    225.3    264.5   66.4     63.3
``tx1_data[208]`` 346.9    409.8   55.2     53.4    225.8    265.3   65.6     63.8
``tx1_data[207]`` 345.1    407.6   57.4     51.7    225.2    264.4   66.5     63.2
``tx1_data[206]`` 347.2    410.1   54.9     53.7    225.9    265.3   65.5     63.9
``tx1_data[205]`` 345.5    407.9   57.0     52.0    225.3    264.4   66.5     63.3
``tx1_data[204]`` 346.6    409.5   55.5     53.2    225.7    265.1   65.8     63.6
``tx1_data[203]`` 338.7    403.1   61.9     45.2    222.1    261.5   69.4     60.1
``tx1_data[202]`` 345.4    407.9   57.1     51.9    225.4    264.6   66.3     63.4
``tx1_data[201]`` 348.8    412.0   53.0     55.3    226.7    266.1   64.7     64.6
``tx1_data[200]`` 345.3    407.8   57.2     51.8    225.4    264.6   66.3     63.3
``tx1_data[199]`` 347.4    410.4   54.6     54.0    226.1    265.5   65.3     64.0
``tx1_data[198]`` 347.4    410.4   54.6     53.9    226.1    265.6   65.3     64.0
``tx1_data[197]`` 347.5    410.5   54.5     54.0    226.1    265.6   65.3     64.0
``tx1_data[196]`` 349.7    413.0   52.0     56.3    226.7    266.1   64.8     64.6
``tx1_data[195]`` 347.5    410.4   54.5     54.0    225.7    265.2   65.7     63.7
``tx1_data[194]`` 347.3    410.3   54.7     53.8    225.7    265.2   65.7     63.7
``tx1_data[193]`` 349.9    413.1   51.9     56.4    226.7    266.1   64.8     64.6
``tx1_data[192]`` 345.3    407.8   57.1     51.9    225.1    264.2   66.7     63.0
``tx1_data[191]`` 347.3    410.2   54.8     53.8    225.6    265.0   65.9     63.6
``tx1_data[190]`` 345.9    408.4   56.5     52.4    225.3    264.4   66.5     63.3
``tx1_data[189]`` 349.1    412.2   52.8     55.6    226.4    265.8   65.1     64.4
``tx1_data[188]`` 342.6    407.7   57.3     49.2    223.1    262.7   68.1     61.0
``tx1_data[187]`` 347.7    410.6   54.4     54.3    226.1    265.2   65.7     64.1
``tx1_data[186]`` 350.7    413.7   51.2     57.2    227.0    266.2   64.6     65.0
``tx1_data[185]`` 346.8    409.5   55.5     53.3    225.7    264.7   66.2     63.6
``tx1_data[184]`` 347.1    410.0   55.0     53.6    225.5    264.8   66.0     63.5
``tx1_data[183]`` 346.3    409.0   55.9     52.8    225.1    264.4   66.5     63.0
``tx1_data[182]`` 346.2    408.9   56.0     52.7    225.0    264.4   66.5     63.0
``tx1_data[181]`` 346.1    408.8   56.2     52.6    224.9    264.3   66.6     62.9
``tx1_data[180]`` 346.2    409.0   56.0     52.7    225.1    264.4   66.5     63.0
``tx1_data[179]`` 346.3    409.1   55.9     52.8    224.5    263.7   67.2     62.5
``tx1_data[178]`` 345.6    408.0   57.0     52.1    224.4    263.5   67.4     62.3
``tx1_data[177]`` 345.4    407.8   57.1     51.9    224.2    263.4   67.5     62.2
``tx1_data[176]`` 346.6    409.2   55.8     53.1    224.8    264.0   66.9     62.8
``tx1_data[175]`` 346.5    409.1   55.9     53.1    224.8    263.9   67.0     62.7
``tx1_data[174]`` 344.6    407.2   57.7     51.1    223.7    263.0   67.8     61.7
``tx1_data[173]`` 343.7    405.7   59.3     50.3    223.7    262.5   68.3     61.7
``tx1_data[172]`` 345.7    408.1   56.9     52.2    224.3    263.4   67.4     62.3
``tx1_data[171]`` 336.9    400.8   64.2     43.5    220.3    259.2   71.6     58.2
``tx1_data[170]`` 347.8    410.5   54.5     54.3    225.3    264.4   66.5     63.3
``tx1_data[169]`` 337.4    401.3   63.7     43.9    220.6    259.7   71.2     58.6
``tx1_data[168]`` 345.6    408.0   57.0     52.2    224.7    263.6   67.3     62.7
``tx1_data[167]`` 348.2    410.9   54.1     54.7    225.6    264.7   66.2     63.5
``tx1_data[166]`` 344.4    406.5   58.5     50.9    224.1    263.0   67.9     62.1
``tx1_data[165]`` 347.6    410.2   54.7     54.1    225.3    264.3   66.5     63.2
``tx1_data[164]`` 346.6    409.2   55.8     53.1    224.9    264.0   66.9     62.8
``tx1_data[163]`` 347.0    409.7   55.3     53.5    224.4    263.4   67.5     62.4
``tx1_data[162]`` 346.3    408.7   56.2     52.8    224.3    263.2   67.7     62.2
``tx1_data[161]`` 346.1    408.5   56.4     52.6    224.1    263.0   67.8     62.1
``tx1_data[160]`` 347.0    409.5   55.5     53.5    224.6    263.4   67.4     62.6
``tx1_data[159]`` 346.3    408.7   56.2     52.8    224.2    263.1   67.7     62.2
``tx1_data[158]`` 344.1    406.1   58.9     50.6    223.5    262.1   68.8     61.5
``tx1_data[157]`` 346.1    408.5   56.5     52.6    224.1    262.9   68.0     62.0
``tx1_data[156]`` 343.7    405.6   59.4     50.3    223.3    261.9   69.0     61.2
``tx1_data[155]`` 347.7    410.3   54.7     54.2    224.6    263.5   67.4     62.6
``tx1_data[154]`` 346.5    409.0   56.0     53.0    224.1    263.0   67.8     62.1
``tx1_data[153]`` 337.6    401.5   63.5     44.1    220.2    259.1   71.8     58.2
``tx1_data[152]`` 346.4    408.9   56.1     52.9    224.2    263.1   67.7     62.2
``tx1_data[151]`` 345.0    407.2   57.8     51.5    223.9    262.5   68.3     61.9
``tx1_data[150]`` 349.4    412.0   52.9     55.9    225.6    264.5   66.4     63.6
``tx1_data[149]`` 345.0    407.1   57.9     51.5    223.9    262.4   68.4     61.8
``tx1_data[148]`` 347.3    409.8   55.2     53.8    224.6    263.5   67.4     62.6
``tx1_data[147]`` 347.0    409.4   55.5     53.5    224.5    263.3   67.5     62.5
``tx1_data[146]`` 346.3    408.5   56.5     52.9    223.4    262.0   68.9     61.4
``tx1_data[145]`` 345.9    408.0   57.0     52.4    223.3    261.9   69.0     61.3
``tx1_data[144]`` 346.4    408.5   56.5     53.0    223.6    262.1   68.8     61.6
``tx1_data[143]`` 346.4    408.5   56.5     52.9    223.5    262.1   68.8     61.5
``tx1_data[142]`` 346.4    408.5   56.5     52.9    223.5    262.1   68.8     61.5
``tx1_data[141]`` 344.3    406.1   58.9     50.9    222.9    261.1   69.7     60.9
``tx1_data[140]`` 346.3    408.5   56.5     52.9    223.5    262.0   68.8     61.5
``tx1_data[139]`` 343.8    405.4   59.5     50.3    222.6    260.8   70.1     60.6
``tx1_data[138]`` 337.5    401.0   63.9     44.0    219.5    258.0   72.9     57.5
``tx1_data[137]`` 344.9    407.2   57.8     51.5    222.6    261.3   69.6     60.5
``tx1_data[136]`` 337.2    400.7   64.3     43.7    219.4    257.9   73.0     57.4
``tx1_data[135]`` 347.3    409.3   55.7     53.8    223.9    262.4   68.5     61.9
``tx1_data[134]`` 344.8    406.8   58.1     51.4    223.3    261.6   69.3     61.3
``tx1_data[133]`` 347.2    409.5   55.4     53.7    223.9    262.5   68.4     61.9
``tx1_data[132]`` 345.7    407.8   57.2     52.2    223.7    262.0   68.9     61.7
``tx1_data[131]`` 338.0    401.7   63.3     44.6    219.9    258.4   72.5     57.8
``tx1_data[130]`` 350.2    413.4   58.3     63.5    225.7    264.7   70.1     67.6
``tx1_data[129]`` 350.4    413.6   58.1     63.7    225.8    264.8   70.0     67.7
``tx1_data[128]`` 350.9    414.2   57.5     64.1    225.9    264.8   70.0     67.8
``tx1_data[127]`` 349.0    412.0   59.7     62.2    225.0    263.9   71.0     66.9
``tx1_data[126]`` 348.5    411.6   60.1     61.8    224.7    263.6   71.2     66.7
``tx1_data[125]`` 345.6    408.1   63.6     58.9    223.6    262.2   72.7     65.5
``tx1_data[124]`` 347.1    410.0   61.7     60.4    224.0    263.0   71.8     66.0
``tx1_data[123]`` 345.3    407.7   64.0     58.6    223.5    262.2   72.6     65.5
``tx1_data[122]`` 346.3    409.1   62.7     59.6    223.7    262.6   72.2     65.6
``tx1_data[121]`` 337.8    402.0   69.7     51.1    219.9    258.8   76.0     61.8
``tx1_data[120]`` 346.9    410.0   61.7     60.1    223.9    263.0   71.8     65.8
``tx1_data[119]`` 346.9    409.8   61.9     60.2    224.1    263.0   71.8     66.0
``tx1_data[118]`` 345.0    407.4   64.3     58.3    223.4    262.1   72.7     65.3
``tx1_data[117]`` 348.4    411.4   60.3     61.7    224.8    263.7   71.1     66.7
``tx1_data[116]`` 348.3    411.4   60.4     61.6    224.7    263.7   71.2     66.6
``tx1_data[115]`` 347.3    410.3   61.5     60.6    224.3    263.3   71.5     66.2
``tx1_data[114]`` 346.0    408.3   56.6     52.5    224.2    263.2   67.7     62.2
``tx1_data[113]`` 346.6    409.1   55.9     53.1    224.5    263.5   67.4     62.5
``tx1_data[112]`` 345.0    407.2   57.8     51.5    223.7    262.7   68.2     61.7
``tx1_data[111]`` 345.6    407.9   57.0     52.2    224.0    263.0   67.9     62.0
``tx1_data[110]`` 343.6    405.4   59.6     50.1    223.3    261.9   68.9     61.3
``tx1_data[109]`` 346.1    408.5   56.5     52.6    224.2    263.2   67.7     62.2
``tx1_data[108]`` 345.1    407.1   57.9     51.6    224.0    262.6   68.3     62.0
``tx1_data[107]`` 339.2    403.2   61.7     45.7    221.2    260.1   70.8     59.2
``tx1_data[106]`` 347.6    410.1   54.9     54.1    224.8    263.6   67.3     62.7
``tx1_data[105]`` 346.6    409.0   56.0     53.2    224.9    263.4   67.4     62.8
``tx1_data[104]`` 348.5    411.2   53.8     55.0    225.3    264.2   66.7     63.3
``tx1_data[103]`` 345.7    408.0   57.0     52.3    224.4    263.0   67.8     62.4
``tx1_data[102]`` 347.4    409.9   55.1     53.9    224.8    263.7   67.2     62.8
``tx1_data[101]`` 348.9    411.8   53.2     55.4    225.5    264.5   66.4     63.4
``tx1_data[100]`` 347.2    409.7   55.3     53.7    224.7    263.7   67.2     62.7
``tx1_data[99]``  347.3    409.8   55.1     53.9    224.8    263.7   67.1     62.8
``tx1_data[98]``  349.6    412.7   52.3     56.1    226.6    265.9   64.9     64.6
``tx1_data[97]``  349.8    412.9   52.1     56.3    226.7    266.0   64.8     64.7
``tx1_data[96]``  346.4    409.1   55.9     52.9    225.1    264.4   66.5     63.0
``tx1_data[95]``  346.6    409.4   55.6     53.1    225.2    264.5   66.4     63.1
``tx1_data[94]``  346.3    409.0   56.0     52.8    225.0    264.3   66.5     63.0
``tx1_data[93]``  346.6    409.4   55.6     53.1    225.2    264.5   66.4     63.1
``tx1_data[92]``  346.8    409.5   55.5     53.3    225.2    264.4   66.4     63.1
``tx1_data[91]``  345.1    407.5   57.5     51.7    224.7    263.7   67.1     62.7
``tx1_data[90]``  346.7    409.4   55.6     53.2    225.0    264.2   66.6     63.0
``tx1_data[89]``  338.7    403.0   61.9     45.3    221.6    260.8   70.0     59.6
``tx1_data[88]``  340.1    404.6   60.4     46.7    222.3    261.5   69.3     60.3
``tx1_data[87]``  349.0    412.0   53.0     55.5    226.3    265.5   65.3     64.2
``tx1_data[86]``  346.2    408.7   56.3     52.7    225.3    264.3   66.6     63.2
``tx1_data[85]``  349.4    412.4   52.6     55.9    226.5    265.8   65.1     64.5
``tx1_data[84]``  349.6    412.7   52.3     56.1    226.6    265.9   65.0     64.5
``tx1_data[83]``  350.9    414.3   50.7     57.5    227.3    266.6   64.3     65.2
``tx1_data[82]``  343.7    408.7   56.3     50.3    223.9    263.2   67.6     61.9
``tx1_data[81]``  351.9    415.5   49.5     58.5    228.3    267.7   63.1     66.2
``tx1_data[80]``  351.5    415.0   50.0     58.0    228.0    267.4   63.4     66.0
``tx1_data[79]``  351.1    414.4   50.5     57.6    227.8    267.2   63.6     65.8
``tx1_data[78]``  351.2    414.6   50.4     57.8    227.8    267.2   63.6     65.8
``tx1_data[77]``  352.5    416.2   48.8     59.0    228.3    267.8   63.0     66.3
``tx1_data[76]``  347.6    410.6   54.4     54.2    226.5    265.7   65.2     64.5
``tx1_data[75]``  351.6    414.9   50.0     58.1    228.0    267.3   63.5     65.9
``tx1_data[74]``  342.6    407.2   57.7     49.1    223.9    263.3   67.5     61.9
``tx1_data[73]``  351.5    414.8   50.1     58.0    228.0    267.4   63.5     65.9
``tx1_data[72]``  349.2    412.2   52.7     55.8    227.3    266.4   64.4     65.3
``tx1_data[71]``  342.3    407.0   58.0     48.8    223.9    263.3   67.6     61.8
``tx1_data[70]``  351.8    415.3   49.7     58.4    228.2    267.6   63.2     66.1
``tx1_data[69]``  350.8    414.2   50.8     57.3    227.7    267.2   63.7     65.7
``tx1_data[68]``  350.9    414.2   50.7     57.4    227.7    267.2   63.7     65.7
``tx1_data[67]``  351.0    414.3   50.6     57.5    227.8    267.3   63.6     65.8
``tx1_data[66]``  351.7    415.2   49.8     58.2    228.1    267.6   63.3     66.1
``tx1_data[65]``  353.3    417.6   47.4     59.9    230.1    270.0   60.9     68.0
``tx1_data[64]``  351.3    415.2   49.8     57.9    229.0    268.9   62.0     67.0
``tx1_data[63]``  351.2    415.0   49.9     57.7    229.0    268.9   62.0     66.9
``tx1_data[62]``  349.0    412.6   52.4     55.5    227.9    267.7   63.1     65.8
``tx1_data[61]``  348.9    412.4   52.6     55.4    227.8    267.7   63.2     65.8
``tx1_data[60]``  348.8    412.3   52.7     55.3    227.7    267.6   63.3     65.7
``tx1_data[59]``  350.0    413.9   51.1     56.5    228.2    268.0   62.8     66.1
``tx1_data[58]``  349.1    412.6   52.4     55.6    227.8    267.6   63.3     65.8
``tx1_data[57]``  346.9    409.9   55.0     53.4    227.1    266.6   64.2     65.0
``tx1_data[56]``  348.5    411.9   53.0     55.1    227.5    267.3   63.6     65.5
``tx1_data[55]``  339.8    404.6   60.4     46.3    223.6    263.3   67.6     61.5
``tx1_data[54]``  342.2    407.3   57.7     48.8    224.4    264.1   66.8     62.4
``tx1_data[53]``  349.5    413.0   51.9     56.0    228.0    267.8   63.1     65.9
``tx1_data[52]``  346.9    409.9   55.1     53.4    226.9    266.5   64.4     64.9
``tx1_data[51]``  348.5    411.9   53.0     55.1    227.5    267.3   63.6     65.5
``tx1_data[50]``  349.4    413.0   52.0     56.0    227.9    267.7   63.2     65.9
``tx1_data[49]``  349.2    412.7   52.3     55.7    227.8    267.7   63.2     65.8
``tx1_data[48]``  352.5    416.5   48.5     59.1    229.5    269.4   61.4     67.5
``tx1_data[47]``  351.0    414.7   50.3     57.5    228.9    268.8   62.0     66.9
``tx1_data[46]``  350.3    414.0   51.0     56.9    228.6    268.5   62.4     66.6
``tx1_data[45]``  351.2    415.0   50.0     57.8    229.0    268.9   62.0     67.0
``tx1_data[44]``  349.6    413.1   51.8     56.1    228.2    268.1   62.7     66.2
``tx1_data[43]``  349.7    413.3   51.7     56.3    228.3    268.2   62.7     66.3
``tx1_data[42]``  348.0    411.1   53.9     54.5    227.7    267.3   63.6     65.7
``tx1_data[41]``  353.1    416.9   48.0     59.7    229.7    269.6   61.3     67.6
``tx1_data[40]``  347.8    410.9   54.0     54.4    227.6    267.2   63.7     65.6
``tx1_data[39]``  341.6    406.7   58.3     48.2    224.6    264.3   66.5     62.6
``tx1_data[38]``  351.8    415.4   49.6     58.4    229.2    268.9   62.0     67.1
``tx1_data[37]``  348.4    411.6   53.3     54.9    228.0    267.6   63.3     66.0
``tx1_data[36]``  351.7    415.4   49.5     58.2    229.1    269.0   61.9     67.1
``tx1_data[35]``  353.8    417.6   47.4     60.3    230.2    270.0   60.9     68.1
``tx1_data[34]``  350.4    414.0   50.9     56.9    228.6    268.4   62.5     66.5
``tx1_data[33]``  350.4    414.0   51.0     56.9    228.6    268.4   62.4     66.6
``tx1_data[32]``  354.2    418.2   46.8     60.7    230.5    270.6   60.3     68.4
``tx1_data[31]``  351.6    415.6   49.4     58.1    229.5    269.6   61.2     67.5
``tx1_data[30]``  351.3    415.2   49.8     57.8    229.4    269.4   61.5     67.3
``tx1_data[29]``  351.2    415.1   49.9     57.7    229.4    269.4   61.4     67.3
``tx1_data[28]``  351.4    415.3   49.7     57.9    229.4    269.4   61.4     67.4
``tx1_data[27]``  351.8    415.8   49.2     58.3    229.6    269.7   61.2     67.6
``tx1_data[26]``  351.5    415.4   49.6     58.0    229.4    269.4   61.4     67.4
``tx1_data[25]``  349.3    412.8   52.2     55.8    228.7    268.5   62.4     66.7
``tx1_data[24]``  352.4    416.4   48.6     58.9    229.6    269.7   61.2     67.6
``tx1_data[23]``  348.5    411.8   53.2     55.0    228.3    268.0   62.9     66.2
``tx1_data[22]``  341.3    406.5   58.5     47.8    224.7    264.7   66.2     62.7
``tx1_data[21]``  351.2    415.1   49.9     57.7    229.2    269.3   61.6     67.2
``tx1_data[20]``  350.1    414.0   51.0     56.7    229.2    269.0   61.9     67.1
``tx1_data[19]``  352.8    416.9   48.1     59.3    230.0    270.1   60.8     68.0
``tx1_data[18]``  350.9    414.8   50.2     57.4    229.1    269.2   61.7     67.1
``tx1_data[17]``  349.8    413.5   51.5     56.3    228.6    268.7   62.2     66.6
``tx1_data[16]``  349.3    413.0   52.0     55.8    228.4    268.4   62.5     66.3
``tx1_data[15]``  351.3    415.4   49.5     57.9    229.6    269.7   61.1     67.5
``tx1_data[14]``  349.8    413.6   51.4     56.4    228.9    269.1   61.8     66.9
``tx1_data[13]``  349.8    413.6   51.4     56.3    229.0    269.1   61.7     66.9
``tx1_data[12]``  349.9    413.6   51.4     56.4    228.9    269.1   61.8     66.9
``tx1_data[11]``  350.4    414.2   50.8     56.9    229.2    269.3   61.5     67.2
``tx1_data[10]``  349.8    413.6   51.4     56.3    228.9    269.0   61.9     66.9
``tx1_data[9]``   349.5    413.2   51.8     56.0    228.8    268.9   62.0     66.7
``tx1_data[8]``   347.7    411.0   54.0     54.3    228.2    268.0   62.9     66.1
``tx1_data[7]``   350.6    414.4   50.6     57.1    229.2    269.3   61.6     67.2
``tx1_data[6]``   350.1    414.1   50.8     56.7    228.7    268.9   62.0     66.7
``tx1_data[5]``   341.6    406.8   58.2     48.1    225.1    265.2   65.7     63.1
``tx1_data[4]``   350.6    414.5   50.5     57.1    229.3    269.4   61.5     67.3
``tx1_data[3]``   347.9    411.2   53.8     54.5    228.3    268.1   62.7     66.2
``tx1_data[2]``   350.0    413.7   51.3     56.5    228.9    269.1   61.8     66.9
``tx1_data[1]``   350.8    414.7   50.3     57.3    229.4    269.5   61.4     67.3
``tx1_data[0]``   350.2    413.9   51.0     56.7    229.0    269.2   61.7     67.0
``tx1_ctrl[7]``   353.6    417.6   47.4     60.1    229.4    269.2   61.6     67.4
``tx1_ctrl[6]``   346.3    412.0   52.9     52.9    226.3    266.2   64.7     64.3
``tx1_ctrl[5]``   352.3    416.1   48.9     58.8    229.0    268.7   62.2     66.9
``tx1_ctrl[4]``   352.3    416.0   49.0     58.8    229.0    268.7   62.2     66.9
``tx1_ctrl[3]``   353.4    417.3   47.7     59.9    229.5    269.2   61.6     67.4
``tx1_ctrl[2]``   350.1    413.6   51.3     56.6    228.4    267.8   63.1     66.3
``tx1_ctrl[1]``   351.6    415.2   49.8     58.1    228.5    268.2   62.7     66.5
``tx1_ctrl[0]``   342.1    407.1   57.9     48.6    224.3    264.0   66.9     62.3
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
RX0  SS     130.1            136.5               6.5  236.6       233.5
RX0  FF     71.8             78.7                6.9  259.4       250.0
RX1  SS     129.6            135.9               6.3  258.1       213.8
RX1  FF     72.0             79.1                7.0  270.4       239.0
==== ====== ================ =================== ==== =========== ==========

3.1 RX lane 0
-------------

The capture register, insertion and window slacks of each pin of RX lane 0
are given below in ps.

================= =============================================== ============ ======== ======= ============ ======== =======
Pin               Capture clock pin                               SS insertion SS setup SS hold FF insertion FF setup FF hold
================= =============================================== ============ ======== ======= ============ ======== =======
``rx0_data[255]`` ``u_rx_lane0.capture_data_q[255]$_DFF_P_/CLK``  136.3        243.6    254.9   78.2         263.6    260.1
``rx0_data[254]`` ``u_rx_lane0.capture_data_q[254]$_DFF_P_/CLK``  136.4        243.6    254.9   78.4         263.6    260.0
``rx0_data[253]`` ``u_rx_lane0.capture_data_q[253]$_DFF_P_/CLK``  136.4        246.0    252.7   78.4         265.0    258.9
``rx0_data[252]`` ``u_rx_lane0.capture_data_q[252]$_DFF_P_/CLK``  136.5        245.2    253.4   78.4         264.5    259.2
``rx0_data[251]`` ``u_rx_lane0.capture_data_q[251]$_DFF_P_/CLK``  136.5        244.3    254.2   78.5         264.0    259.7
``rx0_data[250]`` ``u_rx_lane0.capture_data_q[250]$_DFF_P_/CLK``  136.5        245.2    253.4   78.5         264.6    259.2
``rx0_data[249]`` ``u_rx_lane0.capture_data_q[249]$_DFF_P_/CLK``  136.5        244.3    254.2   78.5         264.0    259.7
``rx0_data[248]`` ``u_rx_lane0.capture_data_q[248]$_DFF_P_/CLK``  136.5        244.3    254.2   78.5         264.1    259.5
``rx0_data[247]`` ``u_rx_lane0.capture_data_q[247]$_DFF_P_/CLK``  136.5        242.8    255.6   78.5         263.4    260.2
``rx0_data[246]`` ``u_rx_lane0.capture_data_q[246]$_DFF_P_/CLK``  136.1        243.4    255.2   78.2         263.6    260.1
``rx0_data[245]`` ``u_rx_lane0.capture_data_q[245]$_DFF_P_/CLK``  136.1        242.0    256.4   78.2         262.8    260.8
``rx0_data[244]`` ``u_rx_lane0.capture_data_q[244]$_DFF_P_/CLK``  136.2        241.5    256.8   78.3         262.6    261.0
``rx0_data[243]`` ``u_rx_lane0.capture_data_q[243]$_DFF_P_/CLK``  136.1        242.8    255.7   78.2         263.3    260.4
``rx0_data[242]`` ``u_rx_lane0.capture_data_q[242]$_DFF_P_/CLK``  136.0        243.2    255.4   78.2         263.4    260.3
``rx0_data[241]`` ``u_rx_lane0.capture_data_q[241]$_DFF_P_/CLK``  136.2        240.9    257.3   78.3         262.3    261.2
``rx0_data[240]`` ``u_rx_lane0.capture_data_q[240]$_DFF_P_/CLK``  136.0        237.7    260.3   78.1         260.4    263.0
``rx0_data[239]`` ``u_rx_lane0.capture_data_q[239]$_DFF_P_/CLK``  136.0        241.2    257.2   78.1         262.3    261.3
``rx0_data[238]`` ``u_rx_lane0.capture_data_q[238]$_DFF_P_/CLK``  135.9        244.4    254.3   78.0         264.0    259.8
``rx0_data[237]`` ``u_rx_lane0.capture_data_q[237]$_DFF_P_/CLK``  135.9        240.3    257.9   78.0         261.8    261.8
``rx0_data[236]`` ``u_rx_lane0.capture_data_q[236]$_DFF_P_/CLK``  135.9        244.6    254.2   78.0         264.1    259.8
``rx0_data[235]`` ``u_rx_lane0.capture_data_q[235]$_DFF_P_/CLK``  135.6        264.1    237.1   77.7         273.6    251.2
``rx0_data[234]`` ``u_rx_lane0.capture_data_q[234]$_DFF_P_/CLK``  135.8        264.3    236.8   77.9         273.8    250.9
``rx0_data[233]`` ``u_rx_lane0.capture_data_q[233]$_DFF_P_/CLK``  135.8        263.3    237.7   77.9         273.2    251.4
``rx0_data[232]`` ``u_rx_lane0.capture_data_q[232]$_DFF_P_/CLK``  135.8        264.2    236.9   77.9         273.8    250.9
``rx0_data[231]`` ``u_rx_lane0.capture_data_q[231]$_DFF_P_/CLK``  135.8        265.3    235.9   77.9         274.3    250.5
``rx0_data[230]`` ``u_rx_lane0.capture_data_q[230]$_DFF_P_/CLK``  136.0        263.2    237.7   78.0         273.2    251.3
``rx0_data[229]`` ``u_rx_lane0.capture_data_q[229]$_DFF_P_/CLK``  136.0        237.3    260.5   78.1         260.0    263.2
``rx0_data[228]`` ``u_rx_lane0.capture_data_q[228]$_DFF_P_/CLK``  136.0        243.2    255.3   78.0         263.4    260.3
``rx0_data[227]`` ``u_rx_lane0.capture_data_q[227]$_DFF_P_/CLK``  136.0        242.4    256.0   78.0         262.9    260.7
``rx0_data[226]`` ``u_rx_lane0.capture_data_q[226]$_DFF_P_/CLK``  136.0        241.4    256.9   78.0         262.2    261.3
``rx0_data[225]`` ``u_rx_lane0.capture_data_q[225]$_DFF_P_/CLK``  135.9        242.0    256.4   77.9         262.6    261.0
``rx0_data[224]`` ``u_rx_lane0.capture_data_q[224]$_DFF_P_/CLK``  135.9        243.0    255.5   77.9         263.2    260.5
``rx0_data[223]`` ``u_rx_lane0.capture_data_q[223]$_DFF_P_/CLK``  135.9        264.8    236.3   77.9         274.0    250.6
``rx0_data[222]`` ``u_rx_lane0.capture_data_q[222]$_DFF_P_/CLK``  135.8        265.8    235.4   77.8         274.5    250.3
``rx0_data[221]`` ``u_rx_lane0.capture_data_q[221]$_DFF_P_/CLK``  135.8        265.3    235.9   77.8         274.1    250.6
``rx0_data[220]`` ``u_rx_lane0.capture_data_q[220]$_DFF_P_/CLK``  135.7        262.1    238.8   77.7         272.5    252.0
``rx0_data[219]`` ``u_rx_lane0.capture_data_q[219]$_DFF_P_/CLK``  135.7        263.3    237.8   77.6         273.0    251.6
``rx0_data[218]`` ``u_rx_lane0.capture_data_q[218]$_DFF_P_/CLK``  135.6        263.9    237.2   77.6         273.3    251.3
``rx0_data[217]`` ``u_rx_lane0.capture_data_q[217]$_DFF_P_/CLK``  135.5        262.3    238.7   77.5         272.5    252.1
``rx0_data[216]`` ``u_rx_lane0.capture_data_q[216]$_DFF_P_/CLK``  135.3        262.7    238.4   77.3         272.6    252.1
``rx0_data[215]`` ``u_rx_lane0.capture_data_q[215]$_DFF_P_/CLK``  135.4        260.8    240.1   77.3         271.6    253.0
``rx0_data[214]`` ``u_rx_lane0.capture_data_q[214]$_DFF_P_/CLK``  135.4        264.9    236.4   77.3         273.9    251.0
``rx0_data[213]`` ``u_rx_lane0.capture_data_q[213]$_DFF_P_/CLK``  135.2        260.6    240.3   77.3         271.5    253.1
``rx0_data[212]`` ``u_rx_lane0.capture_data_q[212]$_DFF_P_/CLK``  135.2        266.2    235.3   77.3         274.6    250.4
``rx0_data[211]`` ``u_rx_lane0.capture_data_q[211]$_DFF_P_/CLK``  135.2        264.0    237.3   77.3         273.2    251.5
``rx0_data[210]`` ``u_rx_lane0.capture_data_q[210]$_DFF_P_/CLK``  135.1        266.5    235.0   77.2         274.8    250.2
``rx0_data[209]`` ``u_rx_lane0.capture_data_q[209]$_DFF_P_/CLK``  135.0        264.0    237.3   77.2         273.3    251.5
``rx0_data[208]`` ``u_rx_lane0.capture_data_q[208]$_DFF_P_/CLK``  135.0        264.6    236.8   77.1         273.6    251.3
``rx0_data[207]`` ``u_rx_lane0.capture_data_q[207]$_DFF_P_/CLK``  134.7        265.5    236.0   76.8         274.0    251.0
``rx0_data[206]`` ``u_rx_lane0.capture_data_q[206]$_DFF_P_/CLK``  134.9        264.9    236.6   77.0         273.8    251.2
``rx0_data[205]`` ``u_rx_lane0.capture_data_q[205]$_DFF_P_/CLK``  134.9        267.4    234.3   77.0         275.1    250.0
``rx0_data[204]`` ``u_rx_lane0.capture_data_q[204]$_DFF_P_/CLK``  135.0        266.6    235.0   77.1         274.7    250.4
``rx0_data[203]`` ``u_rx_lane0.capture_data_q[203]$_DFF_P_/CLK``  135.0        265.3    236.1   77.1         273.9    251.0
``rx0_data[202]`` ``u_rx_lane0.capture_data_q[202]$_DFF_P_/CLK``  135.1        266.1    235.4   77.2         274.4    250.5
``rx0_data[201]`` ``u_rx_lane0.capture_data_q[201]$_DFF_P_/CLK``  135.1        266.1    235.4   77.2         274.5    250.5
``rx0_data[200]`` ``u_rx_lane0.capture_data_q[200]$_DFF_P_/CLK``  135.1        260.5    240.4   77.2         271.5    253.1
``rx0_data[199]`` ``u_rx_lane0.capture_data_q[199]$_DFF_P_/CLK``  135.1        264.1    237.2   77.2         273.4    251.4
``rx0_data[198]`` ``u_rx_lane0.capture_data_q[198]$_DFF_P_/CLK``  135.1        264.5    236.8   77.2         273.6    251.2
``rx0_data[197]`` ``u_rx_lane0.capture_data_q[197]$_DFF_P_/CLK``  134.6        262.9    238.4   76.5         272.3    252.6
``rx0_data[196]`` ``u_rx_lane0.capture_data_q[196]$_DFF_P_/CLK``  134.6        262.6    238.7   76.5         272.2    252.6
``rx0_data[195]`` ``u_rx_lane0.capture_data_q[195]$_DFF_P_/CLK``  134.5        264.7    236.8   76.4         273.3    251.7
``rx0_data[194]`` ``u_rx_lane0.capture_data_q[194]$_DFF_P_/CLK``  134.5        265.5    236.1   76.4         273.7    251.4
``rx0_data[193]`` ``u_rx_lane0.capture_data_q[193]$_DFF_P_/CLK``  134.4        265.5    236.1   76.4         273.7    251.4
``rx0_data[192]`` ``u_rx_lane0.capture_data_q[192]$_DFF_P_/CLK``  134.4        265.2    236.3   76.3         273.4    251.6
``rx0_data[191]`` ``u_rx_lane0.capture_data_q[191]$_DFF_P_/CLK``  134.4        265.9    235.8   76.3         273.8    251.3
``rx0_data[190]`` ``u_rx_lane0.capture_data_q[190]$_DFF_P_/CLK``  134.4        265.9    235.8   76.3         273.8    251.3
``rx0_data[189]`` ``u_rx_lane0.capture_data_q[189]$_DFF_P_/CLK``  134.3        265.6    236.1   76.2         273.6    251.5
``rx0_data[188]`` ``u_rx_lane0.capture_data_q[188]$_DFF_P_/CLK``  134.3        264.1    237.4   76.2         272.8    252.2
``rx0_data[187]`` ``u_rx_lane0.capture_data_q[187]$_DFF_P_/CLK``  134.3        264.8    236.8   76.2         273.2    251.8
``rx0_data[186]`` ``u_rx_lane0.capture_data_q[186]$_DFF_P_/CLK``  134.3        263.9    237.6   76.2         272.8    252.2
``rx0_data[185]`` ``u_rx_lane0.capture_data_q[185]$_DFF_P_/CLK``  134.4        265.5    236.2   76.3         273.6    251.5
``rx0_data[184]`` ``u_rx_lane0.capture_data_q[184]$_DFF_P_/CLK``  134.4        261.8    239.4   76.3         271.6    253.2
``rx0_data[183]`` ``u_rx_lane0.capture_data_q[183]$_DFF_P_/CLK``  134.4        266.1    235.6   76.3         274.0    251.1
``rx0_data[182]`` ``u_rx_lane0.capture_data_q[182]$_DFF_P_/CLK``  134.4        266.7    235.1   76.3         274.3    250.9
``rx0_data[181]`` ``u_rx_lane0.capture_data_q[181]$_DFF_P_/CLK``  134.4        266.2    235.5   76.3         274.0    251.1
``rx0_data[180]`` ``u_rx_lane0.capture_data_q[180]$_DFF_P_/CLK``  133.0        264.7    237.3   75.0         272.8    252.6
``rx0_data[179]`` ``u_rx_lane0.capture_data_q[179]$_DFF_P_/CLK``  133.0        264.7    237.3   75.0         272.7    252.7
``rx0_data[178]`` ``u_rx_lane0.capture_data_q[178]$_DFF_P_/CLK``  133.0        266.5    235.7   75.0         273.7    251.8
``rx0_data[177]`` ``u_rx_lane0.capture_data_q[177]$_DFF_P_/CLK``  133.0        265.2    236.8   75.0         272.9    252.4
``rx0_data[176]`` ``u_rx_lane0.capture_data_q[176]$_DFF_P_/CLK``  133.0        265.0    237.1   75.0         272.9    252.5
``rx0_data[175]`` ``u_rx_lane0.capture_data_q[175]$_DFF_P_/CLK``  132.9        264.2    237.8   74.9         272.4    253.0
``rx0_data[174]`` ``u_rx_lane0.capture_data_q[174]$_DFF_P_/CLK``  132.9        264.7    237.3   74.9         272.6    252.8
``rx0_data[173]`` ``u_rx_lane0.capture_data_q[173]$_DFF_P_/CLK``  132.7        264.0    238.0   74.7         272.2    253.2
``rx0_data[172]`` ``u_rx_lane0.capture_data_q[172]$_DFF_P_/CLK``  132.9        263.4    238.5   74.9         272.0    253.3
``rx0_data[171]`` ``u_rx_lane0.capture_data_q[171]$_DFF_P_/CLK``  132.9        264.8    237.2   74.9         272.7    252.7
``rx0_data[170]`` ``u_rx_lane0.capture_data_q[170]$_DFF_P_/CLK``  133.0        264.4    237.6   74.9         272.6    252.8
``rx0_data[169]`` ``u_rx_lane0.capture_data_q[169]$_DFF_P_/CLK``  133.0        264.7    237.3   75.0         272.7    252.7
``rx0_data[168]`` ``u_rx_lane0.capture_data_q[168]$_DFF_P_/CLK``  133.0        265.9    236.3   75.0         273.4    252.1
``rx0_data[167]`` ``u_rx_lane0.capture_data_q[167]$_DFF_P_/CLK``  133.0        264.5    237.5   75.0         272.6    252.7
``rx0_data[166]`` ``u_rx_lane0.capture_data_q[166]$_DFF_P_/CLK``  133.0        264.9    237.1   75.0         272.8    252.5
``rx0_data[165]`` ``u_rx_lane0.capture_data_q[165]$_DFF_P_/CLK``  133.0        265.3    236.7   75.0         273.0    252.4
``rx0_data[164]`` ``u_rx_lane0.capture_data_q[164]$_DFF_P_/CLK``  132.2        263.5    238.7   74.0         271.6    253.9
``rx0_data[163]`` ``u_rx_lane0.capture_data_q[163]$_DFF_P_/CLK``  132.2        263.8    238.4   73.9         271.7    253.8
``rx0_data[162]`` ``u_rx_lane0.capture_data_q[162]$_DFF_P_/CLK``  132.2        263.4    238.7   73.9         271.5    254.0
``rx0_data[161]`` ``u_rx_lane0.capture_data_q[161]$_DFF_P_/CLK``  132.1        265.5    236.9   73.9         272.5    253.2
``rx0_data[160]`` ``u_rx_lane0.capture_data_q[160]$_DFF_P_/CLK``  132.1        262.3    239.7   73.8         270.9    254.6
``rx0_data[159]`` ``u_rx_lane0.capture_data_q[159]$_DFF_P_/CLK``  132.1        262.0    240.0   73.8         270.7    254.8
``rx0_data[158]`` ``u_rx_lane0.capture_data_q[158]$_DFF_P_/CLK``  132.0        262.3    239.8   73.7         270.9    254.7
``rx0_data[157]`` ``u_rx_lane0.capture_data_q[157]$_DFF_P_/CLK``  132.1        261.1    240.9   73.8         270.2    255.2
``rx0_data[156]`` ``u_rx_lane0.capture_data_q[156]$_DFF_P_/CLK``  132.0        261.5    240.5   73.7         270.4    255.1
``rx0_data[155]`` ``u_rx_lane0.capture_data_q[155]$_DFF_P_/CLK``  132.0        261.0    240.9   73.7         270.1    255.4
``rx0_data[154]`` ``u_rx_lane0.capture_data_q[154]$_DFF_P_/CLK``  132.0        261.0    241.0   73.7         270.1    255.3
``rx0_data[153]`` ``u_rx_lane0.capture_data_q[153]$_DFF_P_/CLK``  132.1        262.4    239.6   73.8         270.9    254.6
``rx0_data[152]`` ``u_rx_lane0.capture_data_q[152]$_DFF_P_/CLK``  132.1        263.2    239.0   73.8         271.3    254.2
``rx0_data[151]`` ``u_rx_lane0.capture_data_q[151]$_DFF_P_/CLK``  132.1        263.4    238.8   73.8         271.5    254.1
``rx0_data[150]`` ``u_rx_lane0.capture_data_q[150]$_DFF_P_/CLK``  132.1        262.7    239.4   73.8         271.1    254.4
``rx0_data[149]`` ``u_rx_lane0.capture_data_q[149]$_DFF_P_/CLK``  132.1        262.9    239.2   73.9         271.2    254.3
``rx0_data[148]`` ``u_rx_lane0.capture_data_q[148]$_DFF_P_/CLK``  132.1        263.4    238.7   73.9         271.5    254.0
``rx0_data[147]`` ``u_rx_lane0.capture_data_q[147]$_DFF_P_/CLK``  130.4        263.5    239.2   72.2         270.9    255.1
``rx0_data[146]`` ``u_rx_lane0.capture_data_q[146]$_DFF_P_/CLK``  130.4        262.9    239.7   72.2         270.6    255.4
``rx0_data[145]`` ``u_rx_lane0.capture_data_q[145]$_DFF_P_/CLK``  130.4        261.2    241.3   72.2         269.7    256.2
``rx0_data[144]`` ``u_rx_lane0.capture_data_q[144]$_DFF_P_/CLK``  130.4        262.0    240.6   72.1         270.2    255.8
``rx0_data[143]`` ``u_rx_lane0.capture_data_q[143]$_DFF_P_/CLK``  130.3        262.4    240.2   72.1         270.4    255.7
``rx0_data[142]`` ``u_rx_lane0.capture_data_q[142]$_DFF_P_/CLK``  130.3        262.3    240.3   72.1         270.3    255.7
``rx0_data[141]`` ``u_rx_lane0.capture_data_q[141]$_DFF_P_/CLK``  130.3        259.7    242.6   72.1         268.8    257.0
``rx0_data[140]`` ``u_rx_lane0.capture_data_q[140]$_DFF_P_/CLK``  130.3        261.4    241.2   72.0         269.6    256.3
``rx0_data[139]`` ``u_rx_lane0.capture_data_q[139]$_DFF_P_/CLK``  130.1        260.7    241.8   71.8         269.2    256.8
``rx0_data[138]`` ``u_rx_lane0.capture_data_q[138]$_DFF_P_/CLK``  130.3        261.2    241.3   72.0         269.7    256.3
``rx0_data[137]`` ``u_rx_lane0.capture_data_q[137]$_DFF_P_/CLK``  130.3        261.0    241.5   72.0         269.5    256.4
``rx0_data[136]`` ``u_rx_lane0.capture_data_q[136]$_DFF_P_/CLK``  130.3        261.8    240.8   72.1         270.0    256.0
``rx0_data[135]`` ``u_rx_lane0.capture_data_q[135]$_DFF_P_/CLK``  130.3        263.8    239.0   72.1         271.1    255.0
``rx0_data[134]`` ``u_rx_lane0.capture_data_q[134]$_DFF_P_/CLK``  130.4        262.3    240.3   72.1         270.3    255.7
``rx0_data[133]`` ``u_rx_lane0.capture_data_q[133]$_DFF_P_/CLK``  130.4        262.5    240.1   72.1         270.4    255.6
``rx0_data[132]`` ``u_rx_lane0.capture_data_q[132]$_DFF_P_/CLK``  130.4        262.3    240.3   72.2         270.3    255.7
``rx0_data[131]`` ``u_rx_lane0.capture_data_q[131]$_DFF_P_/CLK``  131.6        263.9    238.5   73.3         271.5    254.2
``rx0_data[130]`` ``u_rx_lane0.capture_data_q[130]$_DFF_P_/CLK``  131.6        263.7    238.6   73.3         271.4    254.3
``rx0_data[129]`` ``u_rx_lane0.capture_data_q[129]$_DFF_P_/CLK``  131.6        263.7    238.6   73.3         271.5    254.2
``rx0_data[128]`` ``u_rx_lane0.capture_data_q[128]$_DFF_P_/CLK``  131.6        264.6    237.8   73.3         271.9    253.8
``rx0_data[127]`` ``u_rx_lane0.capture_data_q[127]$_DFF_P_/CLK``  131.6        264.7    237.7   73.3         272.0    253.8
``rx0_data[126]`` ``u_rx_lane0.capture_data_q[126]$_DFF_P_/CLK``  131.5        263.6    238.7   73.3         271.4    254.3
``rx0_data[125]`` ``u_rx_lane0.capture_data_q[125]$_DFF_P_/CLK``  131.5        263.4    238.9   73.2         271.2    254.5
``rx0_data[124]`` ``u_rx_lane0.capture_data_q[124]$_DFF_P_/CLK``  131.5        264.4    238.0   73.2         271.8    254.0
``rx0_data[123]`` ``u_rx_lane0.capture_data_q[123]$_DFF_P_/CLK``  131.4        264.5    237.9   73.1         271.8    254.0
``rx0_data[122]`` ``u_rx_lane0.capture_data_q[122]$_DFF_P_/CLK``  131.4        266.3    236.4   73.1         272.8    253.2
``rx0_data[121]`` ``u_rx_lane0.capture_data_q[121]$_DFF_P_/CLK``  131.5        265.4    237.1   73.2         272.3    253.6
``rx0_data[120]`` ``u_rx_lane0.capture_data_q[120]$_DFF_P_/CLK``  131.5        265.8    236.7   73.2         272.6    253.3
``rx0_data[119]`` ``u_rx_lane0.capture_data_q[119]$_DFF_P_/CLK``  131.5        264.6    237.8   73.2         271.9    253.9
``rx0_data[118]`` ``u_rx_lane0.capture_data_q[118]$_DFF_P_/CLK``  131.6        264.3    238.1   73.3         271.7    254.0
``rx0_data[117]`` ``u_rx_lane0.capture_data_q[117]$_DFF_P_/CLK``  131.6        266.4    236.2   73.3         272.9    253.0
``rx0_data[116]`` ``u_rx_lane0.capture_data_q[116]$_DFF_P_/CLK``  131.6        265.0    237.5   73.3         272.1    253.7
``rx0_data[115]`` ``u_rx_lane0.capture_data_q[115]$_DFF_P_/CLK``  131.6        265.4    237.1   73.3         272.4    253.5
``rx0_data[114]`` ``u_rx_lane0.capture_data_q[114]$_DFF_P_/CLK``  132.5        265.3    236.9   74.5         272.8    252.7
``rx0_data[113]`` ``u_rx_lane0.capture_data_q[113]$_DFF_P_/CLK``  132.5        266.4    235.9   74.5         273.5    252.1
``rx0_data[112]`` ``u_rx_lane0.capture_data_q[112]$_DFF_P_/CLK``  132.5        266.4    235.9   74.5         273.4    252.1
``rx0_data[111]`` ``u_rx_lane0.capture_data_q[111]$_DFF_P_/CLK``  132.5        266.6    235.7   74.5         273.6    252.0
``rx0_data[110]`` ``u_rx_lane0.capture_data_q[110]$_DFF_P_/CLK``  132.5        265.8    236.4   74.5         273.1    252.4
``rx0_data[109]`` ``u_rx_lane0.capture_data_q[109]$_DFF_P_/CLK``  132.5        265.6    236.7   74.5         273.0    252.5
``rx0_data[108]`` ``u_rx_lane0.capture_data_q[108]$_DFF_P_/CLK``  132.4        267.1    235.3   74.4         273.7    251.9
``rx0_data[107]`` ``u_rx_lane0.capture_data_q[107]$_DFF_P_/CLK``  132.5        266.9    235.5   74.4         273.7    252.0
``rx0_data[106]`` ``u_rx_lane0.capture_data_q[106]$_DFF_P_/CLK``  132.5        266.4    235.9   74.5         273.4    252.2
``rx0_data[105]`` ``u_rx_lane0.capture_data_q[105]$_DFF_P_/CLK``  132.5        266.2    236.1   74.5         273.3    252.2
``rx0_data[104]`` ``u_rx_lane0.capture_data_q[104]$_DFF_P_/CLK``  132.6        266.9    235.5   74.5         273.7    251.9
``rx0_data[103]`` ``u_rx_lane0.capture_data_q[103]$_DFF_P_/CLK``  132.6        265.8    236.4   74.6         273.2    252.4
``rx0_data[102]`` ``u_rx_lane0.capture_data_q[102]$_DFF_P_/CLK``  132.6        266.6    235.7   74.6         273.6    252.0
``rx0_data[101]`` ``u_rx_lane0.capture_data_q[101]$_DFF_P_/CLK``  132.6        265.3    236.8   74.6         273.0    252.5
``rx0_data[100]`` ``u_rx_lane0.capture_data_q[100]$_DFF_P_/CLK``  132.6        266.9    235.4   74.6         273.8    251.8
``rx0_data[99]``  ``u_rx_lane0.capture_data_q[99]$_DFF_P_/CLK``   132.6        265.7    236.5   74.6         273.1    252.4
``rx0_data[98]``  ``u_rx_lane0.capture_data_q[98]$_DFF_P_/CLK``   134.1        267.5    234.3   76.1         274.7    250.5
``rx0_data[97]``  ``u_rx_lane0.capture_data_q[97]$_DFF_P_/CLK``   134.1        267.0    234.8   76.1         274.4    250.7
``rx0_data[96]``  ``u_rx_lane0.capture_data_q[96]$_DFF_P_/CLK``   134.1        267.5    234.4   76.1         274.7    250.5
``rx0_data[95]``  ``u_rx_lane0.capture_data_q[95]$_DFF_P_/CLK``   134.1        267.8    234.1   76.1         274.9    250.4
``rx0_data[94]``  ``u_rx_lane0.capture_data_q[94]$_DFF_P_/CLK``   134.1        268.4    233.5   76.1         275.2    250.1
``rx0_data[93]``  ``u_rx_lane0.capture_data_q[93]$_DFF_P_/CLK``   134.0        268.1    233.9   76.1         275.0    250.3
``rx0_data[92]``  ``u_rx_lane0.capture_data_q[92]$_DFF_P_/CLK``   134.0        266.6    235.1   76.0         274.2    250.9
``rx0_data[91]``  ``u_rx_lane0.capture_data_q[91]$_DFF_P_/CLK``   134.0        268.0    233.9   76.0         274.9    250.3
``rx0_data[90]``  ``u_rx_lane0.capture_data_q[90]$_DFF_P_/CLK``   133.9        267.7    234.3   76.0         274.7    250.5
``rx0_data[89]``  ``u_rx_lane0.capture_data_q[89]$_DFF_P_/CLK``   133.9        267.1    234.7   75.9         274.4    250.9
``rx0_data[88]``  ``u_rx_lane0.capture_data_q[88]$_DFF_P_/CLK``   133.9        267.3    234.6   75.9         274.4    250.8
``rx0_data[87]``  ``u_rx_lane0.capture_data_q[87]$_DFF_P_/CLK``   133.9        265.3    236.4   75.9         273.4    251.7
``rx0_data[86]``  ``u_rx_lane0.capture_data_q[86]$_DFF_P_/CLK``   134.0        265.4    236.2   76.0         273.4    251.6
``rx0_data[85]``  ``u_rx_lane0.capture_data_q[85]$_DFF_P_/CLK``   134.0        265.7    236.0   76.0         273.6    251.5
``rx0_data[84]``  ``u_rx_lane0.capture_data_q[84]$_DFF_P_/CLK``   134.0        265.7    236.0   76.0         273.6    251.4
``rx0_data[83]``  ``u_rx_lane0.capture_data_q[83]$_DFF_P_/CLK``   134.0        265.7    236.0   76.0         273.5    251.5
``rx0_data[82]``  ``u_rx_lane0.capture_data_q[82]$_DFF_P_/CLK``   134.0        265.7    236.0   76.0         273.7    251.4
``rx0_data[81]``  ``u_rx_lane0.capture_data_q[81]$_DFF_P_/CLK``   134.5        266.0    235.6   76.7         274.2    250.8
``rx0_data[80]``  ``u_rx_lane0.capture_data_q[80]$_DFF_P_/CLK``   134.5        267.2    234.5   76.7         274.8    250.3
``rx0_data[79]``  ``u_rx_lane0.capture_data_q[79]$_DFF_P_/CLK``   134.5        265.5    236.0   76.7         273.9    251.0
``rx0_data[78]``  ``u_rx_lane0.capture_data_q[78]$_DFF_P_/CLK``   134.5        265.4    236.1   76.6         273.8    251.2
``rx0_data[77]``  ``u_rx_lane0.capture_data_q[77]$_DFF_P_/CLK``   134.5        265.8    235.8   76.6         274.0    250.9
``rx0_data[76]``  ``u_rx_lane0.capture_data_q[76]$_DFF_P_/CLK``   134.5        266.6    235.0   76.6         274.4    250.6
``rx0_data[75]``  ``u_rx_lane0.capture_data_q[75]$_DFF_P_/CLK``   134.4        266.3    235.3   76.6         274.2    250.8
``rx0_data[74]``  ``u_rx_lane0.capture_data_q[74]$_DFF_P_/CLK``   134.4        267.7    234.1   76.5         275.0    250.2
``rx0_data[73]``  ``u_rx_lane0.capture_data_q[73]$_DFF_P_/CLK``   134.4        266.7    235.0   76.6         274.5    250.6
``rx0_data[72]``  ``u_rx_lane0.capture_data_q[72]$_DFF_P_/CLK``   134.5        266.5    235.2   76.6         274.3    250.7
``rx0_data[71]``  ``u_rx_lane0.capture_data_q[71]$_DFF_P_/CLK``   134.5        265.3    236.2   76.6         273.8    251.1
``rx0_data[70]``  ``u_rx_lane0.capture_data_q[70]$_DFF_P_/CLK``   134.5        267.7    234.1   76.7         275.0    250.1
``rx0_data[69]``  ``u_rx_lane0.capture_data_q[69]$_DFF_P_/CLK``   134.5        266.2    235.3   76.7         274.2    250.7
``rx0_data[68]``  ``u_rx_lane0.capture_data_q[68]$_DFF_P_/CLK``   134.6        267.3    234.4   76.7         274.9    250.2
``rx0_data[67]``  ``u_rx_lane0.capture_data_q[67]$_DFF_P_/CLK``   134.6        262.4    238.8   76.7         272.1    252.6
``rx0_data[66]``  ``u_rx_lane0.capture_data_q[66]$_DFF_P_/CLK``   134.6        265.8    235.8   76.7         274.1    250.9
``rx0_data[65]``  ``u_rx_lane0.capture_data_q[65]$_DFF_P_/CLK``   135.6        242.7    255.7   77.7         263.0    260.7
``rx0_data[64]``  ``u_rx_lane0.capture_data_q[64]$_DFF_P_/CLK``   135.6        246.3    252.5   77.7         264.9    259.0
``rx0_data[63]``  ``u_rx_lane0.capture_data_q[63]$_DFF_P_/CLK``   135.5        244.8    253.9   77.7         264.2    259.6
``rx0_data[62]``  ``u_rx_lane0.capture_data_q[62]$_DFF_P_/CLK``   135.5        244.9    253.8   77.7         264.1    259.7
``rx0_data[61]``  ``u_rx_lane0.capture_data_q[61]$_DFF_P_/CLK``   135.5        242.8    255.6   77.7         263.0    260.7
``rx0_data[60]``  ``u_rx_lane0.capture_data_q[60]$_DFF_P_/CLK``   135.5        245.1    253.7   77.6         264.2    259.6
``rx0_data[59]``  ``u_rx_lane0.capture_data_q[59]$_DFF_P_/CLK``   135.5        243.5    255.1   77.6         263.3    260.4
``rx0_data[58]``  ``u_rx_lane0.capture_data_q[58]$_DFF_P_/CLK``   135.4        245.6    253.3   77.6         264.4    259.4
``rx0_data[57]``  ``u_rx_lane0.capture_data_q[57]$_DFF_P_/CLK``   135.4        245.7    253.2   77.5         264.5    259.4
``rx0_data[56]``  ``u_rx_lane0.capture_data_q[56]$_DFF_P_/CLK``   135.4        237.5    260.4   77.5         259.8    263.4
``rx0_data[55]``  ``u_rx_lane0.capture_data_q[55]$_DFF_P_/CLK``   135.4        236.6    261.2   77.6         259.4    263.8
``rx0_data[54]``  ``u_rx_lane0.capture_data_q[54]$_DFF_P_/CLK``   135.5        241.7    256.6   77.6         262.3    261.3
``rx0_data[53]``  ``u_rx_lane0.capture_data_q[53]$_DFF_P_/CLK``   135.5        240.8    257.5   77.6         261.9    261.6
``rx0_data[52]``  ``u_rx_lane0.capture_data_q[52]$_DFF_P_/CLK``   135.5        239.9    258.2   77.7         261.4    262.1
``rx0_data[51]``  ``u_rx_lane0.capture_data_q[51]$_DFF_P_/CLK``   135.5        244.4    254.3   77.7         263.9    259.9
``rx0_data[50]``  ``u_rx_lane0.capture_data_q[50]$_DFF_P_/CLK``   135.5        243.6    254.9   77.7         263.5    260.2
``rx0_data[49]``  ``u_rx_lane0.capture_data_q[49]$_DFF_P_/CLK``   135.5        242.6    255.9   77.7         262.8    260.8
``rx0_data[48]``  ``u_rx_lane0.capture_data_q[48]$_DFF_P_/CLK``   136.0        243.6    254.8   78.4         263.8    259.7
``rx0_data[47]``  ``u_rx_lane0.capture_data_q[47]$_DFF_P_/CLK``   136.0        244.8    253.8   78.4         264.5    259.2
``rx0_data[46]``  ``u_rx_lane0.capture_data_q[46]$_DFF_P_/CLK``   136.0        243.3    255.1   78.3         263.6    259.9
``rx0_data[45]``  ``u_rx_lane0.capture_data_q[45]$_DFF_P_/CLK``   136.0        246.1    252.6   78.3         265.2    258.6
``rx0_data[44]``  ``u_rx_lane0.capture_data_q[44]$_DFF_P_/CLK``   136.0        243.4    255.0   78.3         263.7    259.9
``rx0_data[43]``  ``u_rx_lane0.capture_data_q[43]$_DFF_P_/CLK``   136.0        245.5    253.2   78.3         264.8    258.9
``rx0_data[42]``  ``u_rx_lane0.capture_data_q[42]$_DFF_P_/CLK``   135.9        246.1    252.6   78.2         265.1    258.6
``rx0_data[41]``  ``u_rx_lane0.capture_data_q[41]$_DFF_P_/CLK``   135.9        244.2    254.3   78.2         264.0    259.6
``rx0_data[40]``  ``u_rx_lane0.capture_data_q[40]$_DFF_P_/CLK``   135.8        245.6    253.1   78.1         264.7    259.0
``rx0_data[39]``  ``u_rx_lane0.capture_data_q[39]$_DFF_P_/CLK``   135.8        244.6    254.0   78.2         264.3    259.4
``rx0_data[38]``  ``u_rx_lane0.capture_data_q[38]$_DFF_P_/CLK``   135.9        245.6    253.1   78.2         264.8    258.9
``rx0_data[37]``  ``u_rx_lane0.capture_data_q[37]$_DFF_P_/CLK``   135.9        245.7    253.0   78.2         264.8    258.9
``rx0_data[36]``  ``u_rx_lane0.capture_data_q[36]$_DFF_P_/CLK``   135.9        245.7    253.0   78.2         264.9    258.8
``rx0_data[35]``  ``u_rx_lane0.capture_data_q[35]$_DFF_P_/CLK``   135.9        246.2    252.5   78.3         265.1    258.6
``rx0_data[34]``  ``u_rx_lane0.capture_data_q[34]$_DFF_P_/CLK``   135.9        244.9    253.7   78.3         264.4    259.2
``rx0_data[33]``  ``u_rx_lane0.capture_data_q[33]$_DFF_P_/CLK``   135.9        243.8    254.7   78.3         263.8    259.8
``rx0_data[32]``  ``u_rx_lane0.capture_data_q[32]$_DFF_P_/CLK``   136.5        245.1    253.3   78.7         264.7    258.9
``rx0_data[31]``  ``u_rx_lane0.capture_data_q[31]$_DFF_P_/CLK``   136.5        246.2    252.3   78.7         265.3    258.3
``rx0_data[30]``  ``u_rx_lane0.capture_data_q[30]$_DFF_P_/CLK``   136.5        246.9    251.7   78.7         265.7    258.0
``rx0_data[29]``  ``u_rx_lane0.capture_data_q[29]$_DFF_P_/CLK``   136.4        245.0    253.4   78.7         264.6    258.9
``rx0_data[28]``  ``u_rx_lane0.capture_data_q[28]$_DFF_P_/CLK``   136.4        247.2    251.5   78.7         265.8    257.9
``rx0_data[27]``  ``u_rx_lane0.capture_data_q[27]$_DFF_P_/CLK``   136.4        246.5    252.1   78.6         265.4    258.3
``rx0_data[26]``  ``u_rx_lane0.capture_data_q[26]$_DFF_P_/CLK``   136.4        246.9    251.7   78.6         265.6    258.1
``rx0_data[25]``  ``u_rx_lane0.capture_data_q[25]$_DFF_P_/CLK``   136.3        245.6    252.9   78.6         264.9    258.8
``rx0_data[24]``  ``u_rx_lane0.capture_data_q[24]$_DFF_P_/CLK``   136.3        246.4    252.2   78.5         265.3    258.4
``rx0_data[23]``  ``u_rx_lane0.capture_data_q[23]$_DFF_P_/CLK``   136.3        246.8    251.8   78.5         265.5    258.2
``rx0_data[22]``  ``u_rx_lane0.capture_data_q[22]$_DFF_P_/CLK``   136.3        247.0    251.7   78.5         265.6    258.2
``rx0_data[21]``  ``u_rx_lane0.capture_data_q[21]$_DFF_P_/CLK``   136.3        248.1    250.7   78.5         266.2    257.6
``rx0_data[20]``  ``u_rx_lane0.capture_data_q[20]$_DFF_P_/CLK``   136.3        247.7    251.0   78.5         266.0    257.8
``rx0_data[19]``  ``u_rx_lane0.capture_data_q[19]$_DFF_P_/CLK``   136.3        248.0    250.7   78.5         266.2    257.6
``rx0_data[18]``  ``u_rx_lane0.capture_data_q[18]$_DFF_P_/CLK``   136.3        247.9    250.9   78.6         266.1    257.7
``rx0_data[17]``  ``u_rx_lane0.capture_data_q[17]$_DFF_P_/CLK``   136.4        246.9    251.7   78.6         265.6    258.1
``rx0_data[16]``  ``u_rx_lane0.capture_data_q[16]$_DFF_P_/CLK``   136.4        247.7    251.0   78.6         266.1    257.7
``rx0_data[15]``  ``u_rx_lane0.capture_data_q[15]$_DFF_P_/CLK``   136.1        246.2    252.5   78.6         265.3    258.4
``rx0_data[14]``  ``u_rx_lane0.capture_data_q[14]$_DFF_P_/CLK``   136.1        246.2    252.4   78.6         265.3    258.4
``rx0_data[13]``  ``u_rx_lane0.capture_data_q[13]$_DFF_P_/CLK``   136.1        246.2    252.4   78.6         265.3    258.4
``rx0_data[12]``  ``u_rx_lane0.capture_data_q[12]$_DFF_P_/CLK``   136.1        246.3    252.3   78.5         265.4    258.3
``rx0_data[11]``  ``u_rx_lane0.capture_data_q[11]$_DFF_P_/CLK``   136.1        246.3    252.4   78.5         265.4    258.3
``rx0_data[10]``  ``u_rx_lane0.capture_data_q[10]$_DFF_P_/CLK``   136.0        244.8    253.7   78.5         264.6    259.1
``rx0_data[9]``   ``u_rx_lane0.capture_data_q[9]$_DFF_P_/CLK``    136.0        246.1    252.5   78.5         265.2    258.5
``rx0_data[8]``   ``u_rx_lane0.capture_data_q[8]$_DFF_P_/CLK``    136.0        246.1    252.6   78.4         265.2    258.6
``rx0_data[7]``   ``u_rx_lane0.capture_data_q[7]$_DFF_P_/CLK``    136.0        247.4    251.4   78.4         265.9    257.9
``rx0_data[6]``   ``u_rx_lane0.capture_data_q[6]$_DFF_P_/CLK``    135.9        247.9    251.0   78.3         266.1    257.8
``rx0_data[5]``   ``u_rx_lane0.capture_data_q[5]$_DFF_P_/CLK``    135.9        246.3    252.4   78.4         265.3    258.5
``rx0_data[4]``   ``u_rx_lane0.capture_data_q[4]$_DFF_P_/CLK``    136.0        248.3    250.6   78.4         266.4    257.5
``rx0_data[3]``   ``u_rx_lane0.capture_data_q[3]$_DFF_P_/CLK``    136.0        245.1    253.4   78.4         264.7    259.0
``rx0_data[2]``   ``u_rx_lane0.capture_data_q[2]$_DFF_P_/CLK``    136.0        245.0    253.5   78.4         264.7    259.0
``rx0_data[1]``   ``u_rx_lane0.capture_data_q[1]$_DFF_P_/CLK``    136.0        247.3    251.4   78.4         265.9    257.9
``rx0_data[0]``   ``u_rx_lane0.capture_data_q[0]$_DFF_P_/CLK``    136.0        248.2    250.7   78.5         266.3    257.5
``rx0_ctrl[7]``   ``u_rx_lane0.capture_ctrl_q[7]$_SDFF_PN0_/CLK`` 136.5        246.6    252.2   78.5         265.1    258.6
``rx0_ctrl[6]``   ``u_rx_lane0.capture_ctrl_q[6]$_SDFF_PN0_/CLK`` 136.5        245.1    253.5   78.5         264.3    259.3
``rx0_ctrl[5]``   ``u_rx_lane0.capture_ctrl_q[5]$_SDFF_PN0_/CLK`` 136.5        243.5    254.9   78.5         263.5    260.1
``rx0_ctrl[4]``   ``u_rx_lane0.capture_ctrl_q[4]$_SDFF_PN0_/CLK`` 136.4        243.2    255.2   78.4         263.4    260.3
``rx0_ctrl[3]``   ``u_rx_lane0.capture_ctrl_q[3]$_SDFF_PN0_/CLK`` 136.4        242.2    256.2   78.4         262.8    260.8
``rx0_ctrl[2]``   ``u_rx_lane0.capture_ctrl_q[2]$_SDFF_PN0_/CLK`` 136.4        242.0    256.4   78.3         262.6    261.0
``rx0_ctrl[1]``   ``u_rx_lane0.capture_ctrl_q[1]$_SDFF_PN0_/CLK`` 136.3        264.6    236.4   78.3         274.0    250.7
``rx0_ctrl[0]``   ``u_rx_lane0.write_enable$_SDFF_PN0_/CLK``      136.4        266.1    235.1   78.3         274.8    250.0
================= =============================================== ============ ======== ======= ============ ======== =======

3.2 RX lane 1
-------------

The capture register, insertion and window slacks of each pin of RX lane 1
are given below in ps.

================= =============================================== ============ ======== ======= ============ ======== =======
Pin               Capture clock pin                               SS insertion SS setup SS hold FF insertion FF setup FF hold
================= =============================================== ============ ======== ======= ============ ======== =======
``rx1_data[255]`` ``u_rx_lane1.capture_data_q[255]$_DFF_P_/CLK``  134.8        267.9    233.6   77.7         275.9    249.0
``rx1_data[254]`` ``u_rx_lane1.capture_data_q[254]$_DFF_P_/CLK``  134.8        268.1    233.4   77.7         276.1    248.8
``rx1_data[253]`` ``u_rx_lane1.capture_data_q[253]$_DFF_P_/CLK``  134.8        267.4    234.0   77.7         275.8    249.1
``rx1_data[252]`` ``u_rx_lane1.capture_data_q[252]$_DFF_P_/CLK``  134.9        267.4    234.0   77.8         275.8    249.1
``rx1_data[251]`` ``u_rx_lane1.capture_data_q[251]$_DFF_P_/CLK``  134.9        266.5    234.8   77.8         275.3    249.5
``rx1_data[250]`` ``u_rx_lane1.capture_data_q[250]$_DFF_P_/CLK``  134.9        265.3    235.8   77.8         274.7    250.0
``rx1_data[249]`` ``u_rx_lane1.capture_data_q[249]$_DFF_P_/CLK``  134.9        264.4    236.7   77.8         274.2    250.5
``rx1_data[248]`` ``u_rx_lane1.capture_data_q[248]$_DFF_P_/CLK``  134.9        263.8    237.2   77.9         273.8    250.8
``rx1_data[247]`` ``u_rx_lane1.capture_data_q[247]$_DFF_P_/CLK``  134.9        264.6    236.5   77.9         274.3    250.4
``rx1_data[246]`` ``u_rx_lane1.capture_data_q[246]$_DFF_P_/CLK``  134.4        262.4    238.6   77.4         273.0    251.6
``rx1_data[245]`` ``u_rx_lane1.capture_data_q[245]$_DFF_P_/CLK``  134.4        261.1    239.8   77.4         272.2    252.3
``rx1_data[244]`` ``u_rx_lane1.capture_data_q[244]$_DFF_P_/CLK``  134.4        260.9    240.0   77.4         272.1    252.4
``rx1_data[243]`` ``u_rx_lane1.capture_data_q[243]$_DFF_P_/CLK``  134.4        260.9    240.0   77.4         272.1    252.4
``rx1_data[242]`` ``u_rx_lane1.capture_data_q[242]$_DFF_P_/CLK``  134.4        263.1    238.0   77.4         273.2    251.4
``rx1_data[241]`` ``u_rx_lane1.capture_data_q[241]$_DFF_P_/CLK``  134.4        261.6    239.4   77.4         272.4    252.1
``rx1_data[240]`` ``u_rx_lane1.capture_data_q[240]$_DFF_P_/CLK``  134.3        261.3    239.7   77.3         272.3    252.3
``rx1_data[239]`` ``u_rx_lane1.capture_data_q[239]$_DFF_P_/CLK``  134.3        260.5    240.4   77.3         271.8    252.7
``rx1_data[238]`` ``u_rx_lane1.capture_data_q[238]$_DFF_P_/CLK``  134.2        259.0    241.8   77.2         271.1    253.3
``rx1_data[237]`` ``u_rx_lane1.capture_data_q[237]$_DFF_P_/CLK``  134.2        258.4    242.4   77.2         270.6    253.8
``rx1_data[236]`` ``u_rx_lane1.capture_data_q[236]$_DFF_P_/CLK``  134.0        258.1    242.7   76.9         270.4    254.1
``rx1_data[235]`` ``u_rx_lane1.capture_data_q[235]$_DFF_P_/CLK``  134.1        259.7    241.1   77.1         271.3    253.2
``rx1_data[234]`` ``u_rx_lane1.capture_data_q[234]$_DFF_P_/CLK``  134.2        258.7    242.1   77.1         270.8    253.7
``rx1_data[233]`` ``u_rx_lane1.capture_data_q[233]$_DFF_P_/CLK``  134.2        260.2    240.7   77.2         271.6    252.9
``rx1_data[232]`` ``u_rx_lane1.capture_data_q[232]$_DFF_P_/CLK``  134.2        258.2    242.5   77.2         270.5    253.9
``rx1_data[231]`` ``u_rx_lane1.capture_data_q[231]$_DFF_P_/CLK``  134.2        259.0    241.8   77.2         271.0    253.4
``rx1_data[230]`` ``u_rx_lane1.capture_data_q[230]$_DFF_P_/CLK``  134.7        260.1    240.6   77.5         271.7    252.7
``rx1_data[229]`` ``u_rx_lane1.capture_data_q[229]$_DFF_P_/CLK``  134.7        260.5    240.3   77.5         271.8    252.6
``rx1_data[228]`` ``u_rx_lane1.capture_data_q[228]$_DFF_P_/CLK``  134.7        260.7    240.1   77.5         272.0    252.4
``rx1_data[227]`` ``u_rx_lane1.capture_data_q[227]$_DFF_P_/CLK``  134.7        259.9    240.8   77.4         271.4    252.9
``rx1_data[226]`` ``u_rx_lane1.capture_data_q[226]$_DFF_P_/CLK``  134.6        260.6    240.2   77.4         271.8    252.6
``rx1_data[225]`` ``u_rx_lane1.capture_data_q[225]$_DFF_P_/CLK``  134.6        261.5    239.4   77.4         272.3    252.2
``rx1_data[224]`` ``u_rx_lane1.capture_data_q[224]$_DFF_P_/CLK``  134.5        262.3    238.7   77.3         272.7    251.8
``rx1_data[223]`` ``u_rx_lane1.capture_data_q[223]$_DFF_P_/CLK``  134.6        260.7    240.1   77.4         271.8    252.6
``rx1_data[222]`` ``u_rx_lane1.capture_data_q[222]$_DFF_P_/CLK``  134.5        261.5    239.5   77.2         272.3    252.3
``rx1_data[221]`` ``u_rx_lane1.capture_data_q[221]$_DFF_P_/CLK``  134.3        261.6    239.4   77.0         272.3    252.4
``rx1_data[220]`` ``u_rx_lane1.capture_data_q[220]$_DFF_P_/CLK``  134.5        263.0    238.1   77.3         273.1    251.6
``rx1_data[219]`` ``u_rx_lane1.capture_data_q[219]$_DFF_P_/CLK``  134.5        261.3    239.6   77.3         272.2    252.3
``rx1_data[218]`` ``u_rx_lane1.capture_data_q[218]$_DFF_P_/CLK``  134.5        262.5    238.6   77.3         272.9    251.7
``rx1_data[217]`` ``u_rx_lane1.capture_data_q[217]$_DFF_P_/CLK``  134.6        263.7    237.5   77.3         273.5    251.2
``rx1_data[216]`` ``u_rx_lane1.capture_data_q[216]$_DFF_P_/CLK``  134.6        263.2    237.9   77.4         273.3    251.3
``rx1_data[215]`` ``u_rx_lane1.capture_data_q[215]$_DFF_P_/CLK``  134.6        263.9    237.3   77.4         273.7    251.0
``rx1_data[214]`` ``u_rx_lane1.capture_data_q[214]$_DFF_P_/CLK``  134.6        266.1    235.3   77.4         274.8    250.0
``rx1_data[213]`` ``u_rx_lane1.capture_data_q[213]$_DFF_P_/CLK``  133.3        287.7    216.5   76.3         285.2    240.7
``rx1_data[212]`` ``u_rx_lane1.capture_data_q[212]$_DFF_P_/CLK``  133.3        287.3    216.8   76.3         285.1    240.9
``rx1_data[211]`` ``u_rx_lane1.capture_data_q[211]$_DFF_P_/CLK``  133.3        288.3    216.0   76.3         285.4    240.5
``rx1_data[210]`` ``u_rx_lane1.capture_data_q[210]$_DFF_P_/CLK``  133.3        288.3    216.0   76.3         285.5    240.5
``rx1_data[209]`` ``u_rx_lane1.capture_data_q[209]$_DFF_P_/CLK``  133.3        288.2    216.1   76.2         285.4    240.6
``rx1_data[208]`` ``u_rx_lane1.capture_data_q[208]$_DFF_P_/CLK``  133.1        289.0    215.4   76.0         285.7    240.4
``rx1_data[207]`` ``u_rx_lane1.capture_data_q[207]$_DFF_P_/CLK``  133.3        288.6    215.8   76.3         285.6    240.4
``rx1_data[206]`` ``u_rx_lane1.capture_data_q[206]$_DFF_P_/CLK``  133.4        287.7    216.4   76.3         285.2    240.7
``rx1_data[205]`` ``u_rx_lane1.capture_data_q[205]$_DFF_P_/CLK``  133.4        288.2    216.1   76.3         285.5    240.5
``rx1_data[204]`` ``u_rx_lane1.capture_data_q[204]$_DFF_P_/CLK``  133.4        287.6    216.5   76.4         285.3    240.7
``rx1_data[203]`` ``u_rx_lane1.capture_data_q[203]$_DFF_P_/CLK``  133.5        288.5    215.7   76.5         285.7    240.2
``rx1_data[202]`` ``u_rx_lane1.capture_data_q[202]$_DFF_P_/CLK``  133.5        289.1    215.2   76.5         286.0    240.0
``rx1_data[201]`` ``u_rx_lane1.capture_data_q[201]$_DFF_P_/CLK``  133.5        289.2    215.1   76.5         286.1    239.9
``rx1_data[200]`` ``u_rx_lane1.capture_data_q[200]$_DFF_P_/CLK``  133.5        288.3    215.9   76.5         285.6    240.3
``rx1_data[199]`` ``u_rx_lane1.capture_data_q[199]$_DFF_P_/CLK``  133.5        289.2    215.1   76.5         286.1    239.9
``rx1_data[198]`` ``u_rx_lane1.capture_data_q[198]$_DFF_P_/CLK``  133.5        288.7    215.5   76.5         285.9    240.1
``rx1_data[197]`` ``u_rx_lane1.capture_data_q[197]$_DFF_P_/CLK``  133.1        289.6    214.9   75.8         285.8    240.3
``rx1_data[196]`` ``u_rx_lane1.capture_data_q[196]$_DFF_P_/CLK``  133.1        288.0    216.3   75.8         285.0    241.0
``rx1_data[195]`` ``u_rx_lane1.capture_data_q[195]$_DFF_P_/CLK``  133.0        288.4    216.0   75.7         285.2    240.8
``rx1_data[194]`` ``u_rx_lane1.capture_data_q[194]$_DFF_P_/CLK``  133.0        287.0    217.1   75.7         284.5    241.5
``rx1_data[193]`` ``u_rx_lane1.capture_data_q[193]$_DFF_P_/CLK``  133.0        287.0    217.2   75.7         284.5    241.5
``rx1_data[192]`` ``u_rx_lane1.capture_data_q[192]$_DFF_P_/CLK``  133.0        287.3    216.9   75.7         284.6    241.4
``rx1_data[191]`` ``u_rx_lane1.capture_data_q[191]$_DFF_P_/CLK``  132.9        287.5    216.8   75.6         284.6    241.4
``rx1_data[190]`` ``u_rx_lane1.capture_data_q[190]$_DFF_P_/CLK``  132.9        287.6    216.7   75.6         284.7    241.3
``rx1_data[189]`` ``u_rx_lane1.capture_data_q[189]$_DFF_P_/CLK``  132.8        287.8    216.6   75.5         284.7    241.4
``rx1_data[188]`` ``u_rx_lane1.capture_data_q[188]$_DFF_P_/CLK``  132.8        287.7    216.7   75.5         284.6    241.4
``rx1_data[187]`` ``u_rx_lane1.capture_data_q[187]$_DFF_P_/CLK``  132.8        287.2    217.1   75.4         284.3    241.7
``rx1_data[186]`` ``u_rx_lane1.capture_data_q[186]$_DFF_P_/CLK``  132.8        286.9    217.4   75.4         284.3    241.8
``rx1_data[185]`` ``u_rx_lane1.capture_data_q[185]$_DFF_P_/CLK``  132.8        287.6    216.8   75.5         284.6    241.4
``rx1_data[184]`` ``u_rx_lane1.capture_data_q[184]$_DFF_P_/CLK``  132.8        287.1    217.2   75.5         284.4    241.6
``rx1_data[183]`` ``u_rx_lane1.capture_data_q[183]$_DFF_P_/CLK``  132.8        287.7    216.7   75.5         284.7    241.3
``rx1_data[182]`` ``u_rx_lane1.capture_data_q[182]$_DFF_P_/CLK``  132.8        285.1    218.7   75.5         283.5    242.4
``rx1_data[181]`` ``u_rx_lane1.capture_data_q[181]$_DFF_P_/CLK``  132.9        287.8    216.6   75.5         284.7    241.3
``rx1_data[180]`` ``u_rx_lane1.capture_data_q[180]$_DFF_P_/CLK``  131.8        287.0    217.7   74.5         284.0    242.3
``rx1_data[179]`` ``u_rx_lane1.capture_data_q[179]$_DFF_P_/CLK``  131.8        287.6    217.2   74.5         284.3    242.1
``rx1_data[178]`` ``u_rx_lane1.capture_data_q[178]$_DFF_P_/CLK``  131.7        286.2    218.3   74.4         283.6    242.7
``rx1_data[177]`` ``u_rx_lane1.capture_data_q[177]$_DFF_P_/CLK``  131.7        286.4    218.1   74.4         283.7    242.6
``rx1_data[176]`` ``u_rx_lane1.capture_data_q[176]$_DFF_P_/CLK``  131.7        287.1    217.6   74.4         284.0    242.3
``rx1_data[175]`` ``u_rx_lane1.capture_data_q[175]$_DFF_P_/CLK``  131.7        287.6    217.2   74.4         284.3    242.1
``rx1_data[174]`` ``u_rx_lane1.capture_data_q[174]$_DFF_P_/CLK``  131.7        287.8    217.0   74.3         284.3    242.1
``rx1_data[173]`` ``u_rx_lane1.capture_data_q[173]$_DFF_P_/CLK``  131.6        287.7    217.1   74.3         284.2    242.2
``rx1_data[172]`` ``u_rx_lane1.capture_data_q[172]$_DFF_P_/CLK``  131.6        287.6    217.2   74.3         284.2    242.2
``rx1_data[171]`` ``u_rx_lane1.capture_data_q[171]$_DFF_P_/CLK``  131.5        287.3    217.5   74.2         284.0    242.4
``rx1_data[170]`` ``u_rx_lane1.capture_data_q[170]$_DFF_P_/CLK``  131.5        286.5    218.2   74.2         283.6    242.8
``rx1_data[169]`` ``u_rx_lane1.capture_data_q[169]$_DFF_P_/CLK``  131.4        287.2    217.6   74.1         283.9    242.5
``rx1_data[168]`` ``u_rx_lane1.capture_data_q[168]$_DFF_P_/CLK``  131.5        287.3    217.6   74.1         284.0    242.5
``rx1_data[167]`` ``u_rx_lane1.capture_data_q[167]$_DFF_P_/CLK``  131.5        287.2    217.6   74.1         284.0    242.5
``rx1_data[166]`` ``u_rx_lane1.capture_data_q[166]$_DFF_P_/CLK``  131.5        286.6    218.1   74.2         283.6    242.8
``rx1_data[165]`` ``u_rx_lane1.capture_data_q[165]$_DFF_P_/CLK``  131.5        288.2    216.7   74.2         284.5    242.0
``rx1_data[164]`` ``u_rx_lane1.capture_data_q[164]$_DFF_P_/CLK``  131.1        287.6    217.3   73.5         283.9    242.7
``rx1_data[163]`` ``u_rx_lane1.capture_data_q[163]$_DFF_P_/CLK``  131.1        288.3    216.8   73.5         284.2    242.5
``rx1_data[162]`` ``u_rx_lane1.capture_data_q[162]$_DFF_P_/CLK``  131.1        289.1    216.0   73.5         284.6    242.1
``rx1_data[161]`` ``u_rx_lane1.capture_data_q[161]$_DFF_P_/CLK``  131.1        288.3    216.7   73.5         284.2    242.5
``rx1_data[160]`` ``u_rx_lane1.capture_data_q[160]$_DFF_P_/CLK``  131.1        287.9    217.1   73.5         284.0    242.6
``rx1_data[159]`` ``u_rx_lane1.capture_data_q[159]$_DFF_P_/CLK``  131.0        287.9    217.1   73.5         284.0    242.7
``rx1_data[158]`` ``u_rx_lane1.capture_data_q[158]$_DFF_P_/CLK``  131.0        286.7    218.2   73.4         283.3    243.3
``rx1_data[157]`` ``u_rx_lane1.capture_data_q[157]$_DFF_P_/CLK``  131.0        287.0    218.0   73.4         283.4    243.2
``rx1_data[156]`` ``u_rx_lane1.capture_data_q[156]$_DFF_P_/CLK``  131.0        286.3    218.5   73.5         283.1    243.4
``rx1_data[155]`` ``u_rx_lane1.capture_data_q[155]$_DFF_P_/CLK``  131.1        286.7    218.2   73.5         283.3    243.2
``rx1_data[154]`` ``u_rx_lane1.capture_data_q[154]$_DFF_P_/CLK``  131.1        285.7    218.9   73.6         282.9    243.6
``rx1_data[153]`` ``u_rx_lane1.capture_data_q[153]$_DFF_P_/CLK``  131.2        285.7    218.9   73.6         282.8    243.6
``rx1_data[152]`` ``u_rx_lane1.capture_data_q[152]$_DFF_P_/CLK``  131.2        284.3    220.0   73.6         282.2    244.1
``rx1_data[151]`` ``u_rx_lane1.capture_data_q[151]$_DFF_P_/CLK``  131.2        286.1    218.5   73.7         283.2    243.3
``rx1_data[150]`` ``u_rx_lane1.capture_data_q[150]$_DFF_P_/CLK``  131.2        286.3    218.4   73.7         283.2    243.2
``rx1_data[149]`` ``u_rx_lane1.capture_data_q[149]$_DFF_P_/CLK``  131.2        285.8    218.8   73.7         283.0    243.4
``rx1_data[148]`` ``u_rx_lane1.capture_data_q[148]$_DFF_P_/CLK``  131.2        287.3    217.5   73.7         283.7    242.8
``rx1_data[147]`` ``u_rx_lane1.capture_data_q[147]$_DFF_P_/CLK``  129.9        286.4    218.8   72.4         282.8    244.0
``rx1_data[146]`` ``u_rx_lane1.capture_data_q[146]$_DFF_P_/CLK``  129.9        284.5    220.4   72.4         281.9    244.8
``rx1_data[145]`` ``u_rx_lane1.capture_data_q[145]$_DFF_P_/CLK``  129.9        284.8    220.1   72.4         282.0    244.7
``rx1_data[144]`` ``u_rx_lane1.capture_data_q[144]$_DFF_P_/CLK``  129.9        285.6    219.5   72.3         282.4    244.4
``rx1_data[143]`` ``u_rx_lane1.capture_data_q[143]$_DFF_P_/CLK``  129.9        285.2    219.9   72.3         282.2    244.6
``rx1_data[142]`` ``u_rx_lane1.capture_data_q[142]$_DFF_P_/CLK``  129.8        285.3    219.8   72.3         282.2    244.6
``rx1_data[141]`` ``u_rx_lane1.capture_data_q[141]$_DFF_P_/CLK``  129.8        286.1    219.1   72.3         282.6    244.2
``rx1_data[140]`` ``u_rx_lane1.capture_data_q[140]$_DFF_P_/CLK``  129.8        285.9    219.3   72.2         282.5    244.3
``rx1_data[139]`` ``u_rx_lane1.capture_data_q[139]$_DFF_P_/CLK``  129.7        285.5    219.7   72.2         282.3    244.6
``rx1_data[138]`` ``u_rx_lane1.capture_data_q[138]$_DFF_P_/CLK``  129.7        284.8    220.2   72.1         281.9    244.9
``rx1_data[137]`` ``u_rx_lane1.capture_data_q[137]$_DFF_P_/CLK``  129.6        287.1    218.3   72.0         283.1    243.9
``rx1_data[136]`` ``u_rx_lane1.capture_data_q[136]$_DFF_P_/CLK``  129.6        286.3    219.0   72.1         282.6    244.3
``rx1_data[135]`` ``u_rx_lane1.capture_data_q[135]$_DFF_P_/CLK``  129.7        286.1    219.2   72.1         282.6    244.4
``rx1_data[134]`` ``u_rx_lane1.capture_data_q[134]$_DFF_P_/CLK``  129.7        286.6    218.7   72.1         282.8    244.1
``rx1_data[133]`` ``u_rx_lane1.capture_data_q[133]$_DFF_P_/CLK``  129.7        287.1    218.3   72.1         283.1    243.9
``rx1_data[132]`` ``u_rx_lane1.capture_data_q[132]$_DFF_P_/CLK``  129.7        287.1    218.3   72.1         283.1    243.9
``rx1_data[131]`` ``u_rx_lane1.capture_data_q[131]$_DFF_P_/CLK``  131.3        288.2    216.7   73.8         284.4    242.2
``rx1_data[130]`` ``u_rx_lane1.capture_data_q[130]$_DFF_P_/CLK``  131.3        289.3    215.8   73.8         284.9    241.7
``rx1_data[129]`` ``u_rx_lane1.capture_data_q[129]$_DFF_P_/CLK``  131.3        288.9    216.1   73.8         284.7    241.9
``rx1_data[128]`` ``u_rx_lane1.capture_data_q[128]$_DFF_P_/CLK``  131.3        288.1    216.8   73.8         284.3    242.3
``rx1_data[127]`` ``u_rx_lane1.capture_data_q[127]$_DFF_P_/CLK``  131.3        288.3    216.7   73.8         284.4    242.2
``rx1_data[126]`` ``u_rx_lane1.capture_data_q[126]$_DFF_P_/CLK``  131.2        287.6    217.3   73.8         284.0    242.5
``rx1_data[125]`` ``u_rx_lane1.capture_data_q[125]$_DFF_P_/CLK``  131.2        287.7    217.2   73.7         284.1    242.5
``rx1_data[124]`` ``u_rx_lane1.capture_data_q[124]$_DFF_P_/CLK``  131.2        287.8    217.1   73.7         284.1    242.5
``rx1_data[123]`` ``u_rx_lane1.capture_data_q[123]$_DFF_P_/CLK``  131.1        288.0    217.0   73.7         284.2    242.4
``rx1_data[122]`` ``u_rx_lane1.capture_data_q[122]$_DFF_P_/CLK``  131.2        288.1    216.8   73.7         284.2    242.3
``rx1_data[121]`` ``u_rx_lane1.capture_data_q[121]$_DFF_P_/CLK``  131.2        287.1    217.7   73.7         283.7    242.7
``rx1_data[120]`` ``u_rx_lane1.capture_data_q[120]$_DFF_P_/CLK``  131.2        287.9    217.0   73.8         284.2    242.4
``rx1_data[119]`` ``u_rx_lane1.capture_data_q[119]$_DFF_P_/CLK``  131.3        288.2    216.7   73.8         284.3    242.2
``rx1_data[118]`` ``u_rx_lane1.capture_data_q[118]$_DFF_P_/CLK``  131.3        287.5    217.3   73.8         284.0    242.5
``rx1_data[117]`` ``u_rx_lane1.capture_data_q[117]$_DFF_P_/CLK``  131.3        288.3    216.6   73.8         284.4    242.1
``rx1_data[116]`` ``u_rx_lane1.capture_data_q[116]$_DFF_P_/CLK``  131.3        287.5    217.3   73.8         284.0    242.5
``rx1_data[115]`` ``u_rx_lane1.capture_data_q[115]$_DFF_P_/CLK``  131.3        286.8    218.0   73.8         283.6    242.8
``rx1_data[114]`` ``u_rx_lane1.capture_data_q[114]$_DFF_P_/CLK``  132.6        289.6    215.1   75.4         285.8    240.4
``rx1_data[113]`` ``u_rx_lane1.capture_data_q[113]$_DFF_P_/CLK``  132.6        288.1    216.4   75.4         285.0    241.1
``rx1_data[112]`` ``u_rx_lane1.capture_data_q[112]$_DFF_P_/CLK``  132.6        289.6    215.0   75.4         285.8    240.4
``rx1_data[111]`` ``u_rx_lane1.capture_data_q[111]$_DFF_P_/CLK``  132.6        288.7    215.9   75.4         285.4    240.8
``rx1_data[110]`` ``u_rx_lane1.capture_data_q[110]$_DFF_P_/CLK``  132.5        288.8    215.8   75.4         285.4    240.7
``rx1_data[109]`` ``u_rx_lane1.capture_data_q[109]$_DFF_P_/CLK``  132.5        288.8    215.8   75.4         285.4    240.8
``rx1_data[108]`` ``u_rx_lane1.capture_data_q[108]$_DFF_P_/CLK``  132.5        289.0    215.7   75.3         285.5    240.7
``rx1_data[107]`` ``u_rx_lane1.capture_data_q[107]$_DFF_P_/CLK``  132.5        289.7    215.0   75.3         285.8    240.4
``rx1_data[106]`` ``u_rx_lane1.capture_data_q[106]$_DFF_P_/CLK``  132.4        289.1    215.6   75.2         285.5    240.7
``rx1_data[105]`` ``u_rx_lane1.capture_data_q[105]$_DFF_P_/CLK``  132.4        289.6    215.1   75.2         285.7    240.5
``rx1_data[104]`` ``u_rx_lane1.capture_data_q[104]$_DFF_P_/CLK``  132.3        289.0    215.7   75.1         285.3    240.9
``rx1_data[103]`` ``u_rx_lane1.capture_data_q[103]$_DFF_P_/CLK``  132.3        288.3    216.3   75.1         285.0    241.2
``rx1_data[102]`` ``u_rx_lane1.capture_data_q[102]$_DFF_P_/CLK``  132.3        289.5    215.3   75.1         285.6    240.7
``rx1_data[101]`` ``u_rx_lane1.capture_data_q[101]$_DFF_P_/CLK``  132.3        288.4    216.2   75.2         285.1    241.1
``rx1_data[100]`` ``u_rx_lane1.capture_data_q[100]$_DFF_P_/CLK``  132.3        287.6    216.9   75.2         284.6    241.5
``rx1_data[99]``  ``u_rx_lane1.capture_data_q[99]$_DFF_P_/CLK``   132.3        288.3    216.3   75.2         285.0    241.2
``rx1_data[98]``  ``u_rx_lane1.capture_data_q[98]$_DFF_P_/CLK``   133.3        290.2    214.3   76.1         286.4    239.7
``rx1_data[97]``  ``u_rx_lane1.capture_data_q[97]$_DFF_P_/CLK``   133.3        289.2    215.1   76.1         285.9    240.1
``rx1_data[96]``  ``u_rx_lane1.capture_data_q[96]$_DFF_P_/CLK``   133.3        290.7    213.8   76.1         286.6    239.5
``rx1_data[95]``  ``u_rx_lane1.capture_data_q[95]$_DFF_P_/CLK``   133.3        289.6    214.8   76.1         286.1    240.0
``rx1_data[94]``  ``u_rx_lane1.capture_data_q[94]$_DFF_P_/CLK``   133.3        289.7    214.7   76.1         286.1    239.9
``rx1_data[93]``  ``u_rx_lane1.capture_data_q[93]$_DFF_P_/CLK``   133.2        289.5    214.9   76.1         286.0    240.0
``rx1_data[92]``  ``u_rx_lane1.capture_data_q[92]$_DFF_P_/CLK``   133.2        289.0    215.3   76.0         285.7    240.3
``rx1_data[91]``  ``u_rx_lane1.capture_data_q[91]$_DFF_P_/CLK``   133.2        289.4    215.0   76.0         285.9    240.2
``rx1_data[90]``  ``u_rx_lane1.capture_data_q[90]$_DFF_P_/CLK``   133.1        289.5    214.9   76.0         285.9    240.1
``rx1_data[89]``  ``u_rx_lane1.capture_data_q[89]$_DFF_P_/CLK``   133.2        289.0    215.4   76.0         285.7    240.3
``rx1_data[88]``  ``u_rx_lane1.capture_data_q[88]$_DFF_P_/CLK``   133.2        289.5    214.9   76.0         286.0    240.1
``rx1_data[87]``  ``u_rx_lane1.capture_data_q[87]$_DFF_P_/CLK``   133.2        288.4    215.9   76.1         285.4    240.5
``rx1_data[86]``  ``u_rx_lane1.capture_data_q[86]$_DFF_P_/CLK``   133.2        288.6    215.6   76.1         285.6    240.4
``rx1_data[85]``  ``u_rx_lane1.capture_data_q[85]$_DFF_P_/CLK``   133.3        288.5    215.8   76.1         285.5    240.5
``rx1_data[84]``  ``u_rx_lane1.capture_data_q[84]$_DFF_P_/CLK``   133.3        289.0    215.3   76.1         285.7    240.2
``rx1_data[83]``  ``u_rx_lane1.capture_data_q[83]$_DFF_P_/CLK``   133.3        288.3    216.0   76.1         285.4    240.5
``rx1_data[82]``  ``u_rx_lane1.capture_data_q[82]$_DFF_P_/CLK``   133.3        289.3    215.0   76.1         285.9    240.1
``rx1_data[81]``  ``u_rx_lane1.capture_data_q[81]$_DFF_P_/CLK``   133.8        267.1    234.6   76.9         275.3    249.7
``rx1_data[80]``  ``u_rx_lane1.capture_data_q[80]$_DFF_P_/CLK``   133.8        266.8    234.8   76.9         275.2    249.9
``rx1_data[79]``  ``u_rx_lane1.capture_data_q[79]$_DFF_P_/CLK``   133.8        267.1    234.5   76.9         275.4    249.7
``rx1_data[78]``  ``u_rx_lane1.capture_data_q[78]$_DFF_P_/CLK``   133.8        268.0    233.8   76.9         275.8    249.3
``rx1_data[77]``  ``u_rx_lane1.capture_data_q[77]$_DFF_P_/CLK``   133.8        266.5    235.2   76.8         275.0    250.0
``rx1_data[76]``  ``u_rx_lane1.capture_data_q[76]$_DFF_P_/CLK``   133.7        268.2    233.7   76.8         275.9    249.3
``rx1_data[75]``  ``u_rx_lane1.capture_data_q[75]$_DFF_P_/CLK``   133.7        267.9    233.9   76.8         275.7    249.4
``rx1_data[74]``  ``u_rx_lane1.capture_data_q[74]$_DFF_P_/CLK``   133.7        267.9    233.9   76.7         275.7    249.5
``rx1_data[73]``  ``u_rx_lane1.capture_data_q[73]$_DFF_P_/CLK``   133.7        268.1    233.7   76.8         275.8    249.3
``rx1_data[72]``  ``u_rx_lane1.capture_data_q[72]$_DFF_P_/CLK``   133.7        268.2    233.6   76.8         275.9    249.3
``rx1_data[71]``  ``u_rx_lane1.capture_data_q[71]$_DFF_P_/CLK``   133.7        267.2    234.5   76.8         275.3    249.7
``rx1_data[70]``  ``u_rx_lane1.capture_data_q[70]$_DFF_P_/CLK``   133.8        267.4    234.3   76.8         275.4    249.6
``rx1_data[69]``  ``u_rx_lane1.capture_data_q[69]$_DFF_P_/CLK``   133.8        267.5    234.2   76.9         275.5    249.6
``rx1_data[68]``  ``u_rx_lane1.capture_data_q[68]$_DFF_P_/CLK``   133.8        268.3    233.5   76.9         276.0    249.2
``rx1_data[67]``  ``u_rx_lane1.capture_data_q[67]$_DFF_P_/CLK``   133.8        266.9    234.8   76.9         275.2    249.8
``rx1_data[66]``  ``u_rx_lane1.capture_data_q[66]$_DFF_P_/CLK``   133.8        267.7    234.1   76.9         275.6    249.5
``rx1_data[65]``  ``u_rx_lane1.capture_data_q[65]$_DFF_P_/CLK``   134.9        267.1    234.2   77.9         275.8    249.0
``rx1_data[64]``  ``u_rx_lane1.capture_data_q[64]$_DFF_P_/CLK``   134.9        268.0    233.4   77.9         276.3    248.6
``rx1_data[63]``  ``u_rx_lane1.capture_data_q[63]$_DFF_P_/CLK``   134.9        268.4    233.0   77.9         276.5    248.4
``rx1_data[62]``  ``u_rx_lane1.capture_data_q[62]$_DFF_P_/CLK``   134.9        268.2    233.3   77.9         276.3    248.5
``rx1_data[61]``  ``u_rx_lane1.capture_data_q[61]$_DFF_P_/CLK``   134.8        268.1    233.3   77.9         276.3    248.5
``rx1_data[60]``  ``u_rx_lane1.capture_data_q[60]$_DFF_P_/CLK``   134.8        268.7    232.8   77.9         276.6    248.3
``rx1_data[59]``  ``u_rx_lane1.capture_data_q[59]$_DFF_P_/CLK``   134.8        268.5    233.0   77.8         276.5    248.4
``rx1_data[58]``  ``u_rx_lane1.capture_data_q[58]$_DFF_P_/CLK``   134.8        267.9    233.5   77.8         276.1    248.7
``rx1_data[57]``  ``u_rx_lane1.capture_data_q[57]$_DFF_P_/CLK``   134.7        268.3    233.2   77.8         276.3    248.6
``rx1_data[56]``  ``u_rx_lane1.capture_data_q[56]$_DFF_P_/CLK``   134.7        267.3    234.0   77.7         275.8    249.1
``rx1_data[55]``  ``u_rx_lane1.capture_data_q[55]$_DFF_P_/CLK``   134.6        267.3    234.1   77.6         275.7    249.1
``rx1_data[54]``  ``u_rx_lane1.capture_data_q[54]$_DFF_P_/CLK``   134.6        267.7    233.8   77.7         275.9    249.0
``rx1_data[53]``  ``u_rx_lane1.capture_data_q[53]$_DFF_P_/CLK``   134.7        267.7    233.8   77.7         276.0    248.9
``rx1_data[52]``  ``u_rx_lane1.capture_data_q[52]$_DFF_P_/CLK``   134.7        268.1    233.4   77.7         276.2    248.7
``rx1_data[51]``  ``u_rx_lane1.capture_data_q[51]$_DFF_P_/CLK``   134.7        268.1    233.3   77.7         276.2    248.7
``rx1_data[50]``  ``u_rx_lane1.capture_data_q[50]$_DFF_P_/CLK``   134.7        268.5    233.0   77.8         276.5    248.5
``rx1_data[49]``  ``u_rx_lane1.capture_data_q[49]$_DFF_P_/CLK``   134.7        268.5    233.0   77.8         276.4    248.5
``rx1_data[48]``  ``u_rx_lane1.capture_data_q[48]$_DFF_P_/CLK``   135.1        268.4    232.9   78.3         276.7    248.1
``rx1_data[47]``  ``u_rx_lane1.capture_data_q[47]$_DFF_P_/CLK``   135.1        268.5    232.9   78.3         276.8    248.0
``rx1_data[46]``  ``u_rx_lane1.capture_data_q[46]$_DFF_P_/CLK``   135.1        268.7    232.7   78.3         276.9    247.9
``rx1_data[45]``  ``u_rx_lane1.capture_data_q[45]$_DFF_P_/CLK``   135.0        267.6    233.7   78.3         276.3    248.4
``rx1_data[44]``  ``u_rx_lane1.capture_data_q[44]$_DFF_P_/CLK``   135.0        268.5    232.9   78.3         276.8    248.0
``rx1_data[43]``  ``u_rx_lane1.capture_data_q[43]$_DFF_P_/CLK``   135.0        269.1    232.4   78.2         277.0    247.8
``rx1_data[42]``  ``u_rx_lane1.capture_data_q[42]$_DFF_P_/CLK``   135.0        268.8    232.6   78.2         276.9    248.0
``rx1_data[41]``  ``u_rx_lane1.capture_data_q[41]$_DFF_P_/CLK``   135.0        268.8    232.6   78.2         276.9    247.9
``rx1_data[40]``  ``u_rx_lane1.capture_data_q[40]$_DFF_P_/CLK``   135.0        269.5    232.0   78.2         277.3    247.6
``rx1_data[39]``  ``u_rx_lane1.capture_data_q[39]$_DFF_P_/CLK``   135.0        269.0    232.5   78.3         277.0    247.8
``rx1_data[38]``  ``u_rx_lane1.capture_data_q[38]$_DFF_P_/CLK``   135.1        268.9    232.6   78.3         276.9    247.9
``rx1_data[37]``  ``u_rx_lane1.capture_data_q[37]$_DFF_P_/CLK``   135.1        269.0    232.4   78.3         277.1    247.8
``rx1_data[36]``  ``u_rx_lane1.capture_data_q[36]$_DFF_P_/CLK``   135.1        268.1    233.3   78.4         276.6    248.2
``rx1_data[35]``  ``u_rx_lane1.capture_data_q[35]$_DFF_P_/CLK``   135.1        268.5    232.9   78.4         276.8    248.0
``rx1_data[34]``  ``u_rx_lane1.capture_data_q[34]$_DFF_P_/CLK``   135.1        268.3    233.0   78.4         276.7    248.0
``rx1_data[33]``  ``u_rx_lane1.capture_data_q[33]$_DFF_P_/CLK``   135.1        267.9    233.4   78.4         276.5    248.2
``rx1_data[32]``  ``u_rx_lane1.capture_data_q[32]$_DFF_P_/CLK``   135.9        269.9    231.3   79.1         277.8    246.8
``rx1_data[31]``  ``u_rx_lane1.capture_data_q[31]$_DFF_P_/CLK``   135.9        269.3    231.9   79.1         277.5    247.1
``rx1_data[30]``  ``u_rx_lane1.capture_data_q[30]$_DFF_P_/CLK``   135.9        270.2    231.1   79.0         278.0    246.7
``rx1_data[29]``  ``u_rx_lane1.capture_data_q[29]$_DFF_P_/CLK``   135.9        269.3    231.8   79.0         277.5    247.1
``rx1_data[28]``  ``u_rx_lane1.capture_data_q[28]$_DFF_P_/CLK``   135.9        269.4    231.8   79.0         277.6    247.1
``rx1_data[27]``  ``u_rx_lane1.capture_data_q[27]$_DFF_P_/CLK``   135.8        269.0    232.1   79.0         277.3    247.3
``rx1_data[26]``  ``u_rx_lane1.capture_data_q[26]$_DFF_P_/CLK``   135.8        268.8    232.3   79.0         277.2    247.4
``rx1_data[25]``  ``u_rx_lane1.capture_data_q[25]$_DFF_P_/CLK``   135.8        268.9    232.2   78.9         277.3    247.4
``rx1_data[24]``  ``u_rx_lane1.capture_data_q[24]$_DFF_P_/CLK``   135.7        269.5    231.8   78.9         277.5    247.2
``rx1_data[23]``  ``u_rx_lane1.capture_data_q[23]$_DFF_P_/CLK``   135.7        268.9    232.3   78.8         277.1    247.5
``rx1_data[22]``  ``u_rx_lane1.capture_data_q[22]$_DFF_P_/CLK``   135.7        269.7    231.6   78.8         277.6    247.2
``rx1_data[21]``  ``u_rx_lane1.capture_data_q[21]$_DFF_P_/CLK``   135.7        269.9    231.4   78.8         277.7    247.0
``rx1_data[20]``  ``u_rx_lane1.capture_data_q[20]$_DFF_P_/CLK``   135.7        269.3    231.9   78.9         277.4    247.3
``rx1_data[19]``  ``u_rx_lane1.capture_data_q[19]$_DFF_P_/CLK``   135.7        269.3    231.9   78.9         277.4    247.3
``rx1_data[18]``  ``u_rx_lane1.capture_data_q[18]$_DFF_P_/CLK``   135.7        268.6    232.6   78.9         277.0    247.6
``rx1_data[17]``  ``u_rx_lane1.capture_data_q[17]$_DFF_P_/CLK``   135.7        269.3    232.0   78.9         277.4    247.3
``rx1_data[16]``  ``u_rx_lane1.capture_data_q[16]$_DFF_P_/CLK``   135.8        268.9    232.3   78.9         277.2    247.4
``rx1_data[15]``  ``u_rx_lane1.capture_data_q[15]$_DFF_P_/CLK``   135.3        268.3    233.0   78.6         276.8    247.9
``rx1_data[14]``  ``u_rx_lane1.capture_data_q[14]$_DFF_P_/CLK``   135.3        268.8    232.5   78.6         277.1    247.7
``rx1_data[13]``  ``u_rx_lane1.capture_data_q[13]$_DFF_P_/CLK``   135.3        268.8    232.5   78.6         277.0    247.7
``rx1_data[12]``  ``u_rx_lane1.capture_data_q[12]$_DFF_P_/CLK``   135.3        268.7    232.6   78.6         277.1    247.7
``rx1_data[11]``  ``u_rx_lane1.capture_data_q[11]$_DFF_P_/CLK``   135.3        268.4    232.9   78.6         276.8    247.9
``rx1_data[10]``  ``u_rx_lane1.capture_data_q[10]$_DFF_P_/CLK``   135.3        268.8    232.5   78.5         277.1    247.7
``rx1_data[9]``   ``u_rx_lane1.capture_data_q[9]$_DFF_P_/CLK``    135.2        268.5    232.8   78.5         276.9    247.9
``rx1_data[8]``   ``u_rx_lane1.capture_data_q[8]$_DFF_P_/CLK``    135.2        268.8    232.6   78.5         277.0    247.8
``rx1_data[7]``   ``u_rx_lane1.capture_data_q[7]$_DFF_P_/CLK``    135.3        268.5    232.8   78.5         276.9    247.9
``rx1_data[6]``   ``u_rx_lane1.capture_data_q[6]$_DFF_P_/CLK``    135.3        268.2    233.1   78.6         276.7    248.0
``rx1_data[5]``   ``u_rx_lane1.capture_data_q[5]$_DFF_P_/CLK``    135.3        269.3    232.1   78.6         277.3    247.5
``rx1_data[4]``   ``u_rx_lane1.capture_data_q[4]$_DFF_P_/CLK``    135.3        268.1    233.1   78.6         276.7    248.0
``rx1_data[3]``   ``u_rx_lane1.capture_data_q[3]$_DFF_P_/CLK``    135.4        268.0    233.2   78.7         276.7    248.1
``rx1_data[2]``   ``u_rx_lane1.capture_data_q[2]$_DFF_P_/CLK``    135.4        269.3    232.0   78.7         277.4    247.4
``rx1_data[1]``   ``u_rx_lane1.capture_data_q[1]$_DFF_P_/CLK``    135.4        270.0    231.4   78.7         277.8    247.1
``rx1_data[0]``   ``u_rx_lane1.capture_data_q[0]$_DFF_P_/CLK``    135.4        270.0    231.4   78.7         277.7    247.1
``rx1_ctrl[7]``   ``u_rx_lane1.capture_ctrl_q[7]$_SDFF_PN0_/CLK`` 134.8        264.0    236.3   77.7         274.2    250.4
``rx1_ctrl[6]``   ``u_rx_lane1.capture_ctrl_q[6]$_SDFF_PN0_/CLK`` 134.8        264.7    235.7   77.7         274.5    250.1
``rx1_ctrl[5]``   ``u_rx_lane1.capture_ctrl_q[5]$_SDFF_PN0_/CLK`` 134.8        265.7    234.8   77.7         275.2    249.6
``rx1_ctrl[4]``   ``u_rx_lane1.capture_ctrl_q[4]$_SDFF_PN0_/CLK`` 134.8        265.8    234.8   77.7         275.2    249.6
``rx1_ctrl[3]``   ``u_rx_lane1.capture_ctrl_q[3]$_SDFF_PN0_/CLK`` 134.8        289.2    214.0   77.7         286.7    239.0
``rx1_ctrl[2]``   ``u_rx_lane1.capture_ctrl_q[2]$_SDFF_PN0_/CLK`` 134.8        289.1    214.1   77.7         286.6    239.1
``rx1_ctrl[1]``   ``u_rx_lane1.capture_ctrl_q[1]$_SDFF_PN0_/CLK`` 134.8        289.2    214.0   77.6         286.6    239.1
``rx1_ctrl[0]``   ``u_rx_lane1.write_enable$_SDFF_PN0_/CLK``      134.7        289.0    214.3   77.6         286.5    239.2
================= =============================================== ============ ======== ======= ============ ======== =======
