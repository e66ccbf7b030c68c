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
Run         W6
Commit      b1d32f0
Layout      run E15
Database    ``build/tully_tlp/6_final.odb`` (SHA-256 89f077b4af1a)
Constraints ``constraints/func.sdc``
SPEF, SS    ``build/tully_tlp/views/tully_tlp.spef`` (SHA-256 192a8c682e57 without its date)
SPEF, FF    ``build/tully_tlp/views/tully_tlp.spef`` (SHA-256 192a8c682e57 without its date)
=========== ================================================================================

The kit has one set of extraction rules, so both corners may read one
SPEF. Figures through the SRAM macros rest on their typical-only views,
but no lane path passes a macro.

1. Summary
==========

Each lane's targets are given below with the figures of run W6
(commit b1d32f0) in ps.

======================= ============== ===== ====== ===== ======
Lane and figure         Target         SS    Result FF    Result
======================= ============== ===== ====== ===== ======
TX0 arrival spread      at most 100 ps 55.0  pass   29.7  pass
TX0 setup slack, window at least 0 ps  13.2  pass   45.6  pass
TX0 hold slack, window  at least 0 ps  40.1  pass   54.8  pass
TX1 arrival spread      at most 100 ps 20.9  pass   18.5  pass
TX1 setup slack, window at least 0 ps  38.3  pass   58.1  pass
TX1 hold slack, window  at least 0 ps  49.6  pass   59.3  pass
RX0 insertion, least    at most 200 ps 129.6 pass   71.9  pass
RX0 insertion, greatest at most 200 ps 135.8 pass   78.6  pass
RX0 skew                at most 50 ps  6.3   pass   6.8   pass
RX0 setup slack, window at least 0 ps  235.2 pass   259.2 pass
RX0 hold slack, window  at least 0 ps  236.8 pass   252.7 pass
RX1 insertion, least    at most 200 ps 129.4 pass   71.6  pass
RX1 insertion, greatest at most 200 ps 136.1 pass   79.1  pass
RX1 skew                at most 50 ps  6.8   pass   7.5   pass
RX1 setup slack, window at least 0 ps  261.4 pass   271.8 pass
RX1 hold slack, window  at least 0 ps  214.8 pass   240.9 pass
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
TX0  SS     333.0          451.3        353.6        423.8       55.0
TX0  FF     218.4          286.8        235.6        280.5       29.7
TX1  SS     337.7          422.9        349.8        419.5       20.9
TX1  FF     212.8          263.7        226.0        269.4       18.5
==== ====== ============== ============ ============ =========== ======

2.1 TX lane 0
-------------

The arrivals and window slacks of each pin of TX lane 0 are given below in ps.

================= ======== ======= ======== ======= ======== ======= ======== =======
Pin               SS early SS late SS setup SS hold FF early FF late FF setup FF hold
================= ======== ======= ======== ======= ======== ======= ======== =======
``tx_ck0``        353.6    423.8                    235.6    280.5
``tx0_data[255]`` 345.7    411.8   52.8     52.8    227.6    267.9   64.5     64.0
``tx0_data[254]`` 376.0    444.5   20.0     83.1    241.8    283.3   49.1     78.2
``tx0_data[253]`` 368.0    435.9   28.7     75.1    238.5    279.2   53.2     74.8
``tx0_data[252]`` 344.1    409.6   54.9     51.2    227.6    267.7   64.7     63.9
``tx0_data[251]`` 356.6    421.6   42.9     63.7    233.4    273.6   58.7     69.8
``tx0_data[250]`` 352.5    416.7   47.8     59.6    231.9    271.7   60.6     68.2
``tx0_data[249]`` 352.2    416.4   48.1     59.4    231.2    271.3   61.1     67.5
``tx0_data[248]`` 353.5    418.0   46.5     60.6    231.9    272.1   60.3     68.3
``tx0_data[247]`` 379.1    445.8   18.7     86.3    243.0    284.2   48.2     79.4
``tx0_data[246]`` 374.1    439.9   24.6     81.2    240.9    281.9   50.5     77.3
``tx0_data[245]`` 373.2    438.9   25.6     80.3    240.4    281.3   51.1     76.8
``tx0_data[244]`` 360.0    427.3   37.2     67.1    235.0    275.1   57.2     71.3
``tx0_data[243]`` 350.0    413.8   50.7     57.1    230.0    270.0   62.4     66.3
``tx0_data[242]`` 348.3    411.8   52.7     55.4    229.6    269.3   63.1     65.9
``tx0_data[241]`` 349.2    412.9   51.6     56.3    229.6    269.6   62.8     65.9
``tx0_data[240]`` 339.5    404.6   60.0     46.6    225.2    265.2   67.2     61.6
``tx0_data[239]`` 349.5    413.3   51.2     56.7    229.6    269.6   62.7     66.0
``tx0_data[238]`` 361.3    428.7   35.8     68.4    235.6    275.9   56.5     71.9
``tx0_data[237]`` 342.5    407.9   56.6     49.6    226.7    266.7   65.7     63.1
``tx0_data[236]`` 354.8    419.5   45.0     61.9    232.5    272.6   59.7     68.8
``tx0_data[235]`` 352.4    416.6   47.9     59.5    231.7    271.5   60.9     68.0
``tx0_data[234]`` 372.2    440.3   24.2     79.3    240.6    281.7   50.6     77.0
``tx0_data[233]`` 349.4    413.0   51.5     56.5    230.2    269.9   62.5     66.5
``tx0_data[232]`` 350.6    414.5   50.0     57.7    230.4    270.4   61.9     66.7
``tx0_data[231]`` 351.1    415.0   49.5     58.2    230.6    270.6   61.8     66.9
``tx0_data[230]`` 349.6    413.5   51.1     56.7    230.0    270.0   62.3     66.3
``tx0_data[229]`` 350.2    414.2   50.4     57.3    229.8    269.8   62.6     66.1
``tx0_data[228]`` 349.4    413.1   51.4     56.5    229.6    269.5   62.8     65.9
``tx0_data[227]`` 347.5    410.8   53.7     54.6    228.9    268.6   63.8     65.3
``tx0_data[226]`` 350.7    414.4   50.1     57.8    230.2    270.0   62.3     66.5
``tx0_data[225]`` 348.5    411.9   52.6     55.6    229.4    269.0   63.4     65.8
``tx0_data[224]`` 350.9    414.8   49.7     58.0    230.2    270.1   62.2     66.6
``tx0_data[223]`` 341.0    406.2   58.3     48.1    225.7    265.6   66.8     62.1
``tx0_data[222]`` 343.8    409.3   55.2     50.9    226.9    266.8   65.6     63.2
``tx0_data[221]`` 352.1    416.1   48.4     59.3    230.6    270.5   61.9     67.0
``tx0_data[220]`` 349.2    412.8   51.7     56.3    229.8    269.4   63.0     66.1
``tx0_data[219]`` 353.3    417.4   47.2     60.5    231.3    271.2   61.2     67.6
``tx0_data[218]`` 341.4    406.7   57.8     48.5    226.0    265.9   66.5     62.3
``tx0_data[217]`` 349.5    413.2   51.3     56.6    229.5    269.5   62.9     65.9
``tx0_data[216]`` 348.4    412.0   52.5     55.5    229.5    269.2   63.2     65.8
``tx0_data[215]`` 351.4    415.5   49.0     58.5    230.5    270.5   61.9     66.9
``tx0_data[214]`` 352.2    416.2   48.3     59.3    230.9    270.9   61.5     67.2
``tx0_data[213]`` 351.2    415.3   49.2     58.3    230.4    270.4   62.0     66.8
``tx0_data[212]`` 343.9    409.2   55.3     51.0    226.6    266.5   65.9     63.0
``tx0_data[211]`` 351.8    415.6   48.9     59.0    230.3    270.1   62.3     66.7
``tx0_data[210]`` 350.9    414.7   49.8     58.1    229.9    269.7   62.7     66.3
``tx0_data[209]`` 351.9    415.7   48.9     59.0    230.3    270.1   62.3     66.7
``tx0_data[208]`` 349.3    412.6   51.9     56.4    229.5    268.9   63.4     65.8
``tx0_data[207]`` 350.7    414.3   50.2     57.8    229.7    269.4   63.0     66.1
``tx0_data[206]`` 342.7    407.7   56.8     49.8    226.2    265.9   66.4     62.5
``tx0_data[205]`` 345.0    410.5   54.0     52.1    227.1    266.8   65.6     63.4
``tx0_data[204]`` 351.4    415.1   49.4     58.5    230.0    269.7   62.7     66.3
``tx0_data[203]`` 341.4    406.4   58.1     48.5    225.6    265.2   67.1     61.9
``tx0_data[202]`` 340.8    406.0   58.5     47.9    225.2    265.1   67.3     61.5
``tx0_data[201]`` 347.0    410.1   54.4     54.1    228.3    267.8   64.6     64.7
``tx0_data[200]`` 347.6    410.9   53.6     54.7    228.3    268.1   64.3     64.7
``tx0_data[199]`` 347.2    410.5   54.0     54.3    228.1    267.9   64.5     64.5
``tx0_data[198]`` 347.5    410.7   53.8     54.6    228.3    268.0   64.4     64.6
``tx0_data[197]`` 348.2    411.5   53.0     55.3    228.6    268.3   64.1     64.9
``tx0_data[196]`` 349.2    412.8   51.7     56.3    228.6    268.3   64.1     64.9
``tx0_data[195]`` 346.4    409.5   55.1     53.5    227.7    267.1   65.3     64.0
``tx0_data[194]`` 348.5    412.0   52.6     55.6    228.4    268.0   64.3     64.7
``tx0_data[193]`` 347.3    410.5   54.1     54.4    228.1    267.5   64.9     64.5
``tx0_data[192]`` 349.4    412.9   51.6     56.5    228.8    268.4   64.0     65.1
``tx0_data[191]`` 339.8    404.9   59.6     46.9    224.3    264.0   68.4     60.6
``tx0_data[190]`` 348.8    412.2   52.3     55.9    228.4    268.1   64.3     64.8
``tx0_data[189]`` 338.5    403.4   61.1     45.6    223.6    263.4   69.0     59.9
``tx0_data[188]`` 339.1    403.8   60.7     46.2    223.9    263.5   68.9     60.3
``tx0_data[187]`` 348.6    412.0   52.5     55.7    228.3    268.0   64.4     64.7
``tx0_data[186]`` 347.3    410.6   53.9     54.4    228.2    267.6   64.8     64.5
``tx0_data[185]`` 349.8    413.4   51.1     56.9    228.9    268.7   63.7     65.3
``tx0_data[184]`` 351.4    415.3   49.2     58.5    229.8    269.5   62.9     66.2
``tx0_data[183]`` 349.7    413.2   51.3     56.8    228.9    268.5   63.8     65.2
``tx0_data[182]`` 351.3    415.0   49.5     58.4    229.7    269.4   63.0     66.0
``tx0_data[181]`` 350.4    414.0   50.5     57.5    229.2    268.9   63.5     65.6
``tx0_data[180]`` 342.1    407.3   57.2     49.2    225.5    265.2   67.2     61.8
``tx0_data[179]`` 349.5    412.8   51.7     56.6    227.9    267.4   65.0     64.3
``tx0_data[178]`` 348.4    411.5   53.0     55.5    227.6    267.0   65.3     64.0
``tx0_data[177]`` 349.0    412.1   52.4     56.1    227.9    267.2   65.1     64.2
``tx0_data[176]`` 345.4    407.9   56.6     52.5    226.5    265.6   66.8     62.9
``tx0_data[175]`` 348.6    411.7   52.8     55.7    227.7    267.0   65.3     64.0
``tx0_data[174]`` 345.6    408.2   56.3     52.7    226.6    265.7   66.7     63.0
``tx0_data[173]`` 347.3    410.3   54.2     54.4    227.0    266.3   66.0     63.4
``tx0_data[172]`` 339.1    403.5   61.0     46.3    223.4    262.6   69.7     59.7
``tx0_data[171]`` 338.0    402.6   61.9     45.1    222.6    262.1   70.3     59.0
``tx0_data[170]`` 337.3    401.7   62.8     44.4    222.2    261.6   70.8     58.5
``tx0_data[169]`` 346.7    409.4   55.1     53.8    227.1    266.1   66.3     63.4
``tx0_data[168]`` 349.0    412.2   52.3     56.1    227.8    267.2   65.2     64.2
``tx0_data[167]`` 348.9    411.9   52.6     56.0    227.7    267.0   65.4     64.0
``tx0_data[166]`` 349.1    412.2   52.4     56.2    227.9    267.2   65.2     64.2
``tx0_data[165]`` 347.7    410.7   53.8     54.8    227.2    266.5   65.9     63.5
``tx0_data[164]`` 348.7    411.8   52.8     55.8    227.7    267.0   65.4     64.0
``tx0_data[163]`` 347.8    410.8   53.8     54.9    226.3    265.4   66.9     62.6
``tx0_data[162]`` 347.7    410.5   54.1     54.8    226.4    265.4   66.9     62.8
``tx0_data[161]`` 347.1    409.9   54.6     54.2    226.1    265.2   67.2     62.5
``tx0_data[160]`` 347.6    410.3   54.2     54.7    226.4    265.4   67.0     62.7
``tx0_data[159]`` 338.0    402.3   62.2     45.1    221.9    261.0   71.4     58.2
``tx0_data[158]`` 347.6    410.4   54.1     54.8    226.4    265.4   67.0     62.7
``tx0_data[157]`` 344.0    406.3   58.3     51.1    224.9    263.7   68.7     61.3
``tx0_data[156]`` 345.0    407.5   57.0     52.1    225.1    264.1   68.3     61.4
``tx0_data[155]`` 336.6    400.6   63.9     43.7    221.3    260.2   72.2     57.6
``tx0_data[154]`` 343.7    406.4   58.1     50.8    224.3    263.6   68.8     60.7
``tx0_data[153]`` 346.0    408.6   55.9     53.1    225.5    264.5   67.9     61.9
``tx0_data[152]`` 344.5    406.9   57.6     51.6    225.3    264.1   68.3     61.6
``tx0_data[151]`` 347.3    410.1   54.5     54.4    226.2    265.2   67.2     62.5
``tx0_data[150]`` 346.0    408.6   55.9     53.1    225.6    264.6   67.7     61.9
``tx0_data[149]`` 335.9    400.1   64.4     43.1    220.9    260.0   72.3     57.2
``tx0_data[148]`` 345.5    408.1   56.4     52.6    225.4    264.5   67.9     61.7
``tx0_data[147]`` 345.6    408.2   56.3     52.7    225.4    264.5   67.9     61.8
``tx0_data[146]`` 342.0    403.8   60.7     49.1    222.9    261.3   71.1     59.3
``tx0_data[145]`` 343.8    405.8   58.7     50.9    223.6    262.2   70.2     59.9
``tx0_data[144]`` 343.6    405.6   59.0     50.7    223.5    262.1   70.3     59.9
``tx0_data[143]`` 343.2    405.1   59.4     50.3    223.3    261.9   70.5     59.6
``tx0_data[142]`` 342.0    403.5   61.0     49.1    223.1    261.3   71.1     59.4
``tx0_data[141]`` 343.3    405.2   59.4     50.4    223.3    261.8   70.6     59.6
``tx0_data[140]`` 341.6    403.0   61.5     48.7    222.9    261.1   71.3     59.2
``tx0_data[139]`` 343.1    405.0   59.6     50.2    223.2    261.7   70.7     59.5
``tx0_data[138]`` 334.3    397.6   66.9     41.4    219.3    257.7   74.7     55.6
``tx0_data[137]`` 333.0    396.2   68.3     40.1    218.4    257.1   75.3     54.8
``tx0_data[136]`` 343.5    405.4   59.1     50.6    223.4    261.9   70.5     59.8
``tx0_data[135]`` 341.9    403.5   61.1     49.0    223.0    261.2   71.2     59.3
``tx0_data[134]`` 342.9    404.8   59.7     50.0    223.2    261.7   70.7     59.5
``tx0_data[133]`` 341.1    402.5   62.1     48.2    222.6    260.8   71.6     58.9
``tx0_data[132]`` 342.9    404.8   59.7     50.1    223.2    261.7   70.7     59.5
``tx0_data[131]`` 344.2    406.4   58.1     51.3    223.6    262.2   70.1     60.0
``tx0_data[130]`` 346.2    409.3   62.0     60.0    225.2    264.4   72.0     65.6
``tx0_data[129]`` 345.3    408.3   63.0     59.2    224.9    264.0   72.3     65.2
``tx0_data[128]`` 335.8    400.3   71.0     49.7    220.3    259.5   76.9     60.7
``tx0_data[127]`` 345.3    408.3   63.0     59.2    224.8    263.9   72.5     65.1
``tx0_data[126]`` 342.6    405.0   66.3     56.5    223.7    262.5   73.8     64.1
``tx0_data[125]`` 345.7    408.7   62.6     59.6    224.9    263.9   72.4     65.3
``tx0_data[124]`` 336.3    400.5   70.8     50.1    220.5    259.5   76.9     60.9
``tx0_data[123]`` 336.2    400.6   70.7     50.1    220.4    259.5   76.9     60.7
``tx0_data[122]`` 346.8    409.9   61.4     60.7    225.3    264.3   72.0     65.7
``tx0_data[121]`` 345.0    407.7   63.5     58.9    224.9    263.6   72.8     65.2
``tx0_data[120]`` 347.2    410.3   61.0     61.1    225.6    264.5   71.9     65.9
``tx0_data[119]`` 344.8    407.4   63.9     58.6    224.8    263.5   72.9     65.1
``tx0_data[118]`` 337.1    401.8   69.5     51.0    220.9    260.0   76.4     61.2
``tx0_data[117]`` 346.3    409.4   61.9     60.2    225.2    264.2   72.1     65.6
``tx0_data[116]`` 346.4    409.4   61.9     60.2    225.2    264.2   72.2     65.5
``tx0_data[115]`` 346.0    409.0   62.3     59.8    225.1    264.1   72.3     65.4
``tx0_data[114]`` 347.1    409.8   54.7     54.2    226.0    265.1   67.2     62.4
``tx0_data[113]`` 343.2    405.2   59.3     50.3    224.7    263.6   68.8     61.1
``tx0_data[112]`` 345.0    407.5   57.1     52.1    225.2    264.3   68.1     61.6
``tx0_data[111]`` 343.3    405.4   59.1     50.4    224.8    263.6   68.8     61.1
``tx0_data[110]`` 345.2    407.7   56.8     52.3    225.3    264.4   68.0     61.6
``tx0_data[109]`` 343.2    405.3   59.2     50.3    224.7    263.5   68.8     61.0
``tx0_data[108]`` 345.0    407.5   57.0     52.1    225.2    264.2   68.1     61.5
``tx0_data[107]`` 334.3    398.0   66.5     41.4    220.0    259.2   73.2     56.4
``tx0_data[106]`` 345.9    408.5   56.0     53.0    225.6    264.7   67.7     62.0
``tx0_data[105]`` 335.9    400.0   64.5     43.0    221.0    260.2   72.2     57.3
``tx0_data[104]`` 338.9    403.0   61.5     46.0    222.5    261.6   70.8     58.9
``tx0_data[103]`` 348.0    410.9   53.7     55.1    226.7    265.8   66.5     63.1
``tx0_data[102]`` 346.2    409.0   55.5     53.4    226.3    265.2   67.2     62.7
``tx0_data[101]`` 347.5    410.4   54.1     54.6    226.5    265.7   66.7     62.9
``tx0_data[100]`` 348.8    411.8   52.7     55.9    227.1    266.2   66.2     63.4
``tx0_data[99]``  348.5    411.5   53.0     55.6    227.0    266.1   66.2     63.4
``tx0_data[98]``  349.9    413.4   51.1     57.0    228.5    268.0   64.4     64.8
``tx0_data[97]``  349.4    412.7   51.8     56.5    228.3    267.7   64.6     64.6
``tx0_data[96]``  341.9    406.9   57.6     49.0    224.8    264.5   67.9     61.2
``tx0_data[95]``  349.2    412.6   52.0     56.3    228.2    267.7   64.7     64.5
``tx0_data[94]``  347.8    410.9   53.6     54.9    227.8    267.0   65.4     64.2
``tx0_data[93]``  349.6    412.9   51.6     56.7    228.3    267.8   64.6     64.6
``tx0_data[92]``  339.7    404.4   60.1     46.8    223.9    263.3   69.1     60.2
``tx0_data[91]``  347.4    410.5   54.0     54.5    227.2    266.7   65.7     63.5
``tx0_data[90]``  337.3    401.8   62.7     44.4    222.3    261.9   70.5     58.7
``tx0_data[89]``  339.5    404.1   60.4     46.6    223.5    262.9   69.5     59.8
``tx0_data[88]``  347.8    411.0   53.5     54.9    227.4    266.9   65.5     63.7
``tx0_data[87]``  347.2    410.1   54.4     54.3    227.5    266.7   65.7     63.9
``tx0_data[86]``  341.4    406.4   58.1     48.5    224.5    264.1   68.3     60.8
``tx0_data[85]``  350.0    413.2   51.4     57.1    228.4    267.9   64.5     64.8
``tx0_data[84]``  350.2    413.8   50.7     57.3    228.6    268.2   64.2     65.0
``tx0_data[83]``  348.3    411.6   52.9     55.4    227.7    267.3   65.1     64.1
``tx0_data[82]``  349.0    412.5   52.0     56.1    228.0    267.6   64.8     64.4
``tx0_data[81]``  349.9    413.4   51.1     57.0    229.2    268.9   63.5     65.6
``tx0_data[80]``  349.6    413.1   51.4     56.7    229.0    268.7   63.7     65.4
``tx0_data[79]``  347.4    410.6   53.9     54.6    228.4    267.8   64.6     64.8
``tx0_data[78]``  349.6    413.1   51.4     56.7    229.0    268.7   63.7     65.4
``tx0_data[77]``  340.2    405.1   59.4     47.3    224.9    264.5   67.9     61.2
``tx0_data[76]``  349.6    413.2   51.4     56.8    229.0    268.7   63.7     65.3
``tx0_data[75]``  340.0    405.2   59.4     47.1    224.6    264.3   68.0     60.9
``tx0_data[74]``  349.5    412.9   51.6     56.6    228.9    268.5   63.8     65.2
``tx0_data[73]``  339.3    404.0   60.5     46.4    224.3    263.9   68.5     60.7
``tx0_data[72]``  336.9    401.5   63.0     44.0    222.9    262.7   69.6     59.3
``tx0_data[71]``  347.6    410.9   53.6     54.8    228.0    267.7   64.6     64.4
``tx0_data[70]``  346.8    409.9   54.6     53.9    228.0    267.3   65.0     64.4
``tx0_data[69]``  348.9    412.2   52.3     56.0    228.6    268.2   64.1     65.0
``tx0_data[68]``  347.9    411.2   53.4     55.0    228.6    268.0   64.4     65.0
``tx0_data[67]``  349.2    412.6   51.9     56.3    228.8    268.4   63.9     65.1
``tx0_data[66]``  350.6    414.1   50.4     57.7    229.4    269.1   63.3     65.8
``tx0_data[65]``  351.1    415.1   49.5     58.3    230.3    270.2   62.2     66.6
``tx0_data[64]``  341.9    407.4   57.1     49.0    226.0    265.9   66.4     62.3
``tx0_data[63]``  350.5    414.3   50.2     57.6    229.9    269.8   62.6     66.3
``tx0_data[62]``  347.6    411.0   53.5     54.7    228.9    268.5   63.9     65.3
``tx0_data[61]``  351.1    414.9   49.6     58.2    230.2    270.1   62.3     66.5
``tx0_data[60]``  347.3    410.5   54.0     54.4    228.7    268.2   64.1     65.0
``tx0_data[59]``  349.1    412.8   51.7     56.2    229.3    269.1   63.2     65.6
``tx0_data[58]``  340.9    406.1   58.5     48.0    225.6    265.3   67.0     61.9
``tx0_data[57]``  349.1    412.8   51.7     56.2    229.2    269.1   63.3     65.6
``tx0_data[56]``  342.9    408.3   56.2     50.0    226.3    266.2   66.1     62.7
``tx0_data[55]``  340.8    406.0   58.6     47.9    225.5    265.4   67.0     61.9
``tx0_data[54]``  344.1    409.7   54.8     51.2    227.0    266.9   65.5     63.3
``tx0_data[53]``  347.6    411.0   53.5     54.7    229.0    268.6   63.8     65.3
``tx0_data[52]``  350.4    414.3   50.2     57.5    229.9    269.8   62.6     66.2
``tx0_data[51]``  352.8    417.2   47.4     59.9    231.1    271.1   61.3     67.5
``tx0_data[50]``  352.3    416.5   48.0     59.4    230.8    270.8   61.6     67.2
``tx0_data[49]``  351.2    415.3   49.2     58.4    230.3    270.3   62.1     66.7
``tx0_data[48]``  350.9    415.2   49.3     58.0    230.4    270.7   61.7     66.8
``tx0_data[47]``  351.3    415.2   49.3     58.4    230.7    270.8   61.6     67.1
``tx0_data[46]``  352.0    416.1   48.5     59.1    231.1    271.1   61.2     67.4
``tx0_data[45]``  350.3    413.9   50.6     57.4    230.6    270.4   62.0     67.0
``tx0_data[44]``  351.7    415.7   48.8     58.8    230.9    271.0   61.4     67.3
``tx0_data[43]``  345.2    411.0   53.5     52.3    227.9    268.1   64.3     64.3
``tx0_data[42]``  351.6    415.5   49.0     58.7    230.8    270.8   61.6     67.1
``tx0_data[41]``  347.8    413.8   50.7     54.9    229.2    269.3   63.0     65.5
``tx0_data[40]``  342.6    408.0   56.5     49.7    226.8    266.8   65.6     63.1
``tx0_data[39]``  351.8    415.9   48.7     58.9    230.9    270.9   61.4     67.3
``tx0_data[38]``  349.7    413.5   51.0     56.8    230.3    270.0   62.3     66.6
``tx0_data[37]``  350.8    414.5   50.0     57.9    230.2    270.1   62.3     66.6
``tx0_data[36]``  350.1    413.9   50.6     57.2    230.4    270.2   62.2     66.8
``tx0_data[35]``  350.4    414.2   50.3     57.5    230.1    270.2   62.2     66.5
``tx0_data[34]``  349.7    413.5   51.0     56.8    229.8    269.8   62.6     66.2
``tx0_data[33]``  341.9    407.4   57.1     49.0    226.3    266.3   66.0     62.6
``tx0_data[32]``  353.9    418.3   46.3     61.0    231.9    272.2   60.2     68.3
``tx0_data[31]``  350.4    414.5   50.0     57.5    230.6    270.8   61.5     66.9
``tx0_data[30]``  348.4    412.2   52.3     55.5    230.0    270.0   62.4     66.3
``tx0_data[29]``  349.6    413.6   50.9     56.7    230.2    270.4   61.9     66.5
``tx0_data[28]``  347.2    410.7   53.8     54.4    229.3    269.2   63.1     65.6
``tx0_data[27]``  349.8    413.7   50.8     56.9    230.2    270.4   61.9     66.6
``tx0_data[26]``  340.6    406.2   58.3     47.7    225.9    266.2   66.2     62.3
``tx0_data[25]``  349.5    413.4   51.1     56.6    230.1    270.3   62.1     66.4
``tx0_data[24]``  340.3    405.6   59.0     47.4    225.9    266.0   66.4     62.2
``tx0_data[23]``  340.2    405.7   58.9     47.3    225.6    265.7   66.6     61.9
``tx0_data[22]``  347.8    411.5   53.0     54.9    229.2    269.4   63.0     65.5
``tx0_data[21]``  339.3    404.3   60.2     46.4    225.3    265.5   66.9     61.7
``tx0_data[20]``  349.7    413.6   50.9     56.8    230.1    270.3   62.1     66.4
``tx0_data[19]``  346.6    410.0   54.6     53.7    229.0    268.9   63.5     65.3
``tx0_data[18]``  347.5    411.2   53.3     54.6    229.1    269.3   63.1     65.4
``tx0_data[17]``  350.0    414.0   50.5     57.1    230.3    270.5   61.9     66.7
``tx0_data[16]``  349.8    413.8   50.7     56.9    230.2    270.4   62.0     66.5
``tx0_data[15]``  351.5    415.7   48.9     58.6    231.0    271.2   61.2     67.3
``tx0_data[14]``  349.6    413.5   51.0     56.7    230.2    270.4   62.0     66.5
``tx0_data[13]``  349.1    412.8   51.8     56.2    230.3    270.2   62.2     66.7
``tx0_data[12]``  350.0    414.0   50.6     57.1    230.3    270.5   61.8     66.7
``tx0_data[11]``  347.6    411.0   53.5     54.7    229.6    269.5   62.9     65.9
``tx0_data[10]``  349.7    413.5   51.0     56.8    230.2    270.3   62.0     66.5
``tx0_data[9]``   340.8    406.1   58.4     47.9    226.2    266.3   66.0     62.6
``tx0_data[8]``   350.2    414.0   50.5     57.3    230.3    270.3   62.0     66.6
``tx0_data[7]``   344.8    410.6   53.9     51.9    228.0    268.2   64.2     64.3
``tx0_data[6]``   342.4    407.9   56.7     49.5    227.0    267.1   65.3     63.3
``tx0_data[5]``   351.8    415.9   48.6     58.9    231.3    271.5   60.9     67.6
``tx0_data[4]``   351.7    415.6   48.9     58.8    231.5    271.4   61.0     67.9
``tx0_data[3]``   353.4    418.0   46.5     60.5    232.1    272.4   60.0     68.5
``tx0_data[2]``   353.5    418.0   46.5     60.6    232.1    272.3   60.0     68.4
``tx0_data[1]``   354.1    418.7   45.8     61.2    232.4    272.7   59.7     68.8
``tx0_data[0]``   354.2    418.7   45.8     61.3    232.4    272.6   59.7     68.8
``tx0_ctrl[7]``   382.7    451.3   13.2     89.8    244.9    286.8   45.6     81.2
``tx0_ctrl[6]``   376.3    444.4   20.1     83.4    242.3    283.7   48.7     78.6
``tx0_ctrl[5]``   352.2    416.0   48.5     59.3    231.3    271.3   61.0     67.6
``tx0_ctrl[4]``   352.8    417.3   47.2     59.9    231.6    271.8   60.6     68.0
``tx0_ctrl[3]``   350.7    414.6   49.9     57.8    230.9    270.7   61.7     67.2
``tx0_ctrl[2]``   352.7    417.1   47.4     59.8    231.5    271.6   60.8     67.8
``tx0_ctrl[1]``   342.9    408.5   56.1     50.1    227.0    267.1   65.3     63.4
``tx0_ctrl[0]``   349.6    413.2   51.3     56.7    230.3    270.0   62.4     66.6
================= ======== ======= ======== ======= ======== ======= ======== =======

2.2 TX lane 1
-------------

The arrivals and window slacks of each pin of TX lane 1 are given below in ps.

================= ======== ======= ======== ======= ======== ======= ======== =======
Pin               SS early SS late SS setup SS hold FF early FF late FF setup FF hold
================= ======== ======= ======== ======= ======== ======= ======== =======
``tx_ck1``        349.8    419.5                    226.0    269.4
``tx1_data[255]`` 354.2    418.6   42.6     66.1    222.8    261.8   60.1     69.3
``tx1_data[254]`` 344.9    410.9   50.3     56.8    218.5    257.5   64.4     65.0
``tx1_data[253]`` 345.5    411.4   49.8     57.4    219.0    258.0   63.9     65.5
``tx1_data[252]`` 354.7    419.4   41.8     66.7    223.2    262.2   59.6     69.7
``tx1_data[251]`` 352.7    417.0   44.1     64.6    222.7    261.4   60.4     69.1
``tx1_data[250]`` 354.6    419.1   42.0     66.5    223.1    262.1   59.7     69.6
``tx1_data[249]`` 350.4    414.3   46.9     62.4    221.5    260.2   61.6     68.0
``tx1_data[248]`` 351.6    415.8   45.4     63.5    221.7    260.8   61.1     68.2
``tx1_data[247]`` 351.2    415.3   45.9     63.1    221.5    260.5   61.3     68.0
``tx1_data[246]`` 352.5    417.0   44.2     64.4    222.0    261.0   60.8     68.4
``tx1_data[245]`` 351.2    415.3   45.9     63.1    221.4    260.5   61.3     67.9
``tx1_data[244]`` 351.4    415.5   45.7     63.3    221.6    260.6   61.2     68.1
``tx1_data[243]`` 349.5    413.2   48.0     61.4    220.9    259.7   62.2     67.4
``tx1_data[242]`` 351.7    415.9   45.3     63.6    221.7    260.7   61.1     68.2
``tx1_data[241]`` 348.9    412.5   48.7     60.8    220.6    259.3   62.5     67.1
``tx1_data[240]`` 351.9    416.1   45.0     63.9    221.8    260.7   61.1     68.3
``tx1_data[239]`` 342.4    407.8   53.4     54.3    217.4    256.3   65.5     63.9
``tx1_data[238]`` 353.0    417.3   43.9     64.9    222.2    261.1   60.7     68.7
``tx1_data[237]`` 347.4    413.5   47.7     59.3    219.6    258.6   63.2     66.1
``tx1_data[236]`` 343.8    409.5   51.7     55.8    218.0    256.8   65.0     64.5
``tx1_data[235]`` 345.6    411.6   49.6     57.6    218.7    257.7   64.2     65.2
``tx1_data[234]`` 350.1    413.8   47.4     62.0    221.1    259.8   62.1     67.6
``tx1_data[233]`` 351.3    415.5   45.7     63.3    221.4    260.4   61.4     67.9
``tx1_data[232]`` 350.2    414.0   47.2     62.2    221.2    259.9   62.0     67.7
``tx1_data[231]`` 352.6    416.9   44.3     64.5    222.0    261.0   60.9     68.5
``tx1_data[230]`` 352.6    416.9   44.3     64.5    222.1    261.0   60.8     68.5
``tx1_data[229]`` 353.9    418.3   42.9     65.8    222.3    261.2   60.6     68.8
``tx1_data[228]`` 353.3    417.7   43.5     65.3    222.2    261.1   60.7     68.7
``tx1_data[227]`` 354.2    418.5   42.7     66.1    222.6    261.4   60.4     69.1
``tx1_data[226]`` 351.8    415.8   45.4     63.7    221.9    260.4   61.4     68.4
``tx1_data[225]`` 353.4    417.6   43.6     65.3    222.2    261.0   60.8     68.7
``tx1_data[224]`` 351.2    415.1   46.0     63.2    221.6    260.1   61.7     68.1
``tx1_data[223]`` 353.2    417.4   43.8     65.1    222.1    260.9   61.0     68.6
``tx1_data[222]`` 344.3    410.0   51.2     56.2    218.1    256.9   64.9     64.6
``tx1_data[221]`` 347.6    413.8   47.4     59.6    219.5    258.4   63.4     66.0
``tx1_data[220]`` 353.8    418.0   43.2     65.7    222.4    261.2   60.6     68.9
``tx1_data[219]`` 350.8    414.7   46.5     62.7    221.4    260.0   61.8     67.8
``tx1_data[218]`` 353.2    417.5   43.6     65.1    222.2    261.1   60.7     68.7
``tx1_data[217]`` 349.3    415.7   45.5     61.3    220.5    259.4   62.4     67.0
``tx1_data[216]`` 354.6    419.1   42.1     66.5    222.9    261.8   60.0     69.4
``tx1_data[215]`` 353.9    418.2   43.0     65.8    222.5    261.3   60.5     69.0
``tx1_data[214]`` 353.6    417.9   43.3     65.6    222.4    261.2   60.6     68.9
``tx1_data[213]`` 353.7    418.0   43.2     65.6    222.4    261.3   60.6     68.9
``tx1_data[212]`` 353.7    418.1   43.1     65.7    222.0    260.8   61.1     68.5
``tx1_data[211]`` 352.0    415.9   45.3     63.9    221.2    259.8   62.1     67.6
``tx1_data[210]`` 352.6    416.6   44.5     64.5    221.6    260.3   61.6     68.1
``tx1_data[209]`` 350.2    413.8   47.4     62.1    220.8    259.2   62.6     67.3
``tx1_data[208]`` 352.9    416.9   44.3     64.8    221.8    260.5   61.4     68.3
``tx1_data[207]`` 350.9    414.6   46.5     62.9    221.3    259.7   62.2     67.7
``tx1_data[206]`` 353.8    418.1   43.1     65.8    222.3    261.1   60.7     68.8
``tx1_data[205]`` 343.8    409.3   51.9     55.7    217.8    256.6   65.3     64.3
``tx1_data[204]`` 354.2    418.3   42.8     66.1    222.5    261.3   60.6     69.0
``tx1_data[203]`` 344.2    409.9   51.3     56.1    217.9    256.7   65.1     64.4
``tx1_data[202]`` 344.2    409.7   51.4     56.1    218.1    256.8   65.0     64.6
``tx1_data[201]`` 353.0    417.1   44.1     64.9    221.9    260.7   61.1     68.4
``tx1_data[200]`` 353.1    417.3   43.9     65.1    222.6    261.1   60.7     69.1
``tx1_data[199]`` 352.6    416.8   44.4     64.6    221.8    260.6   61.2     68.3
``tx1_data[198]`` 345.3    411.2   50.0     57.2    218.5    257.5   64.4     65.0
``tx1_data[197]`` 352.4    416.5   44.7     64.3    221.7    260.5   61.3     68.2
``tx1_data[196]`` 352.5    416.7   44.5     64.4    221.0    259.7   62.2     67.5
``tx1_data[195]`` 352.0    415.9   45.3     64.0    220.9    259.4   62.4     67.3
``tx1_data[194]`` 352.7    416.9   44.3     64.6    221.3    259.9   61.9     67.8
``tx1_data[193]`` 353.7    417.8   43.4     65.6    221.6    260.2   61.6     68.1
``tx1_data[192]`` 351.8    415.8   45.4     63.7    221.2    259.6   62.3     67.7
``tx1_data[191]`` 354.0    418.0   43.1     65.9    221.7    260.3   61.5     68.2
``tx1_data[190]`` 345.1    410.5   50.7     57.0    217.7    256.3   65.5     64.2
``tx1_data[189]`` 355.2    419.5   41.7     67.2    222.3    260.9   61.0     68.8
``tx1_data[188]`` 346.0    411.6   49.6     57.9    217.9    256.6   65.3     64.4
``tx1_data[187]`` 346.0    411.3   49.9     57.9    218.1    256.6   65.2     64.6
``tx1_data[186]`` 354.0    417.9   43.2     65.9    221.7    260.3   61.6     68.2
``tx1_data[185]`` 351.6    415.3   45.9     63.5    221.0    259.3   62.6     67.5
``tx1_data[184]`` 354.0    418.3   42.9     66.0    221.9    260.5   61.3     68.4
``tx1_data[183]`` 353.3    417.2   43.9     65.2    221.5    260.1   61.7     68.0
``tx1_data[182]`` 351.3    415.2   46.0     63.2    220.6    259.3   62.6     67.1
``tx1_data[181]`` 353.2    417.3   43.9     65.1    221.5    260.1   61.7     68.0
``tx1_data[180]`` 353.3    417.4   43.7     65.3    221.6    260.2   61.6     68.1
``tx1_data[179]`` 344.9    410.2   51.0     56.9    217.0    255.5   66.4     63.5
``tx1_data[178]`` 352.6    416.3   44.8     64.5    220.6    259.0   62.9     67.1
``tx1_data[177]`` 354.3    418.1   43.0     66.2    221.4    259.7   62.1     67.8
``tx1_data[176]`` 353.7    417.5   43.7     65.6    221.1    259.4   62.4     67.6
``tx1_data[175]`` 350.9    414.4   46.8     62.8    220.2    258.2   63.6     66.6
``tx1_data[174]`` 353.7    417.7   43.5     65.6    221.2    259.5   62.3     67.7
``tx1_data[173]`` 349.6    412.9   48.3     61.6    219.5    257.5   64.3     66.0
``tx1_data[172]`` 352.3    415.9   45.3     64.2    220.4    258.6   63.2     66.8
``tx1_data[171]`` 343.3    408.1   53.0     55.2    216.2    254.4   67.5     62.6
``tx1_data[170]`` 352.6    416.1   45.0     64.5    220.5    258.7   63.1     67.0
``tx1_data[169]`` 343.2    408.4   52.8     55.2    216.2    254.5   67.3     62.6
``tx1_data[168]`` 343.7    408.7   52.5     55.6    216.5    254.8   67.0     63.0
``tx1_data[167]`` 351.2    414.6   46.6     63.1    219.8    258.1   63.7     66.3
``tx1_data[166]`` 350.2    413.6   47.6     62.1    219.9    257.9   63.9     66.4
``tx1_data[165]`` 353.0    416.5   44.7     64.9    220.7    258.9   62.9     67.1
``tx1_data[164]`` 348.7    412.0   49.2     60.7    218.7    257.1   64.7     65.2
``tx1_data[163]`` 350.7    414.1   47.1     62.6    218.9    257.1   64.7     65.4
``tx1_data[162]`` 349.5    412.8   48.4     61.4    218.6    256.8   65.0     65.1
``tx1_data[161]`` 338.9    403.6   57.6     50.8    213.6    251.9   69.9     60.1
``tx1_data[160]`` 350.8    414.1   47.0     62.7    219.2    257.3   64.5     65.7
``tx1_data[159]`` 351.0    414.5   46.6     62.9    219.2    257.4   64.4     65.7
``tx1_data[158]`` 347.5    410.4   50.8     59.4    218.0    255.9   65.9     64.4
``tx1_data[157]`` 351.2    414.7   46.4     63.1    219.3    257.5   64.3     65.8
``tx1_data[156]`` 340.5    405.2   56.0     52.4    214.5    252.6   69.2     61.0
``tx1_data[155]`` 344.4    409.5   51.7     56.3    216.0    254.1   67.7     62.5
``tx1_data[154]`` 351.7    415.3   45.9     63.6    219.6    257.8   64.1     66.1
``tx1_data[153]`` 342.9    407.7   53.4     54.8    215.6    253.7   68.1     62.1
``tx1_data[152]`` 348.8    411.9   49.2     60.7    218.2    256.4   65.4     64.7
``tx1_data[151]`` 346.2    408.8   52.3     58.1    217.3    255.2   66.7     63.8
``tx1_data[150]`` 348.3    411.4   49.8     60.2    218.0    256.2   65.7     64.5
``tx1_data[149]`` 346.1    408.7   52.5     58.0    217.2    255.1   66.7     63.7
``tx1_data[148]`` 348.2    411.3   49.8     60.2    218.0    256.2   65.6     64.5
``tx1_data[147]`` 347.7    410.7   50.5     59.6    217.7    255.9   65.9     64.2
``tx1_data[146]`` 350.6    414.5   53.5     69.4    218.4    256.6   69.3     68.9
``tx1_data[145]`` 350.3    414.0   54.0     69.0    218.3    256.5   69.4     68.9
``tx1_data[144]`` 349.9    413.5   54.5     68.6    218.2    256.3   69.6     68.7
``tx1_data[143]`` 348.7    412.1   55.9     67.4    218.0    255.8   70.1     68.5
``tx1_data[142]`` 342.9    408.2   59.8     61.6    214.9    253.1   72.8     65.5
``tx1_data[141]`` 348.7    412.0   56.0     67.4    217.9    255.7   70.2     68.5
``tx1_data[140]`` 350.4    414.0   54.0     69.1    218.4    256.4   69.4     68.9
``tx1_data[139]`` 340.8    405.7   62.2     59.5    214.0    252.0   73.8     64.5
``tx1_data[138]`` 351.7    415.3   52.7     70.4    218.7    256.8   69.0     69.3
``tx1_data[137]`` 349.6    413.0   54.9     68.3    217.8    255.9   70.0     68.3
``tx1_data[136]`` 342.3    407.4   60.6     61.0    214.8    252.8   73.1     65.3
``tx1_data[135]`` 351.0    414.7   53.3     69.7    218.6    256.8   69.1     69.2
``tx1_data[134]`` 349.5    413.0   55.0     68.2    218.4    256.3   69.6     69.0
``tx1_data[133]`` 350.3    413.8   54.2     69.1    218.3    256.4   69.5     68.9
``tx1_data[132]`` 348.1    411.2   56.8     66.8    217.7    255.5   70.3     68.2
``tx1_data[131]`` 351.1    414.7   46.5     63.1    218.4    256.2   65.6     64.8
``tx1_data[130]`` 351.4    414.7   46.4     63.3    218.6    256.3   65.5     65.0
``tx1_data[129]`` 349.9    412.8   48.4     61.8    217.8    255.5   66.3     64.3
``tx1_data[128]`` 350.1    413.1   48.1     62.0    217.9    255.6   66.2     64.3
``tx1_data[127]`` 347.7    410.4   50.8     59.7    217.2    254.6   67.2     63.6
``tx1_data[126]`` 349.1    412.0   49.2     61.0    217.4    255.1   66.7     63.8
``tx1_data[125]`` 343.6    408.3   52.8     55.5    214.8    252.6   69.2     61.3
``tx1_data[124]`` 349.2    411.9   49.3     61.1    217.2    254.8   67.0     63.7
``tx1_data[123]`` 339.8    404.1   57.1     51.7    213.2    250.9   70.9     59.7
``tx1_data[122]`` 349.4    412.1   49.1     61.3    217.5    255.1   66.7     64.0
``tx1_data[121]`` 342.1    406.6   54.5     54.0    214.2    252.0   69.8     60.7
``tx1_data[120]`` 339.9    404.3   56.9     51.9    213.4    251.1   70.7     59.9
``tx1_data[119]`` 345.9    408.4   52.8     57.8    215.9    253.7   68.1     62.4
``tx1_data[118]`` 345.5    407.7   53.5     57.4    216.0    253.5   68.3     62.5
``tx1_data[117]`` 346.4    409.0   52.2     58.4    216.2    254.0   67.9     62.7
``tx1_data[116]`` 345.8    408.3   52.8     57.8    215.9    253.7   68.1     62.4
``tx1_data[115]`` 346.4    409.0   52.2     58.3    216.2    254.0   67.9     62.7
``tx1_data[114]`` 346.9    409.7   51.5     58.8    217.2    255.3   66.6     63.6
``tx1_data[113]`` 347.4    410.2   50.9     59.3    217.4    255.5   66.3     63.9
``tx1_data[112]`` 346.8    409.6   51.6     58.7    217.1    255.2   66.6     63.6
``tx1_data[111]`` 347.4    410.2   50.9     59.3    217.4    255.5   66.3     63.9
``tx1_data[110]`` 345.2    407.6   53.6     57.1    216.6    254.4   67.4     63.1
``tx1_data[109]`` 347.4    410.2   51.0     59.3    217.4    255.5   66.3     63.9
``tx1_data[108]`` 338.4    402.7   58.5     50.4    213.3    251.4   70.5     59.8
``tx1_data[107]`` 337.7    402.0   59.2     49.6    212.8    251.0   70.8     59.3
``tx1_data[106]`` 349.8    413.0   48.2     61.7    218.4    256.5   65.4     64.9
``tx1_data[105]`` 347.7    410.4   50.8     59.6    217.7    255.4   66.4     64.2
``tx1_data[104]`` 350.3    413.3   47.8     62.2    218.6    256.6   65.2     65.1
``tx1_data[103]`` 350.5    413.8   47.3     62.5    219.3    257.1   64.7     65.8
``tx1_data[102]`` 351.4    414.9   46.3     63.4    219.3    257.3   64.5     65.8
``tx1_data[101]`` 350.1    413.4   47.8     62.0    219.1    256.9   64.9     65.6
``tx1_data[100]`` 351.8    415.1   46.0     63.7    219.4    257.5   64.4     65.9
``tx1_data[99]``  349.5    412.6   48.6     61.4    218.8    256.6   65.2     65.3
``tx1_data[98]``  351.9    415.7   45.5     63.8    220.2    258.6   63.2     66.7
``tx1_data[97]``  353.8    417.9   43.3     65.7    221.2    259.6   62.2     67.6
``tx1_data[96]``  354.5    418.7   42.5     66.5    221.5    259.9   61.9     67.9
``tx1_data[95]``  353.7    417.8   43.4     65.6    221.1    259.5   62.3     67.6
``tx1_data[94]``  354.2    418.3   42.9     66.1    221.3    259.7   62.2     67.7
``tx1_data[93]``  350.3    413.8   47.3     62.2    219.9    258.0   63.9     66.3
``tx1_data[92]``  354.7    418.7   42.4     66.7    221.4    259.8   62.1     67.9
``tx1_data[91]``  350.6    414.1   47.1     62.5    219.9    258.0   63.8     66.4
``tx1_data[90]``  352.7    416.6   44.6     64.7    220.5    258.8   63.0     67.0
``tx1_data[89]``  343.4    408.4   52.7     55.3    216.3    254.6   67.3     62.7
``tx1_data[88]``  347.2    412.7   48.4     59.1    217.9    256.3   65.5     64.3
``tx1_data[87]``  352.0    415.6   45.6     63.9    220.0    258.2   63.6     66.5
``tx1_data[86]``  350.0    413.4   47.8     61.9    219.5    257.5   64.3     66.0
``tx1_data[85]``  351.8    415.3   45.8     63.7    220.0    258.2   63.6     66.5
``tx1_data[84]``  350.1    413.6   47.5     62.0    219.6    257.7   64.1     66.1
``tx1_data[83]``  351.3    414.7   46.4     63.2    219.8    258.0   63.8     66.2
``tx1_data[82]``  350.4    414.0   47.2     62.4    219.3    257.7   64.1     65.8
``tx1_data[81]``  355.8    420.0   41.2     67.7    222.1    260.6   61.3     68.6
``tx1_data[80]``  352.7    416.4   44.8     64.6    220.7    259.1   62.7     67.2
``tx1_data[79]``  353.3    417.2   44.0     65.2    221.1    259.5   62.4     67.5
``tx1_data[78]``  344.8    410.1   51.0     56.7    217.1    255.6   66.3     63.6
``tx1_data[77]``  352.8    416.5   44.7     64.7    220.8    259.2   62.6     67.3
``tx1_data[76]``  351.0    414.4   46.7     62.9    220.3    258.4   63.5     66.8
``tx1_data[75]``  352.2    416.0   45.2     64.1    220.5    258.9   62.9     67.0
``tx1_data[74]``  344.0    409.0   52.2     55.9    216.7    255.0   66.8     63.2
``tx1_data[73]``  351.1    414.6   46.5     63.0    220.0    258.3   63.5     66.5
``tx1_data[72]``  342.3    407.3   53.9     54.2    216.0    254.4   67.4     62.5
``tx1_data[71]``  354.6    418.6   42.6     66.6    221.5    260.0   61.9     68.0
``tx1_data[70]``  349.3    412.7   48.5     61.2    219.1    257.5   64.3     65.6
``tx1_data[69]``  346.5    409.4   51.8     58.4    218.1    256.3   65.6     64.6
``tx1_data[68]``  348.2    411.5   49.7     60.2    218.6    257.0   64.8     65.1
``tx1_data[67]``  348.4    411.6   49.5     60.3    218.7    257.2   64.7     65.2
``tx1_data[66]``  348.1    411.4   49.8     60.0    218.6    257.0   64.8     65.1
``tx1_data[65]``  348.5    411.9   49.3     60.4    219.3    257.6   64.2     65.8
``tx1_data[64]``  348.9    412.4   48.8     60.8    219.3    257.9   64.0     65.8
``tx1_data[63]``  349.0    412.6   48.6     60.9    219.4    258.0   63.9     65.9
``tx1_data[62]``  348.9    412.5   48.7     60.8    219.3    257.8   64.0     65.8
``tx1_data[61]``  349.1    412.7   48.5     61.0    219.4    258.0   63.9     65.9
``tx1_data[60]``  345.8    411.6   49.6     57.7    217.2    256.0   65.8     63.7
``tx1_data[59]``  347.5    410.6   50.6     59.4    218.8    257.0   64.8     65.3
``tx1_data[58]``  350.0    413.7   47.5     61.9    219.8    258.4   63.4     66.3
``tx1_data[57]``  347.6    410.7   50.4     59.5    219.0    257.3   64.5     65.5
``tx1_data[56]``  349.0    412.6   48.6     60.9    219.4    258.0   63.8     65.9
``tx1_data[55]``  340.4    405.4   55.7     52.4    215.6    254.2   67.7     62.1
``tx1_data[54]``  350.9    414.9   46.3     62.8    220.2    258.9   62.9     66.7
``tx1_data[53]``  350.6    414.4   46.8     62.5    220.2    258.9   62.9     66.7
``tx1_data[52]``  349.8    413.4   47.8     61.7    220.2    258.5   63.3     66.7
``tx1_data[51]``  351.6    415.6   45.6     63.5    220.7    259.4   62.4     67.2
``tx1_data[50]``  351.8    415.8   45.3     63.8    220.8    259.4   62.4     67.3
``tx1_data[49]``  351.7    415.7   45.5     63.7    220.8    259.4   62.4     67.3
``tx1_data[48]``  353.0    417.1   44.1     64.9    221.3    260.0   61.8     67.8
``tx1_data[47]``  353.3    417.4   43.7     65.3    221.7    260.3   61.5     68.2
``tx1_data[46]``  352.6    416.6   44.6     64.5    221.3    259.9   61.9     67.8
``tx1_data[45]``  353.0    417.1   44.1     65.0    221.5    260.1   61.7     68.0
``tx1_data[44]``  353.4    417.4   43.8     65.4    221.6    260.2   61.6     68.1
``tx1_data[43]``  342.4    407.9   53.3     54.3    216.5    255.1   66.7     63.0
``tx1_data[42]``  348.5    411.8   49.4     60.4    219.6    258.0   63.9     66.1
``tx1_data[41]``  350.5    414.3   46.9     62.5    220.4    259.0   62.8     66.9
``tx1_data[40]``  341.3    406.5   54.7     53.2    216.2    254.8   67.0     62.7
``tx1_data[39]``  345.0    410.7   50.5     57.0    217.9    256.6   65.2     64.4
``tx1_data[38]``  351.1    415.0   46.2     63.0    220.7    259.3   62.5     67.2
``tx1_data[37]``  350.4    414.2   47.0     62.3    220.8    259.2   62.6     67.3
``tx1_data[36]``  353.3    417.3   43.9     65.2    221.7    260.4   61.5     68.2
``tx1_data[35]``  350.7    414.5   46.7     62.6    221.0    259.4   62.4     67.5
``tx1_data[34]``  351.9    415.8   45.3     63.8    221.1    259.8   62.1     67.6
``tx1_data[33]``  352.4    416.5   44.7     64.4    221.4    260.1   61.7     67.9
``tx1_data[32]``  353.8    418.2   43.0     65.8    222.2    261.0   60.8     68.6
``tx1_data[31]``  352.6    416.9   44.3     64.6    221.8    260.7   61.2     68.3
``tx1_data[30]``  352.4    416.7   44.5     64.4    221.7    260.5   61.3     68.1
``tx1_data[29]``  353.0    417.3   43.8     65.0    222.0    260.8   61.0     68.5
``tx1_data[28]``  352.0    416.1   45.0     63.9    221.4    260.2   61.6     67.9
``tx1_data[27]``  351.6    415.7   45.5     63.5    221.3    260.1   61.7     67.7
``tx1_data[26]``  351.4    415.5   45.6     63.4    221.1    260.0   61.8     67.6
``tx1_data[25]``  347.6    413.7   47.5     59.5    219.4    258.3   63.6     65.9
``tx1_data[24]``  350.8    414.8   46.4     62.8    220.8    259.6   62.2     67.3
``tx1_data[23]``  341.6    407.0   54.2     53.5    216.7    255.4   66.4     63.1
``tx1_data[22]``  345.5    411.3   49.9     57.4    218.3    257.1   64.8     64.8
``tx1_data[21]``  349.8    413.6   47.6     61.7    220.3    259.1   62.7     66.8
``tx1_data[20]``  348.1    411.5   49.6     60.1    219.8    258.3   63.5     66.3
``tx1_data[19]``  349.8    413.7   47.5     61.7    220.4    259.2   62.7     66.8
``tx1_data[18]``  349.9    413.7   47.5     61.8    220.4    259.2   62.7     66.8
``tx1_data[17]``  350.0    413.8   47.3     61.9    220.4    259.3   62.6     66.9
``tx1_data[16]``  348.2    411.6   49.6     60.1    219.8    258.4   63.5     66.3
``tx1_data[15]``  350.2    414.3   46.9     62.1    220.4    259.3   62.5     66.9
``tx1_data[14]``  349.6    413.4   47.8     61.6    220.2    259.0   62.8     66.7
``tx1_data[13]``  349.3    413.0   48.1     61.3    220.2    259.0   62.9     66.6
``tx1_data[12]``  349.6    413.3   47.9     61.5    220.2    258.9   62.9     66.7
``tx1_data[11]``  349.6    413.3   47.8     61.5    220.3    259.0   62.8     66.7
``tx1_data[10]``  347.7    411.0   50.2     59.6    219.6    258.0   63.8     66.1
``tx1_data[9]``   349.3    413.0   48.2     61.2    220.1    258.8   63.0     66.6
``tx1_data[8]``   349.0    412.3   48.9     60.9    220.2    258.6   63.3     66.7
``tx1_data[7]``   339.7    404.8   56.4     51.6    215.4    254.3   67.5     61.9
``tx1_data[6]``   341.7    406.9   54.2     53.6    216.6    255.3   66.5     63.1
``tx1_data[5]``   344.5    410.4   50.8     56.4    217.3    256.3   65.5     63.8
``tx1_data[4]``   351.6    415.6   45.5     63.6    221.2    260.0   61.8     67.7
``tx1_data[3]``   350.1    413.7   47.5     62.0    220.8    259.3   62.6     67.3
``tx1_data[2]``   351.8    415.8   45.4     63.7    221.3    260.0   61.8     67.7
``tx1_data[1]``   351.4    415.3   45.8     63.3    221.1    259.9   61.9     67.6
``tx1_data[0]``   350.6    414.5   46.7     62.6    220.7    259.5   62.4     67.2
``tx1_ctrl[7]``   349.1    415.5   45.7     61.0    220.6    259.8   62.1     67.1
``tx1_ctrl[6]``   357.9    422.9   38.3     69.8    224.6    263.7   58.1     71.1
``tx1_ctrl[5]``   355.6    420.2   41.0     67.5    223.6    262.6   59.2     70.1
``tx1_ctrl[4]``   353.7    417.9   43.2     65.6    223.1    261.9   60.0     69.6
``tx1_ctrl[3]``   356.8    421.4   39.7     68.7    224.1    263.2   58.7     70.6
``tx1_ctrl[2]``   353.4    417.8   43.3     65.3    223.0    261.8   60.0     69.5
``tx1_ctrl[1]``   354.5    419.0   42.2     66.4    223.0    262.0   59.8     69.5
``tx1_ctrl[0]``   344.8    410.7   50.5     56.8    218.7    257.7   64.1     65.2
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
RX0  SS     129.6            135.8               6.3  235.2       236.8
RX0  FF     71.9             78.6                6.8  259.2       252.7
RX1  SS     129.4            136.1               6.8  261.4       214.8
RX1  FF     71.6             79.1                7.5  271.8       240.9
==== ====== ================ =================== ==== =========== ==========

3.1 RX lane 0
-------------

The capture register, insertion and window slacks of each pin of RX lane 0
are given below in ps.

================= =============================================== ============ ======== ======= ============ ======== =======
Pin               Capture clock pin                               SS insertion SS setup SS hold FF insertion FF setup FF hold
================= =============================================== ============ ======== ======= ============ ======== =======
``rx0_data[255]`` ``u_rx_lane0.capture_data_q[255]$_DFF_P_/CLK``  135.7        243.0    255.4   78.5         263.7    259.8
``rx0_data[254]`` ``u_rx_lane0.capture_data_q[254]$_DFF_P_/CLK``  135.7        244.6    254.0   78.5         264.7    259.0
``rx0_data[253]`` ``u_rx_lane0.capture_data_q[253]$_DFF_P_/CLK``  135.7        243.5    254.9   78.5         264.1    259.5
``rx0_data[252]`` ``u_rx_lane0.capture_data_q[252]$_DFF_P_/CLK``  135.7        243.6    254.9   78.5         264.1    259.5
``rx0_data[251]`` ``u_rx_lane0.capture_data_q[251]$_DFF_P_/CLK``  135.8        244.3    254.2   78.6         264.6    259.1
``rx0_data[250]`` ``u_rx_lane0.capture_data_q[250]$_DFF_P_/CLK``  135.8        241.9    256.4   78.6         263.3    260.1
``rx0_data[249]`` ``u_rx_lane0.capture_data_q[249]$_DFF_P_/CLK``  135.8        242.8    255.6   78.6         263.7    259.8
``rx0_data[248]`` ``u_rx_lane0.capture_data_q[248]$_DFF_P_/CLK``  135.8        244.5    254.0   78.6         264.7    258.9
``rx0_data[247]`` ``u_rx_lane0.capture_data_q[247]$_DFF_P_/CLK``  135.8        243.3    255.1   78.6         264.0    259.5
``rx0_data[246]`` ``u_rx_lane0.capture_data_q[246]$_DFF_P_/CLK``  135.0        242.9    255.8   77.9         263.6    260.2
``rx0_data[245]`` ``u_rx_lane0.capture_data_q[245]$_DFF_P_/CLK``  135.0        241.7    256.8   77.9         263.0    260.7
``rx0_data[244]`` ``u_rx_lane0.capture_data_q[244]$_DFF_P_/CLK``  135.0        242.6    256.0   77.9         263.4    260.3
``rx0_data[243]`` ``u_rx_lane0.capture_data_q[243]$_DFF_P_/CLK``  135.0        240.7    257.7   77.9         262.3    261.3
``rx0_data[242]`` ``u_rx_lane0.capture_data_q[242]$_DFF_P_/CLK``  135.0        241.1    257.3   77.9         262.5    261.1
``rx0_data[241]`` ``u_rx_lane0.capture_data_q[241]$_DFF_P_/CLK``  134.9        241.7    256.8   77.8         262.8    260.8
``rx0_data[240]`` ``u_rx_lane0.capture_data_q[240]$_DFF_P_/CLK``  134.9        235.2    262.6   77.8         259.2    264.0
``rx0_data[239]`` ``u_rx_lane0.capture_data_q[239]$_DFF_P_/CLK``  134.9        239.7    258.6   77.8         261.8    261.8
``rx0_data[238]`` ``u_rx_lane0.capture_data_q[238]$_DFF_P_/CLK``  134.8        242.4    256.3   77.7         263.2    260.6
``rx0_data[237]`` ``u_rx_lane0.capture_data_q[237]$_DFF_P_/CLK``  134.7        240.5    258.1   77.5         262.0    261.7
``rx0_data[236]`` ``u_rx_lane0.capture_data_q[236]$_DFF_P_/CLK``  134.8        241.8    256.8   77.7         262.9    260.8
``rx0_data[235]`` ``u_rx_lane0.capture_data_q[235]$_DFF_P_/CLK``  134.9        242.1    256.5   77.7         263.1    260.7
``rx0_data[234]`` ``u_rx_lane0.capture_data_q[234]$_DFF_P_/CLK``  134.9        242.1    256.5   77.8         263.0    260.7
``rx0_data[233]`` ``u_rx_lane0.capture_data_q[233]$_DFF_P_/CLK``  134.9        241.1    257.4   77.8         262.5    261.2
``rx0_data[232]`` ``u_rx_lane0.capture_data_q[232]$_DFF_P_/CLK``  134.9        240.9    257.5   77.8         262.4    261.2
``rx0_data[231]`` ``u_rx_lane0.capture_data_q[231]$_DFF_P_/CLK``  134.9        242.4    256.2   77.8         263.2    260.5
``rx0_data[230]`` ``u_rx_lane0.capture_data_q[230]$_DFF_P_/CLK``  134.9        242.1    256.4   77.7         262.9    260.7
``rx0_data[229]`` ``u_rx_lane0.capture_data_q[229]$_DFF_P_/CLK``  134.9        241.6    256.9   77.7         262.6    261.0
``rx0_data[228]`` ``u_rx_lane0.capture_data_q[228]$_DFF_P_/CLK``  134.9        241.7    256.8   77.7         262.7    260.9
``rx0_data[227]`` ``u_rx_lane0.capture_data_q[227]$_DFF_P_/CLK``  134.9        243.0    255.6   77.6         263.4    260.4
``rx0_data[226]`` ``u_rx_lane0.capture_data_q[226]$_DFF_P_/CLK``  134.9        242.5    256.1   77.6         263.1    260.6
``rx0_data[225]`` ``u_rx_lane0.capture_data_q[225]$_DFF_P_/CLK``  134.9        244.2    254.6   77.6         264.0    259.8
``rx0_data[224]`` ``u_rx_lane0.capture_data_q[224]$_DFF_P_/CLK``  134.8        242.7    256.0   77.6         263.2    260.5
``rx0_data[223]`` ``u_rx_lane0.capture_data_q[223]$_DFF_P_/CLK``  134.7        242.3    256.3   77.4         262.8    260.9
``rx0_data[222]`` ``u_rx_lane0.capture_data_q[222]$_DFF_P_/CLK``  134.9        244.4    254.4   77.6         264.1    259.7
``rx0_data[221]`` ``u_rx_lane0.capture_data_q[221]$_DFF_P_/CLK``  134.9        243.3    255.4   77.6         263.5    260.3
``rx0_data[220]`` ``u_rx_lane0.capture_data_q[220]$_DFF_P_/CLK``  134.9        242.2    256.3   77.7         263.0    260.7
``rx0_data[219]`` ``u_rx_lane0.capture_data_q[219]$_DFF_P_/CLK``  135.0        243.6    255.1   77.7         263.8    260.0
``rx0_data[218]`` ``u_rx_lane0.capture_data_q[218]$_DFF_P_/CLK``  135.0        242.9    255.7   77.7         263.4    260.3
``rx0_data[217]`` ``u_rx_lane0.capture_data_q[217]$_DFF_P_/CLK``  135.0        240.5    257.9   77.7         262.0    261.5
``rx0_data[216]`` ``u_rx_lane0.capture_data_q[216]$_DFF_P_/CLK``  135.0        242.1    256.4   77.8         262.9    260.7
``rx0_data[215]`` ``u_rx_lane0.capture_data_q[215]$_DFF_P_/CLK``  135.0        240.8    257.5   77.8         262.2    261.3
``rx0_data[214]`` ``u_rx_lane0.capture_data_q[214]$_DFF_P_/CLK``  135.0        243.3    255.3   77.8         263.6    260.1
``rx0_data[213]`` ``u_rx_lane0.capture_data_q[213]$_DFF_P_/CLK``  133.9        241.0    257.8   76.7         261.9    261.9
``rx0_data[212]`` ``u_rx_lane0.capture_data_q[212]$_DFF_P_/CLK``  133.9        243.1    255.9   76.7         263.1    260.9
``rx0_data[211]`` ``u_rx_lane0.capture_data_q[211]$_DFF_P_/CLK``  133.9        241.5    257.3   76.7         262.2    261.7
``rx0_data[210]`` ``u_rx_lane0.capture_data_q[210]$_DFF_P_/CLK``  133.9        238.2    260.2   76.7         260.4    263.3
``rx0_data[209]`` ``u_rx_lane0.capture_data_q[209]$_DFF_P_/CLK``  133.9        240.4    258.3   76.7         261.5    262.3
``rx0_data[208]`` ``u_rx_lane0.capture_data_q[208]$_DFF_P_/CLK``  133.9        243.5    255.6   76.6         263.3    260.8
``rx0_data[207]`` ``u_rx_lane0.capture_data_q[207]$_DFF_P_/CLK``  133.8        243.0    256.0   76.6         262.9    261.0
``rx0_data[206]`` ``u_rx_lane0.capture_data_q[206]$_DFF_P_/CLK``  133.8        242.6    256.4   76.6         262.8    261.3
``rx0_data[205]`` ``u_rx_lane0.capture_data_q[205]$_DFF_P_/CLK``  133.8        241.5    257.4   76.5         262.1    261.8
``rx0_data[204]`` ``u_rx_lane0.capture_data_q[204]$_DFF_P_/CLK``  133.7        242.2    256.8   76.5         262.5    261.5
``rx0_data[203]`` ``u_rx_lane0.capture_data_q[203]$_DFF_P_/CLK``  133.7        240.1    258.7   76.5         261.3    262.5
``rx0_data[202]`` ``u_rx_lane0.capture_data_q[202]$_DFF_P_/CLK``  133.7        242.4    256.6   76.5         262.6    261.4
``rx0_data[201]`` ``u_rx_lane0.capture_data_q[201]$_DFF_P_/CLK``  133.8        240.2    258.5   76.5         261.4    262.5
``rx0_data[200]`` ``u_rx_lane0.capture_data_q[200]$_DFF_P_/CLK``  133.8        237.0    261.4   76.5         259.6    264.0
``rx0_data[199]`` ``u_rx_lane0.capture_data_q[199]$_DFF_P_/CLK``  133.8        242.2    256.8   76.5         262.5    261.5
``rx0_data[198]`` ``u_rx_lane0.capture_data_q[198]$_DFF_P_/CLK``  133.8        243.0    256.1   76.5         262.9    261.1
``rx0_data[197]`` ``u_rx_lane0.capture_data_q[197]$_DFF_P_/CLK``  133.5        242.4    256.7   76.1         262.3    261.7
``rx0_data[196]`` ``u_rx_lane0.capture_data_q[196]$_DFF_P_/CLK``  133.5        242.2    256.9   76.1         262.3    261.8
``rx0_data[195]`` ``u_rx_lane0.capture_data_q[195]$_DFF_P_/CLK``  133.5        242.2    256.9   76.1         262.2    261.8
``rx0_data[194]`` ``u_rx_lane0.capture_data_q[194]$_DFF_P_/CLK``  133.5        241.8    257.2   76.1         262.1    261.9
``rx0_data[193]`` ``u_rx_lane0.capture_data_q[193]$_DFF_P_/CLK``  133.5        237.4    261.1   76.0         259.5    264.2
``rx0_data[192]`` ``u_rx_lane0.capture_data_q[192]$_DFF_P_/CLK``  133.4        242.0    257.0   76.0         262.2    261.9
``rx0_data[191]`` ``u_rx_lane0.capture_data_q[191]$_DFF_P_/CLK``  133.4        241.5    257.5   76.0         261.7    262.2
``rx0_data[190]`` ``u_rx_lane0.capture_data_q[190]$_DFF_P_/CLK``  133.4        242.4    256.8   75.9         262.3    261.8
``rx0_data[189]`` ``u_rx_lane0.capture_data_q[189]$_DFF_P_/CLK``  133.3        238.5    260.2   75.9         260.1    263.7
``rx0_data[188]`` ``u_rx_lane0.capture_data_q[188]$_DFF_P_/CLK``  133.3        242.2    256.9   75.9         262.2    261.9
``rx0_data[187]`` ``u_rx_lane0.capture_data_q[187]$_DFF_P_/CLK``  133.4        242.0    257.1   75.9         262.0    262.0
``rx0_data[186]`` ``u_rx_lane0.capture_data_q[186]$_DFF_P_/CLK``  133.4        242.8    256.4   76.0         262.5    261.6
``rx0_data[185]`` ``u_rx_lane0.capture_data_q[185]$_DFF_P_/CLK``  133.4        242.7    256.4   76.0         262.5    261.6
``rx0_data[184]`` ``u_rx_lane0.capture_data_q[184]$_DFF_P_/CLK``  133.4        242.2    256.9   76.0         262.2    261.9
``rx0_data[183]`` ``u_rx_lane0.capture_data_q[183]$_DFF_P_/CLK``  133.4        241.0    258.0   76.0         261.5    262.4
``rx0_data[182]`` ``u_rx_lane0.capture_data_q[182]$_DFF_P_/CLK``  133.5        240.9    258.0   76.0         261.5    262.4
``rx0_data[181]`` ``u_rx_lane0.capture_data_q[181]$_DFF_P_/CLK``  133.5        241.8    257.2   76.0         262.0    262.0
``rx0_data[180]`` ``u_rx_lane0.capture_data_q[180]$_DFF_P_/CLK``  132.2        260.5    241.2   74.8         270.7    254.4
``rx0_data[179]`` ``u_rx_lane0.capture_data_q[179]$_DFF_P_/CLK``  132.2        260.5    241.2   74.8         270.7    254.4
``rx0_data[178]`` ``u_rx_lane0.capture_data_q[178]$_DFF_P_/CLK``  132.2        260.0    241.7   74.8         270.4    254.7
``rx0_data[177]`` ``u_rx_lane0.capture_data_q[177]$_DFF_P_/CLK``  132.2        260.1    241.5   74.8         270.5    254.6
``rx0_data[176]`` ``u_rx_lane0.capture_data_q[176]$_DFF_P_/CLK``  132.2        260.6    241.2   74.8         270.8    254.4
``rx0_data[175]`` ``u_rx_lane0.capture_data_q[175]$_DFF_P_/CLK``  132.1        260.0    241.6   74.7         270.4    254.7
``rx0_data[174]`` ``u_rx_lane0.capture_data_q[174]$_DFF_P_/CLK``  132.1        261.9    240.0   74.7         271.4    253.8
``rx0_data[173]`` ``u_rx_lane0.capture_data_q[173]$_DFF_P_/CLK``  132.1        260.7    241.0   74.7         270.7    254.4
``rx0_data[172]`` ``u_rx_lane0.capture_data_q[172]$_DFF_P_/CLK``  132.0        261.2    240.6   74.6         270.9    254.3
``rx0_data[171]`` ``u_rx_lane0.capture_data_q[171]$_DFF_P_/CLK``  132.0        260.8    241.0   74.6         270.7    254.4
``rx0_data[170]`` ``u_rx_lane0.capture_data_q[170]$_DFF_P_/CLK``  132.1        261.2    240.6   74.7         271.0    254.2
``rx0_data[169]`` ``u_rx_lane0.capture_data_q[169]$_DFF_P_/CLK``  132.1        263.4    238.7   74.7         272.1    253.2
``rx0_data[168]`` ``u_rx_lane0.capture_data_q[168]$_DFF_P_/CLK``  132.1        263.4    238.6   74.7         272.2    253.1
``rx0_data[167]`` ``u_rx_lane0.capture_data_q[167]$_DFF_P_/CLK``  132.1        263.7    238.3   74.7         272.4    253.0
``rx0_data[166]`` ``u_rx_lane0.capture_data_q[166]$_DFF_P_/CLK``  132.1        264.1    238.0   74.7         272.6    252.8
``rx0_data[165]`` ``u_rx_lane0.capture_data_q[165]$_DFF_P_/CLK``  132.1        264.1    238.0   74.7         272.6    252.8
``rx0_data[164]`` ``u_rx_lane0.capture_data_q[164]$_DFF_P_/CLK``  131.7        263.0    239.1   74.1         271.7    253.7
``rx0_data[163]`` ``u_rx_lane0.capture_data_q[163]$_DFF_P_/CLK``  131.7        262.8    239.2   74.1         271.6    253.8
``rx0_data[162]`` ``u_rx_lane0.capture_data_q[162]$_DFF_P_/CLK``  131.7        263.8    238.4   74.1         272.1    253.4
``rx0_data[161]`` ``u_rx_lane0.capture_data_q[161]$_DFF_P_/CLK``  131.7        264.1    238.1   74.1         272.2    253.3
``rx0_data[160]`` ``u_rx_lane0.capture_data_q[160]$_DFF_P_/CLK``  131.7        264.2    238.0   74.0         272.3    253.2
``rx0_data[159]`` ``u_rx_lane0.capture_data_q[159]$_DFF_P_/CLK``  131.7        264.1    238.1   74.0         272.3    253.2
``rx0_data[158]`` ``u_rx_lane0.capture_data_q[158]$_DFF_P_/CLK``  131.6        264.9    237.4   74.0         272.7    252.9
``rx0_data[157]`` ``u_rx_lane0.capture_data_q[157]$_DFF_P_/CLK``  131.6        265.2    237.1   73.9         272.8    252.8
``rx0_data[156]`` ``u_rx_lane0.capture_data_q[156]$_DFF_P_/CLK``  131.6        265.5    237.0   73.9         272.9    252.7
``rx0_data[155]`` ``u_rx_lane0.capture_data_q[155]$_DFF_P_/CLK``  131.5        265.1    237.3   73.9         272.7    252.9
``rx0_data[154]`` ``u_rx_lane0.capture_data_q[154]$_DFF_P_/CLK``  131.6        264.6    237.7   73.9         272.5    253.1
``rx0_data[153]`` ``u_rx_lane0.capture_data_q[153]$_DFF_P_/CLK``  131.6        264.5    237.8   73.9         272.4    253.2
``rx0_data[152]`` ``u_rx_lane0.capture_data_q[152]$_DFF_P_/CLK``  131.6        264.5    237.8   74.0         272.4    253.1
``rx0_data[151]`` ``u_rx_lane0.capture_data_q[151]$_DFF_P_/CLK``  131.6        264.8    237.5   74.0         272.6    253.0
``rx0_data[150]`` ``u_rx_lane0.capture_data_q[150]$_DFF_P_/CLK``  131.6        263.2    238.9   74.0         271.7    253.7
``rx0_data[149]`` ``u_rx_lane0.capture_data_q[149]$_DFF_P_/CLK``  131.7        263.5    238.7   74.0         271.8    253.6
``rx0_data[148]`` ``u_rx_lane0.capture_data_q[148]$_DFF_P_/CLK``  131.7        263.7    238.5   74.0         272.0    253.5
``rx0_data[147]`` ``u_rx_lane0.capture_data_q[147]$_DFF_P_/CLK``  129.7        262.9    239.8   72.1         270.8    255.2
``rx0_data[146]`` ``u_rx_lane0.capture_data_q[146]$_DFF_P_/CLK``  129.7        263.3    239.5   72.1         271.0    255.0
``rx0_data[145]`` ``u_rx_lane0.capture_data_q[145]$_DFF_P_/CLK``  129.7        262.8    240.0   72.0         270.8    255.2
``rx0_data[144]`` ``u_rx_lane0.capture_data_q[144]$_DFF_P_/CLK``  129.7        263.6    239.3   72.0         271.2    254.9
``rx0_data[143]`` ``u_rx_lane0.capture_data_q[143]$_DFF_P_/CLK``  129.7        263.9    239.0   72.0         271.3    254.8
``rx0_data[142]`` ``u_rx_lane0.capture_data_q[142]$_DFF_P_/CLK``  129.7        263.8    239.1   72.0         271.3    254.8
``rx0_data[141]`` ``u_rx_lane0.capture_data_q[141]$_DFF_P_/CLK``  129.6        263.5    239.4   71.9         271.1    255.0
``rx0_data[140]`` ``u_rx_lane0.capture_data_q[140]$_DFF_P_/CLK``  129.6        263.2    239.6   71.9         270.9    255.2
``rx0_data[139]`` ``u_rx_lane0.capture_data_q[139]$_DFF_P_/CLK``  129.6        263.1    239.7   71.9         270.8    255.3
``rx0_data[138]`` ``u_rx_lane0.capture_data_q[138]$_DFF_P_/CLK``  129.6        262.1    240.7   71.9         270.3    255.7
``rx0_data[137]`` ``u_rx_lane0.capture_data_q[137]$_DFF_P_/CLK``  129.6        262.5    240.3   71.9         270.5    255.5
``rx0_data[136]`` ``u_rx_lane0.capture_data_q[136]$_DFF_P_/CLK``  129.6        262.8    240.0   71.9         270.7    255.4
``rx0_data[135]`` ``u_rx_lane0.capture_data_q[135]$_DFF_P_/CLK``  129.6        262.6    240.2   71.9         270.6    255.4
``rx0_data[134]`` ``u_rx_lane0.capture_data_q[134]$_DFF_P_/CLK``  129.6        262.9    239.8   72.0         270.8    255.2
``rx0_data[133]`` ``u_rx_lane0.capture_data_q[133]$_DFF_P_/CLK``  129.6        263.1    239.7   72.0         271.0    255.2
``rx0_data[132]`` ``u_rx_lane0.capture_data_q[132]$_DFF_P_/CLK``  129.7        265.0    238.0   72.0         271.9    254.3
``rx0_data[131]`` ``u_rx_lane0.capture_data_q[131]$_DFF_P_/CLK``  130.5        265.3    237.4   72.8         272.4    253.5
``rx0_data[130]`` ``u_rx_lane0.capture_data_q[130]$_DFF_P_/CLK``  130.5        265.2    237.5   72.8         272.3    253.6
``rx0_data[129]`` ``u_rx_lane0.capture_data_q[129]$_DFF_P_/CLK``  130.5        264.8    237.9   72.8         272.1    253.7
``rx0_data[128]`` ``u_rx_lane0.capture_data_q[128]$_DFF_P_/CLK``  130.5        264.3    238.3   72.8         271.9    254.0
``rx0_data[127]`` ``u_rx_lane0.capture_data_q[127]$_DFF_P_/CLK``  130.5        264.4    238.2   72.8         272.0    253.9
``rx0_data[126]`` ``u_rx_lane0.capture_data_q[126]$_DFF_P_/CLK``  130.4        265.2    237.5   72.7         272.4    253.6
``rx0_data[125]`` ``u_rx_lane0.capture_data_q[125]$_DFF_P_/CLK``  130.4        265.0    237.7   72.7         272.3    253.7
``rx0_data[124]`` ``u_rx_lane0.capture_data_q[124]$_DFF_P_/CLK``  130.4        265.4    237.4   72.7         272.4    253.6
``rx0_data[123]`` ``u_rx_lane0.capture_data_q[123]$_DFF_P_/CLK``  130.3        265.4    237.4   72.6         272.4    253.6
``rx0_data[122]`` ``u_rx_lane0.capture_data_q[122]$_DFF_P_/CLK``  130.3        265.8    237.0   72.6         272.6    253.4
``rx0_data[121]`` ``u_rx_lane0.capture_data_q[121]$_DFF_P_/CLK``  130.3        265.1    237.6   72.6         272.2    253.7
``rx0_data[120]`` ``u_rx_lane0.capture_data_q[120]$_DFF_P_/CLK``  130.4        265.0    237.7   72.7         272.2    253.7
``rx0_data[119]`` ``u_rx_lane0.capture_data_q[119]$_DFF_P_/CLK``  130.4        264.4    238.2   72.7         271.9    254.0
``rx0_data[118]`` ``u_rx_lane0.capture_data_q[118]$_DFF_P_/CLK``  130.4        264.9    237.8   72.7         272.1    253.8
``rx0_data[117]`` ``u_rx_lane0.capture_data_q[117]$_DFF_P_/CLK``  130.4        265.1    237.6   72.7         272.2    253.7
``rx0_data[116]`` ``u_rx_lane0.capture_data_q[116]$_DFF_P_/CLK``  130.4        265.0    237.7   72.7         272.2    253.7
``rx0_data[115]`` ``u_rx_lane0.capture_data_q[115]$_DFF_P_/CLK``  130.4        265.4    237.4   72.7         272.5    253.5
``rx0_data[114]`` ``u_rx_lane0.capture_data_q[114]$_DFF_P_/CLK``  131.2        265.2    237.3   73.7         272.8    252.9
``rx0_data[113]`` ``u_rx_lane0.capture_data_q[113]$_DFF_P_/CLK``  131.2        264.9    237.5   73.7         272.7    253.1
``rx0_data[112]`` ``u_rx_lane0.capture_data_q[112]$_DFF_P_/CLK``  131.2        264.7    237.7   73.7         272.6    253.2
``rx0_data[111]`` ``u_rx_lane0.capture_data_q[111]$_DFF_P_/CLK``  131.1        264.8    237.7   73.7         272.5    253.2
``rx0_data[110]`` ``u_rx_lane0.capture_data_q[110]$_DFF_P_/CLK``  131.1        265.2    237.3   73.7         272.8    253.0
``rx0_data[109]`` ``u_rx_lane0.capture_data_q[109]$_DFF_P_/CLK``  131.1        265.7    236.9   73.6         273.0    252.8
``rx0_data[108]`` ``u_rx_lane0.capture_data_q[108]$_DFF_P_/CLK``  131.1        265.3    237.2   73.6         272.7    253.0
``rx0_data[107]`` ``u_rx_lane0.capture_data_q[107]$_DFF_P_/CLK``  131.0        265.5    237.1   73.5         272.9    253.0
``rx0_data[106]`` ``u_rx_lane0.capture_data_q[106]$_DFF_P_/CLK``  131.0        265.3    237.2   73.6         272.8    253.0
``rx0_data[105]`` ``u_rx_lane0.capture_data_q[105]$_DFF_P_/CLK``  131.1        264.9    237.6   73.6         272.5    253.2
``rx0_data[104]`` ``u_rx_lane0.capture_data_q[104]$_DFF_P_/CLK``  131.1        265.4    237.1   73.6         272.9    252.9
``rx0_data[103]`` ``u_rx_lane0.capture_data_q[103]$_DFF_P_/CLK``  131.1        264.0    238.4   73.7         272.1    253.5
``rx0_data[102]`` ``u_rx_lane0.capture_data_q[102]$_DFF_P_/CLK``  131.1        264.4    238.0   73.7         272.3    253.3
``rx0_data[101]`` ``u_rx_lane0.capture_data_q[101]$_DFF_P_/CLK``  131.2        265.0    237.5   73.7         272.6    253.1
``rx0_data[100]`` ``u_rx_lane0.capture_data_q[100]$_DFF_P_/CLK``  131.2        265.8    236.8   73.7         273.0    252.7
``rx0_data[99]``  ``u_rx_lane0.capture_data_q[99]$_DFF_P_/CLK``   131.2        264.4    237.9   73.7         272.4    253.3
``rx0_data[98]``  ``u_rx_lane0.capture_data_q[98]$_DFF_P_/CLK``   132.8        244.6    254.8   75.5         263.3    260.9
``rx0_data[97]``  ``u_rx_lane0.capture_data_q[97]$_DFF_P_/CLK``   132.8        245.6    253.9   75.5         263.8    260.5
``rx0_data[96]``  ``u_rx_lane0.capture_data_q[96]$_DFF_P_/CLK``   132.8        245.4    254.1   75.5         263.8    260.6
``rx0_data[95]``  ``u_rx_lane0.capture_data_q[95]$_DFF_P_/CLK``   132.8        245.7    253.9   75.4         263.9    260.4
``rx0_data[94]``  ``u_rx_lane0.capture_data_q[94]$_DFF_P_/CLK``   132.8        246.0    253.6   75.4         264.0    260.4
``rx0_data[93]``  ``u_rx_lane0.capture_data_q[93]$_DFF_P_/CLK``   132.8        246.8    252.9   75.4         264.5    260.0
``rx0_data[92]``  ``u_rx_lane0.capture_data_q[92]$_DFF_P_/CLK``   132.7        244.8    254.7   75.4         263.5    260.8
``rx0_data[91]``  ``u_rx_lane0.capture_data_q[91]$_DFF_P_/CLK``   132.7        245.7    253.9   75.3         263.9    260.5
``rx0_data[90]``  ``u_rx_lane0.capture_data_q[90]$_DFF_P_/CLK``   132.7        245.9    253.7   75.3         263.9    260.5
``rx0_data[89]``  ``u_rx_lane0.capture_data_q[89]$_DFF_P_/CLK``   132.6        246.3    253.4   75.2         264.1    260.3
``rx0_data[88]``  ``u_rx_lane0.capture_data_q[88]$_DFF_P_/CLK``   132.6        245.6    254.0   75.2         263.7    260.7
``rx0_data[87]``  ``u_rx_lane0.capture_data_q[87]$_DFF_P_/CLK``   132.6        245.4    254.2   75.2         263.6    260.8
``rx0_data[86]``  ``u_rx_lane0.capture_data_q[86]$_DFF_P_/CLK``   132.6        244.6    254.9   75.3         263.2    261.1
``rx0_data[85]``  ``u_rx_lane0.capture_data_q[85]$_DFF_P_/CLK``   132.6        244.9    254.6   75.3         263.4    260.9
``rx0_data[84]``  ``u_rx_lane0.capture_data_q[84]$_DFF_P_/CLK``   132.7        242.9    256.4   75.3         262.3    261.9
``rx0_data[83]``  ``u_rx_lane0.capture_data_q[83]$_DFF_P_/CLK``   132.7        243.3    256.1   75.3         262.5    261.7
``rx0_data[82]``  ``u_rx_lane0.capture_data_q[82]$_DFF_P_/CLK``   132.7        242.5    256.7   75.3         262.0    262.1
``rx0_data[81]``  ``u_rx_lane0.capture_data_q[81]$_DFF_P_/CLK``   133.1        243.3    256.0   75.9         262.8    261.4
``rx0_data[80]``  ``u_rx_lane0.capture_data_q[80]$_DFF_P_/CLK``   133.1        244.7    254.7   75.8         263.5    260.7
``rx0_data[79]``  ``u_rx_lane0.capture_data_q[79]$_DFF_P_/CLK``   133.1        245.0    254.5   75.8         263.7    260.6
``rx0_data[78]``  ``u_rx_lane0.capture_data_q[78]$_DFF_P_/CLK``   133.1        243.6    255.7   75.8         262.9    261.3
``rx0_data[77]``  ``u_rx_lane0.capture_data_q[77]$_DFF_P_/CLK``   133.1        244.0    255.4   75.8         263.1    261.1
``rx0_data[76]``  ``u_rx_lane0.capture_data_q[76]$_DFF_P_/CLK``   133.1        244.5    254.9   75.8         263.3    260.9
``rx0_data[75]``  ``u_rx_lane0.capture_data_q[75]$_DFF_P_/CLK``   133.0        244.1    255.3   75.7         263.2    261.1
``rx0_data[74]``  ``u_rx_lane0.capture_data_q[74]$_DFF_P_/CLK``   133.0        244.2    255.2   75.8         263.2    261.0
``rx0_data[73]``  ``u_rx_lane0.capture_data_q[73]$_DFF_P_/CLK``   133.1        245.5    254.0   75.8         263.9    260.4
``rx0_data[72]``  ``u_rx_lane0.capture_data_q[72]$_DFF_P_/CLK``   133.1        245.1    254.3   75.8         263.7    260.6
``rx0_data[71]``  ``u_rx_lane0.capture_data_q[71]$_DFF_P_/CLK``   133.2        244.4    255.0   75.9         263.4    260.9
``rx0_data[70]``  ``u_rx_lane0.capture_data_q[70]$_DFF_P_/CLK``   133.2        244.2    255.2   75.9         263.3    260.9
``rx0_data[69]``  ``u_rx_lane0.capture_data_q[69]$_DFF_P_/CLK``   133.2        244.5    254.9   75.9         263.5    260.8
``rx0_data[68]``  ``u_rx_lane0.capture_data_q[68]$_DFF_P_/CLK``   133.2        239.6    259.2   75.9         260.7    263.2
``rx0_data[67]``  ``u_rx_lane0.capture_data_q[67]$_DFF_P_/CLK``   133.2        243.7    255.5   75.9         263.0    261.1
``rx0_data[66]``  ``u_rx_lane0.capture_data_q[66]$_DFF_P_/CLK``   133.2        243.9    255.4   76.0         263.1    261.1
``rx0_data[65]``  ``u_rx_lane0.capture_data_q[65]$_DFF_P_/CLK``   134.1        242.5    256.3   76.9         262.8    261.0
``rx0_data[64]``  ``u_rx_lane0.capture_data_q[64]$_DFF_P_/CLK``   134.1        243.8    255.1   76.9         263.5    260.4
``rx0_data[63]``  ``u_rx_lane0.capture_data_q[63]$_DFF_P_/CLK``   134.1        243.7    255.2   76.9         263.4    260.5
``rx0_data[62]``  ``u_rx_lane0.capture_data_q[62]$_DFF_P_/CLK``   134.1        245.4    253.7   76.8         264.3    259.7
``rx0_data[61]``  ``u_rx_lane0.capture_data_q[61]$_DFF_P_/CLK``   134.1        245.4    253.7   76.8         264.3    259.7
``rx0_data[60]``  ``u_rx_lane0.capture_data_q[60]$_DFF_P_/CLK``   134.1        242.6    256.2   76.8         262.8    261.1
``rx0_data[59]``  ``u_rx_lane0.capture_data_q[59]$_DFF_P_/CLK``   134.0        246.0    253.2   76.8         264.6    259.5
``rx0_data[58]``  ``u_rx_lane0.capture_data_q[58]$_DFF_P_/CLK``   134.0        244.4    254.7   76.7         263.7    260.3
``rx0_data[57]``  ``u_rx_lane0.capture_data_q[57]$_DFF_P_/CLK``   134.0        245.3    253.8   76.7         264.2    259.9
``rx0_data[56]``  ``u_rx_lane0.capture_data_q[56]$_DFF_P_/CLK``   134.0        244.9    254.2   76.7         264.0    260.1
``rx0_data[55]``  ``u_rx_lane0.capture_data_q[55]$_DFF_P_/CLK``   134.0        245.4    253.7   76.7         264.3    259.8
``rx0_data[54]``  ``u_rx_lane0.capture_data_q[54]$_DFF_P_/CLK``   134.0        244.9    254.2   76.8         264.0    260.0
``rx0_data[53]``  ``u_rx_lane0.capture_data_q[53]$_DFF_P_/CLK``   134.1        244.7    254.4   76.8         263.9    260.1
``rx0_data[52]``  ``u_rx_lane0.capture_data_q[52]$_DFF_P_/CLK``   134.1        242.8    256.0   76.8         262.8    261.0
``rx0_data[51]``  ``u_rx_lane0.capture_data_q[51]$_DFF_P_/CLK``   134.1        244.5    254.5   76.8         263.8    260.2
``rx0_data[50]``  ``u_rx_lane0.capture_data_q[50]$_DFF_P_/CLK``   134.1        243.7    255.2   76.8         263.4    260.5
``rx0_data[49]``  ``u_rx_lane0.capture_data_q[49]$_DFF_P_/CLK``   134.1        243.7    255.2   76.8         263.4    260.5
``rx0_data[48]``  ``u_rx_lane0.capture_data_q[48]$_DFF_P_/CLK``   134.5        244.3    254.5   77.4         264.1    259.7
``rx0_data[47]``  ``u_rx_lane0.capture_data_q[47]$_DFF_P_/CLK``   134.5        246.2    252.8   77.4         265.2    258.8
``rx0_data[46]``  ``u_rx_lane0.capture_data_q[46]$_DFF_P_/CLK``   134.5        245.8    253.2   77.4         264.9    259.0
``rx0_data[45]``  ``u_rx_lane0.capture_data_q[45]$_DFF_P_/CLK``   134.5        244.6    254.3   77.4         264.3    259.6
``rx0_data[44]``  ``u_rx_lane0.capture_data_q[44]$_DFF_P_/CLK``   134.4        246.4    252.7   77.4         265.2    258.7
``rx0_data[43]``  ``u_rx_lane0.capture_data_q[43]$_DFF_P_/CLK``   134.4        245.6    253.5   77.4         264.8    259.2
``rx0_data[42]``  ``u_rx_lane0.capture_data_q[42]$_DFF_P_/CLK``   134.4        246.5    252.7   77.3         265.2    258.8
``rx0_data[41]``  ``u_rx_lane0.capture_data_q[41]$_DFF_P_/CLK``   134.3        245.9    253.2   77.3         264.9    259.1
``rx0_data[40]``  ``u_rx_lane0.capture_data_q[40]$_DFF_P_/CLK``   134.3        246.8    252.5   77.2         265.3    258.7
``rx0_data[39]``  ``u_rx_lane0.capture_data_q[39]$_DFF_P_/CLK``   134.3        246.4    252.8   77.2         265.2    258.9
``rx0_data[38]``  ``u_rx_lane0.capture_data_q[38]$_DFF_P_/CLK``   134.3        246.7    252.5   77.3         265.4    258.7
``rx0_data[37]``  ``u_rx_lane0.capture_data_q[37]$_DFF_P_/CLK``   134.4        247.1    252.1   77.3         265.5    258.5
``rx0_data[36]``  ``u_rx_lane0.capture_data_q[36]$_DFF_P_/CLK``   134.4        247.6    251.6   77.3         265.9    258.2
``rx0_data[35]``  ``u_rx_lane0.capture_data_q[35]$_DFF_P_/CLK``   134.4        246.6    252.5   77.3         265.3    258.7
``rx0_data[34]``  ``u_rx_lane0.capture_data_q[34]$_DFF_P_/CLK``   134.4        246.1    253.0   77.3         265.0    258.9
``rx0_data[33]``  ``u_rx_lane0.capture_data_q[33]$_DFF_P_/CLK``   134.4        247.0    252.2   77.4         265.6    258.5
``rx0_data[32]``  ``u_rx_lane0.capture_data_q[32]$_DFF_P_/CLK``   134.9        247.6    251.5   77.8         266.0    258.0
``rx0_data[31]``  ``u_rx_lane0.capture_data_q[31]$_DFF_P_/CLK``   134.9        247.8    251.3   77.8         266.1    257.9
``rx0_data[30]``  ``u_rx_lane0.capture_data_q[30]$_DFF_P_/CLK``   134.9        247.4    251.6   77.7         265.9    258.1
``rx0_data[29]``  ``u_rx_lane0.capture_data_q[29]$_DFF_P_/CLK``   134.9        247.5    251.6   77.7         265.9    258.1
``rx0_data[28]``  ``u_rx_lane0.capture_data_q[28]$_DFF_P_/CLK``   134.8        248.0    251.1   77.7         266.1    257.9
``rx0_data[27]``  ``u_rx_lane0.capture_data_q[27]$_DFF_P_/CLK``   134.8        246.6    252.4   77.7         265.5    258.5
``rx0_data[26]``  ``u_rx_lane0.capture_data_q[26]$_DFF_P_/CLK``   134.8        248.0    251.1   77.6         266.1    257.9
``rx0_data[25]``  ``u_rx_lane0.capture_data_q[25]$_DFF_P_/CLK``   134.7        247.2    251.8   77.6         265.8    258.3
``rx0_data[24]``  ``u_rx_lane0.capture_data_q[24]$_DFF_P_/CLK``   134.7        248.1    251.1   77.6         266.2    257.9
``rx0_data[23]``  ``u_rx_lane0.capture_data_q[23]$_DFF_P_/CLK``   134.7        247.6    251.5   77.5         265.9    258.2
``rx0_data[22]``  ``u_rx_lane0.capture_data_q[22]$_DFF_P_/CLK``   134.7        248.2    251.0   77.5         266.2    257.9
``rx0_data[21]``  ``u_rx_lane0.capture_data_q[21]$_DFF_P_/CLK``   134.7        247.6    251.5   77.6         265.9    258.1
``rx0_data[20]``  ``u_rx_lane0.capture_data_q[20]$_DFF_P_/CLK``   134.7        247.4    251.7   77.6         265.8    258.2
``rx0_data[19]``  ``u_rx_lane0.capture_data_q[19]$_DFF_P_/CLK``   134.7        247.5    251.6   77.6         265.9    258.1
``rx0_data[18]``  ``u_rx_lane0.capture_data_q[18]$_DFF_P_/CLK``   134.8        248.1    251.1   77.6         266.2    257.9
``rx0_data[17]``  ``u_rx_lane0.capture_data_q[17]$_DFF_P_/CLK``   134.8        247.3    251.8   77.6         265.8    258.2
``rx0_data[16]``  ``u_rx_lane0.capture_data_q[16]$_DFF_P_/CLK``   134.8        247.7    251.4   77.6         266.0    258.0
``rx0_data[15]``  ``u_rx_lane0.capture_data_q[15]$_DFF_P_/CLK``   134.4        245.9    253.1   77.5         265.0    259.0
``rx0_data[14]``  ``u_rx_lane0.capture_data_q[14]$_DFF_P_/CLK``   134.4        245.6    253.3   77.5         264.8    259.2
``rx0_data[13]``  ``u_rx_lane0.capture_data_q[13]$_DFF_P_/CLK``   134.4        245.2    253.7   77.5         264.6    259.3
``rx0_data[12]``  ``u_rx_lane0.capture_data_q[12]$_DFF_P_/CLK``   134.4        245.3    253.6   77.4         264.8    259.2
``rx0_data[11]``  ``u_rx_lane0.capture_data_q[11]$_DFF_P_/CLK``   134.4        246.3    252.8   77.4         265.3    258.8
``rx0_data[10]``  ``u_rx_lane0.capture_data_q[10]$_DFF_P_/CLK``   134.4        245.9    253.1   77.4         265.0    259.0
``rx0_data[9]``   ``u_rx_lane0.capture_data_q[9]$_DFF_P_/CLK``    134.4        245.1    253.8   77.4         264.6    259.4
``rx0_data[8]``   ``u_rx_lane0.capture_data_q[8]$_DFF_P_/CLK``    134.5        243.7    255.0   77.5         263.8    260.0
``rx0_data[7]``   ``u_rx_lane0.capture_data_q[7]$_DFF_P_/CLK``    134.5        244.2    254.6   77.6         264.1    259.7
``rx0_data[6]``   ``u_rx_lane0.capture_data_q[6]$_DFF_P_/CLK``    134.6        243.4    255.3   77.6         263.7    260.0
``rx0_data[5]``   ``u_rx_lane0.capture_data_q[5]$_DFF_P_/CLK``    134.6        243.6    255.2   77.7         263.8    260.0
``rx0_data[4]``   ``u_rx_lane0.capture_data_q[4]$_DFF_P_/CLK``    134.6        243.5    255.2   77.7         263.8    259.9
``rx0_data[3]``   ``u_rx_lane0.capture_data_q[3]$_DFF_P_/CLK``    134.7        243.3    255.4   77.7         263.6    260.1
``rx0_data[2]``   ``u_rx_lane0.capture_data_q[2]$_DFF_P_/CLK``    134.7        245.4    253.5   77.7         264.9    259.0
``rx0_data[1]``   ``u_rx_lane0.capture_data_q[1]$_DFF_P_/CLK``    134.7        244.8    254.0   77.7         264.5    259.3
``rx0_data[0]``   ``u_rx_lane0.capture_data_q[0]$_DFF_P_/CLK``    134.7        245.0    253.8   77.7         264.6    259.2
``rx0_ctrl[7]``   ``u_rx_lane0.capture_ctrl_q[7]$_SDFF_PN0_/CLK`` 135.5        246.4    252.3   78.3         265.4    258.4
``rx0_ctrl[6]``   ``u_rx_lane0.capture_ctrl_q[6]$_SDFF_PN0_/CLK`` 135.5        245.2    253.4   78.3         264.8    258.9
``rx0_ctrl[5]``   ``u_rx_lane0.capture_ctrl_q[5]$_SDFF_PN0_/CLK`` 135.4        244.1    254.5   78.2         264.1    259.6
``rx0_ctrl[4]``   ``u_rx_lane0.capture_ctrl_q[4]$_SDFF_PN0_/CLK`` 135.4        244.6    254.0   78.2         264.4    259.3
``rx0_ctrl[3]``   ``u_rx_lane0.capture_ctrl_q[3]$_SDFF_PN0_/CLK`` 135.4        243.6    254.9   78.1         263.9    259.8
``rx0_ctrl[2]``   ``u_rx_lane0.capture_ctrl_q[2]$_SDFF_PN0_/CLK`` 135.4        242.3    256.1   78.1         263.2    260.5
``rx0_ctrl[1]``   ``u_rx_lane0.capture_ctrl_q[1]$_SDFF_PN0_/CLK`` 135.3        241.5    256.8   78.1         262.7    260.9
``rx0_ctrl[0]``   ``u_rx_lane0.write_enable$_SDFF_PN0_/CLK``      135.4        239.4    258.7   78.1         261.6    261.9
================= =============================================== ============ ======== ======= ============ ======== =======

3.2 RX lane 1
-------------

The capture register, insertion and window slacks of each pin of RX lane 1
are given below in ps.

================= =============================================== ============ ======== ======= ============ ======== =======
Pin               Capture clock pin                               SS insertion SS setup SS hold FF insertion FF setup FF hold
================= =============================================== ============ ======== ======= ============ ======== =======
``rx1_data[255]`` ``u_rx_lane1.capture_data_q[255]$_DFF_P_/CLK``  135.1        269.1    232.5   77.7         276.5    248.5
``rx1_data[254]`` ``u_rx_lane1.capture_data_q[254]$_DFF_P_/CLK``  135.2        268.8    232.8   77.7         276.4    248.6
``rx1_data[253]`` ``u_rx_lane1.capture_data_q[253]$_DFF_P_/CLK``  135.2        268.4    233.1   77.8         276.2    248.8
``rx1_data[252]`` ``u_rx_lane1.capture_data_q[252]$_DFF_P_/CLK``  135.2        268.3    233.2   77.8         276.1    248.8
``rx1_data[251]`` ``u_rx_lane1.capture_data_q[251]$_DFF_P_/CLK``  135.2        268.7    232.8   77.8         276.3    248.6
``rx1_data[250]`` ``u_rx_lane1.capture_data_q[250]$_DFF_P_/CLK``  135.3        268.8    232.7   77.8         276.4    248.5
``rx1_data[249]`` ``u_rx_lane1.capture_data_q[249]$_DFF_P_/CLK``  135.3        267.4    234.0   77.9         275.7    249.2
``rx1_data[248]`` ``u_rx_lane1.capture_data_q[248]$_DFF_P_/CLK``  135.3        268.4    233.1   77.9         276.2    248.7
``rx1_data[247]`` ``u_rx_lane1.capture_data_q[247]$_DFF_P_/CLK``  135.3        267.8    233.6   77.9         275.9    248.9
``rx1_data[246]`` ``u_rx_lane1.capture_data_q[246]$_DFF_P_/CLK``  134.5        267.4    234.3   77.2         275.5    249.6
``rx1_data[245]`` ``u_rx_lane1.capture_data_q[245]$_DFF_P_/CLK``  134.5        266.2    235.3   77.2         274.8    250.2
``rx1_data[244]`` ``u_rx_lane1.capture_data_q[244]$_DFF_P_/CLK``  134.5        264.6    236.8   77.2         274.0    250.9
``rx1_data[243]`` ``u_rx_lane1.capture_data_q[243]$_DFF_P_/CLK``  134.5        265.4    236.1   77.2         274.3    250.6
``rx1_data[242]`` ``u_rx_lane1.capture_data_q[242]$_DFF_P_/CLK``  134.5        264.3    237.0   77.1         273.8    251.1
``rx1_data[241]`` ``u_rx_lane1.capture_data_q[241]$_DFF_P_/CLK``  134.5        265.2    236.2   77.2         274.2    250.7
``rx1_data[240]`` ``u_rx_lane1.capture_data_q[240]$_DFF_P_/CLK``  134.6        264.1    237.2   77.3         273.7    251.1
``rx1_data[239]`` ``u_rx_lane1.capture_data_q[239]$_DFF_P_/CLK``  134.6        265.0    236.4   77.3         274.2    250.7
``rx1_data[238]`` ``u_rx_lane1.capture_data_q[238]$_DFF_P_/CLK``  134.7        265.6    235.7   77.4         274.6    250.3
``rx1_data[237]`` ``u_rx_lane1.capture_data_q[237]$_DFF_P_/CLK``  134.8        265.3    236.0   77.5         274.3    250.5
``rx1_data[236]`` ``u_rx_lane1.capture_data_q[236]$_DFF_P_/CLK``  134.8        265.8    235.6   77.5         274.7    250.1
``rx1_data[235]`` ``u_rx_lane1.capture_data_q[235]$_DFF_P_/CLK``  134.8        265.0    236.2   77.5         274.3    250.5
``rx1_data[234]`` ``u_rx_lane1.capture_data_q[234]$_DFF_P_/CLK``  134.8        267.6    233.9   77.5         275.7    249.3
``rx1_data[233]`` ``u_rx_lane1.capture_data_q[233]$_DFF_P_/CLK``  134.8        265.9    235.5   77.6         274.8    250.0
``rx1_data[232]`` ``u_rx_lane1.capture_data_q[232]$_DFF_P_/CLK``  134.9        265.3    236.0   77.6         274.5    250.3
``rx1_data[231]`` ``u_rx_lane1.capture_data_q[231]$_DFF_P_/CLK``  134.9        265.3    236.0   77.6         274.5    250.3
``rx1_data[230]`` ``u_rx_lane1.capture_data_q[230]$_DFF_P_/CLK``  134.5        265.4    236.0   77.0         274.2    250.7
``rx1_data[229]`` ``u_rx_lane1.capture_data_q[229]$_DFF_P_/CLK``  134.5        264.7    236.7   77.0         273.8    251.1
``rx1_data[228]`` ``u_rx_lane1.capture_data_q[228]$_DFF_P_/CLK``  134.4        264.3    237.0   76.9         273.6    251.3
``rx1_data[227]`` ``u_rx_lane1.capture_data_q[227]$_DFF_P_/CLK``  134.4        265.5    235.9   76.9         274.1    250.8
``rx1_data[226]`` ``u_rx_lane1.capture_data_q[226]$_DFF_P_/CLK``  134.4        263.7    237.5   76.9         273.2    251.6
``rx1_data[225]`` ``u_rx_lane1.capture_data_q[225]$_DFF_P_/CLK``  134.4        264.5    236.8   76.9         273.6    251.3
``rx1_data[224]`` ``u_rx_lane1.capture_data_q[224]$_DFF_P_/CLK``  134.2        264.5    236.9   76.7         273.6    251.4
``rx1_data[223]`` ``u_rx_lane1.capture_data_q[223]$_DFF_P_/CLK``  134.5        265.3    236.0   77.0         274.0    250.9
``rx1_data[222]`` ``u_rx_lane1.capture_data_q[222]$_DFF_P_/CLK``  134.6        264.2    237.1   77.1         273.6    251.2
``rx1_data[221]`` ``u_rx_lane1.capture_data_q[221]$_DFF_P_/CLK``  134.7        265.2    236.1   77.2         274.2    250.6
``rx1_data[220]`` ``u_rx_lane1.capture_data_q[220]$_DFF_P_/CLK``  134.8        262.8    238.2   77.4         273.0    251.6
``rx1_data[219]`` ``u_rx_lane1.capture_data_q[219]$_DFF_P_/CLK``  134.9        263.3    237.8   77.4         273.2    251.4
``rx1_data[218]`` ``u_rx_lane1.capture_data_q[218]$_DFF_P_/CLK``  134.9        261.7    239.2   77.4         272.5    252.1
``rx1_data[217]`` ``u_rx_lane1.capture_data_q[217]$_DFF_P_/CLK``  134.9        263.6    237.5   77.5         273.4    251.2
``rx1_data[216]`` ``u_rx_lane1.capture_data_q[216]$_DFF_P_/CLK``  134.9        263.9    237.2   77.5         273.7    251.0
``rx1_data[215]`` ``u_rx_lane1.capture_data_q[215]$_DFF_P_/CLK``  134.9        263.8    237.3   77.5         273.6    251.0
``rx1_data[214]`` ``u_rx_lane1.capture_data_q[214]$_DFF_P_/CLK``  134.9        264.7    236.4   77.5         274.1    250.6
``rx1_data[213]`` ``u_rx_lane1.capture_data_q[213]$_DFF_P_/CLK``  133.7        262.9    238.6   76.2         272.6    252.4
``rx1_data[212]`` ``u_rx_lane1.capture_data_q[212]$_DFF_P_/CLK``  133.6        263.6    237.9   76.2         272.9    252.1
``rx1_data[211]`` ``u_rx_lane1.capture_data_q[211]$_DFF_P_/CLK``  133.6        263.7    237.8   76.2         273.0    252.1
``rx1_data[210]`` ``u_rx_lane1.capture_data_q[210]$_DFF_P_/CLK``  133.6        263.4    238.1   76.2         272.8    252.2
``rx1_data[209]`` ``u_rx_lane1.capture_data_q[209]$_DFF_P_/CLK``  133.6        263.4    238.1   76.2         272.8    252.2
``rx1_data[208]`` ``u_rx_lane1.capture_data_q[208]$_DFF_P_/CLK``  133.6        263.5    238.0   76.1         272.9    252.1
``rx1_data[207]`` ``u_rx_lane1.capture_data_q[207]$_DFF_P_/CLK``  133.4        264.8    236.9   75.9         273.4    251.8
``rx1_data[206]`` ``u_rx_lane1.capture_data_q[206]$_DFF_P_/CLK``  133.6        263.9    237.7   76.1         273.0    252.0
``rx1_data[205]`` ``u_rx_lane1.capture_data_q[205]$_DFF_P_/CLK``  133.6        263.1    238.4   76.2         272.6    252.4
``rx1_data[204]`` ``u_rx_lane1.capture_data_q[204]$_DFF_P_/CLK``  133.6        264.0    237.6   76.2         273.1    251.9
``rx1_data[203]`` ``u_rx_lane1.capture_data_q[203]$_DFF_P_/CLK``  133.7        264.8    236.9   76.2         273.5    251.6
``rx1_data[202]`` ``u_rx_lane1.capture_data_q[202]$_DFF_P_/CLK``  133.7        262.1    239.3   76.3         272.1    252.8
``rx1_data[201]`` ``u_rx_lane1.capture_data_q[201]$_DFF_P_/CLK``  133.7        261.4    239.9   76.3         271.8    253.0
``rx1_data[200]`` ``u_rx_lane1.capture_data_q[200]$_DFF_P_/CLK``  133.7        262.6    238.8   76.3         272.5    252.4
``rx1_data[199]`` ``u_rx_lane1.capture_data_q[199]$_DFF_P_/CLK``  133.7        263.9    237.6   76.3         273.1    251.9
``rx1_data[198]`` ``u_rx_lane1.capture_data_q[198]$_DFF_P_/CLK``  133.7        263.6    237.9   76.3         273.0    252.0
``rx1_data[197]`` ``u_rx_lane1.capture_data_q[197]$_DFF_P_/CLK``  133.2        286.6    217.5   75.6         284.1    241.9
``rx1_data[196]`` ``u_rx_lane1.capture_data_q[196]$_DFF_P_/CLK``  133.2        286.9    217.2   75.6         284.3    241.7
``rx1_data[195]`` ``u_rx_lane1.capture_data_q[195]$_DFF_P_/CLK``  133.2        286.9    217.2   75.6         284.3    241.7
``rx1_data[194]`` ``u_rx_lane1.capture_data_q[194]$_DFF_P_/CLK``  133.2        286.0    217.9   75.6         283.9    242.1
``rx1_data[193]`` ``u_rx_lane1.capture_data_q[193]$_DFF_P_/CLK``  133.2        286.5    217.5   75.6         284.0    242.0
``rx1_data[192]`` ``u_rx_lane1.capture_data_q[192]$_DFF_P_/CLK``  133.2        285.7    218.2   75.5         283.7    242.3
``rx1_data[191]`` ``u_rx_lane1.capture_data_q[191]$_DFF_P_/CLK``  133.1        285.4    218.4   75.5         283.6    242.4
``rx1_data[190]`` ``u_rx_lane1.capture_data_q[190]$_DFF_P_/CLK``  133.1        284.9    218.8   75.5         283.3    242.7
``rx1_data[189]`` ``u_rx_lane1.capture_data_q[189]$_DFF_P_/CLK``  133.1        284.2    219.3   75.4         282.9    243.0
``rx1_data[188]`` ``u_rx_lane1.capture_data_q[188]$_DFF_P_/CLK``  133.0        287.0    217.2   75.4         284.2    241.9
``rx1_data[187]`` ``u_rx_lane1.capture_data_q[187]$_DFF_P_/CLK``  133.1        288.9    215.6   75.4         285.1    241.1
``rx1_data[186]`` ``u_rx_lane1.capture_data_q[186]$_DFF_P_/CLK``  133.1        285.5    218.3   75.4         283.6    242.4
``rx1_data[185]`` ``u_rx_lane1.capture_data_q[185]$_DFF_P_/CLK``  133.1        286.5    217.5   75.5         284.0    242.0
``rx1_data[184]`` ``u_rx_lane1.capture_data_q[184]$_DFF_P_/CLK``  133.1        286.2    217.8   75.5         283.9    242.1
``rx1_data[183]`` ``u_rx_lane1.capture_data_q[183]$_DFF_P_/CLK``  133.1        286.5    217.5   75.5         284.0    242.0
``rx1_data[182]`` ``u_rx_lane1.capture_data_q[182]$_DFF_P_/CLK``  133.2        286.5    217.5   75.5         284.0    242.0
``rx1_data[181]`` ``u_rx_lane1.capture_data_q[181]$_DFF_P_/CLK``  133.2        285.8    218.1   75.5         283.8    242.2
``rx1_data[180]`` ``u_rx_lane1.capture_data_q[180]$_DFF_P_/CLK``  131.9        285.5    218.9   74.3         283.1    243.2
``rx1_data[179]`` ``u_rx_lane1.capture_data_q[179]$_DFF_P_/CLK``  131.9        285.6    218.8   74.3         283.2    243.1
``rx1_data[178]`` ``u_rx_lane1.capture_data_q[178]$_DFF_P_/CLK``  131.9        285.1    219.2   74.3         283.0    243.3
``rx1_data[177]`` ``u_rx_lane1.capture_data_q[177]$_DFF_P_/CLK``  131.9        285.4    218.9   74.3         283.1    243.2
``rx1_data[176]`` ``u_rx_lane1.capture_data_q[176]$_DFF_P_/CLK``  131.9        285.4    219.0   74.3         283.1    243.3
``rx1_data[175]`` ``u_rx_lane1.capture_data_q[175]$_DFF_P_/CLK``  131.8        286.6    218.0   74.3         283.6    242.8
``rx1_data[174]`` ``u_rx_lane1.capture_data_q[174]$_DFF_P_/CLK``  131.8        285.0    219.3   74.2         282.9    243.5
``rx1_data[173]`` ``u_rx_lane1.capture_data_q[173]$_DFF_P_/CLK``  131.8        285.4    219.0   74.2         283.0    243.3
``rx1_data[172]`` ``u_rx_lane1.capture_data_q[172]$_DFF_P_/CLK``  131.7        287.0    217.7   74.2         283.7    242.8
``rx1_data[171]`` ``u_rx_lane1.capture_data_q[171]$_DFF_P_/CLK``  131.8        287.1    217.7   74.2         283.8    242.6
``rx1_data[170]`` ``u_rx_lane1.capture_data_q[170]$_DFF_P_/CLK``  131.8        286.8    217.9   74.2         283.6    242.8
``rx1_data[169]`` ``u_rx_lane1.capture_data_q[169]$_DFF_P_/CLK``  131.8        287.0    217.7   74.3         283.8    242.6
``rx1_data[168]`` ``u_rx_lane1.capture_data_q[168]$_DFF_P_/CLK``  131.8        286.8    217.9   74.3         283.7    242.7
``rx1_data[167]`` ``u_rx_lane1.capture_data_q[167]$_DFF_P_/CLK``  131.9        287.6    217.2   74.3         284.2    242.3
``rx1_data[166]`` ``u_rx_lane1.capture_data_q[166]$_DFF_P_/CLK``  131.9        286.9    217.8   74.3         283.8    242.6
``rx1_data[165]`` ``u_rx_lane1.capture_data_q[165]$_DFF_P_/CLK``  131.9        288.8    216.1   74.3         284.7    241.8
``rx1_data[164]`` ``u_rx_lane1.capture_data_q[164]$_DFF_P_/CLK``  131.1        285.8    218.9   73.3         282.7    243.9
``rx1_data[163]`` ``u_rx_lane1.capture_data_q[163]$_DFF_P_/CLK``  131.1        285.5    219.1   73.3         282.6    244.0
``rx1_data[162]`` ``u_rx_lane1.capture_data_q[162]$_DFF_P_/CLK``  131.1        285.6    219.1   73.3         282.6    243.9
``rx1_data[161]`` ``u_rx_lane1.capture_data_q[161]$_DFF_P_/CLK``  131.1        285.8    219.0   73.2         282.7    243.9
``rx1_data[160]`` ``u_rx_lane1.capture_data_q[160]$_DFF_P_/CLK``  131.1        284.9    219.7   73.2         282.2    244.3
``rx1_data[159]`` ``u_rx_lane1.capture_data_q[159]$_DFF_P_/CLK``  131.0        284.9    219.7   73.2         282.2    244.3
``rx1_data[158]`` ``u_rx_lane1.capture_data_q[158]$_DFF_P_/CLK``  131.0        283.8    220.5   73.2         281.8    244.7
``rx1_data[157]`` ``u_rx_lane1.capture_data_q[157]$_DFF_P_/CLK``  131.0        284.3    220.1   73.1         281.9    244.6
``rx1_data[156]`` ``u_rx_lane1.capture_data_q[156]$_DFF_P_/CLK``  131.0        285.3    219.3   73.2         282.4    244.2
``rx1_data[155]`` ``u_rx_lane1.capture_data_q[155]$_DFF_P_/CLK``  131.1        285.3    219.3   73.2         282.5    244.1
``rx1_data[154]`` ``u_rx_lane1.capture_data_q[154]$_DFF_P_/CLK``  131.1        285.9    218.8   73.3         282.8    243.8
``rx1_data[153]`` ``u_rx_lane1.capture_data_q[153]$_DFF_P_/CLK``  131.1        285.1    219.4   73.3         282.4    244.1
``rx1_data[152]`` ``u_rx_lane1.capture_data_q[152]$_DFF_P_/CLK``  131.1        286.1    218.7   73.3         282.9    243.7
``rx1_data[151]`` ``u_rx_lane1.capture_data_q[151]$_DFF_P_/CLK``  131.2        285.6    219.0   73.3         282.7    243.8
``rx1_data[150]`` ``u_rx_lane1.capture_data_q[150]$_DFF_P_/CLK``  131.2        286.9    218.0   73.4         283.2    243.4
``rx1_data[149]`` ``u_rx_lane1.capture_data_q[149]$_DFF_P_/CLK``  131.2        286.4    218.4   73.4         283.0    243.5
``rx1_data[148]`` ``u_rx_lane1.capture_data_q[148]$_DFF_P_/CLK``  131.2        285.6    219.1   73.4         282.6    243.9
``rx1_data[147]`` ``u_rx_lane1.capture_data_q[147]$_DFF_P_/CLK``  129.5        284.6    220.6   71.7         281.5    245.4
``rx1_data[146]`` ``u_rx_lane1.capture_data_q[146]$_DFF_P_/CLK``  129.5        284.7    220.4   71.7         281.5    245.4
``rx1_data[145]`` ``u_rx_lane1.capture_data_q[145]$_DFF_P_/CLK``  129.5        284.1    220.9   71.7         281.3    245.7
``rx1_data[144]`` ``u_rx_lane1.capture_data_q[144]$_DFF_P_/CLK``  129.5        284.1    220.9   71.7         281.3    245.7
``rx1_data[143]`` ``u_rx_lane1.capture_data_q[143]$_DFF_P_/CLK``  129.5        285.8    219.5   71.7         282.0    245.0
``rx1_data[142]`` ``u_rx_lane1.capture_data_q[142]$_DFF_P_/CLK``  129.5        285.3    220.0   71.7         281.8    245.2
``rx1_data[141]`` ``u_rx_lane1.capture_data_q[141]$_DFF_P_/CLK``  129.4        286.0    219.4   71.6         282.2    244.9
``rx1_data[140]`` ``u_rx_lane1.capture_data_q[140]$_DFF_P_/CLK``  129.4        285.6    219.7   71.6         282.0    245.1
``rx1_data[139]`` ``u_rx_lane1.capture_data_q[139]$_DFF_P_/CLK``  129.4        285.3    220.1   71.6         281.8    245.3
``rx1_data[138]`` ``u_rx_lane1.capture_data_q[138]$_DFF_P_/CLK``  129.4        285.5    219.9   71.6         281.9    245.2
``rx1_data[137]`` ``u_rx_lane1.capture_data_q[137]$_DFF_P_/CLK``  129.4        286.4    219.0   71.6         282.4    244.7
``rx1_data[136]`` ``u_rx_lane1.capture_data_q[136]$_DFF_P_/CLK``  129.5        286.7    218.8   71.7         282.5    244.6
``rx1_data[135]`` ``u_rx_lane1.capture_data_q[135]$_DFF_P_/CLK``  129.5        286.0    219.4   71.7         282.2    244.9
``rx1_data[134]`` ``u_rx_lane1.capture_data_q[134]$_DFF_P_/CLK``  129.5        286.8    218.7   71.7         282.6    244.5
``rx1_data[133]`` ``u_rx_lane1.capture_data_q[133]$_DFF_P_/CLK``  129.5        286.6    218.8   71.7         282.5    244.6
``rx1_data[132]`` ``u_rx_lane1.capture_data_q[132]$_DFF_P_/CLK``  129.5        286.3    219.1   71.7         282.4    244.7
``rx1_data[131]`` ``u_rx_lane1.capture_data_q[131]$_DFF_P_/CLK``  130.2        287.9    217.4   72.3         283.4    243.5
``rx1_data[130]`` ``u_rx_lane1.capture_data_q[130]$_DFF_P_/CLK``  130.2        287.7    217.6   72.3         283.3    243.7
``rx1_data[129]`` ``u_rx_lane1.capture_data_q[129]$_DFF_P_/CLK``  130.2        288.2    217.2   72.3         283.5    243.5
``rx1_data[128]`` ``u_rx_lane1.capture_data_q[128]$_DFF_P_/CLK``  130.2        287.7    217.6   72.3         283.3    243.7
``rx1_data[127]`` ``u_rx_lane1.capture_data_q[127]$_DFF_P_/CLK``  130.2        286.5    218.7   72.3         282.7    244.2
``rx1_data[126]`` ``u_rx_lane1.capture_data_q[126]$_DFF_P_/CLK``  130.1        286.7    218.5   72.3         282.8    244.2
``rx1_data[125]`` ``u_rx_lane1.capture_data_q[125]$_DFF_P_/CLK``  130.1        287.1    218.2   72.2         282.9    244.0
``rx1_data[124]`` ``u_rx_lane1.capture_data_q[124]$_DFF_P_/CLK``  130.1        286.8    218.5   72.2         282.8    244.2
``rx1_data[123]`` ``u_rx_lane1.capture_data_q[123]$_DFF_P_/CLK``  130.1        286.8    218.4   72.2         282.8    244.1
``rx1_data[122]`` ``u_rx_lane1.capture_data_q[122]$_DFF_P_/CLK``  130.2        286.9    218.3   72.3         282.9    244.0
``rx1_data[121]`` ``u_rx_lane1.capture_data_q[121]$_DFF_P_/CLK``  130.2        287.0    218.2   72.3         283.0    244.0
``rx1_data[120]`` ``u_rx_lane1.capture_data_q[120]$_DFF_P_/CLK``  130.2        287.2    218.1   72.4         283.0    243.9
``rx1_data[119]`` ``u_rx_lane1.capture_data_q[119]$_DFF_P_/CLK``  130.3        287.5    217.7   72.4         283.2    243.7
``rx1_data[118]`` ``u_rx_lane1.capture_data_q[118]$_DFF_P_/CLK``  130.3        287.5    217.8   72.4         283.2    243.7
``rx1_data[117]`` ``u_rx_lane1.capture_data_q[117]$_DFF_P_/CLK``  130.3        286.5    218.6   72.4         282.8    244.1
``rx1_data[116]`` ``u_rx_lane1.capture_data_q[116]$_DFF_P_/CLK``  130.3        286.8    218.3   72.5         282.9    244.0
``rx1_data[115]`` ``u_rx_lane1.capture_data_q[115]$_DFF_P_/CLK``  130.3        287.0    218.2   72.5         283.0    243.9
``rx1_data[114]`` ``u_rx_lane1.capture_data_q[114]$_DFF_P_/CLK``  131.4        287.8    217.1   73.8         284.0    242.6
``rx1_data[113]`` ``u_rx_lane1.capture_data_q[113]$_DFF_P_/CLK``  131.4        287.5    217.4   73.8         283.9    242.7
``rx1_data[112]`` ``u_rx_lane1.capture_data_q[112]$_DFF_P_/CLK``  131.3        287.2    217.6   73.8         283.7    242.9
``rx1_data[111]`` ``u_rx_lane1.capture_data_q[111]$_DFF_P_/CLK``  131.3        287.0    217.9   73.7         283.6    243.0
``rx1_data[110]`` ``u_rx_lane1.capture_data_q[110]$_DFF_P_/CLK``  131.3        286.8    218.1   73.7         283.5    243.1
``rx1_data[109]`` ``u_rx_lane1.capture_data_q[109]$_DFF_P_/CLK``  131.3        285.6    219.0   73.7         282.9    243.6
``rx1_data[108]`` ``u_rx_lane1.capture_data_q[108]$_DFF_P_/CLK``  131.3        286.6    218.3   73.7         283.3    243.2
``rx1_data[107]`` ``u_rx_lane1.capture_data_q[107]$_DFF_P_/CLK``  131.2        287.1    217.8   73.6         283.6    243.0
``rx1_data[106]`` ``u_rx_lane1.capture_data_q[106]$_DFF_P_/CLK``  131.2        287.3    217.7   73.6         283.7    243.0
``rx1_data[105]`` ``u_rx_lane1.capture_data_q[105]$_DFF_P_/CLK``  131.2        287.1    217.8   73.6         283.6    243.0
``rx1_data[104]`` ``u_rx_lane1.capture_data_q[104]$_DFF_P_/CLK``  131.3        286.8    218.0   73.7         283.5    243.1
``rx1_data[103]`` ``u_rx_lane1.capture_data_q[103]$_DFF_P_/CLK``  131.3        286.9    218.0   73.7         283.5    243.0
``rx1_data[102]`` ``u_rx_lane1.capture_data_q[102]$_DFF_P_/CLK``  131.3        287.4    217.5   73.7         283.8    242.8
``rx1_data[101]`` ``u_rx_lane1.capture_data_q[101]$_DFF_P_/CLK``  131.3        287.8    217.2   73.7         284.0    242.6
``rx1_data[100]`` ``u_rx_lane1.capture_data_q[100]$_DFF_P_/CLK``  131.3        288.0    217.0   73.7         284.1    242.5
``rx1_data[99]``  ``u_rx_lane1.capture_data_q[99]$_DFF_P_/CLK``   131.3        288.2    216.8   73.7         284.2    242.4
``rx1_data[98]``  ``u_rx_lane1.capture_data_q[98]$_DFF_P_/CLK``   132.3        289.2    215.5   74.8         285.2    241.2
``rx1_data[97]``  ``u_rx_lane1.capture_data_q[97]$_DFF_P_/CLK``   132.3        289.0    215.7   74.8         285.1    241.3
``rx1_data[96]``  ``u_rx_lane1.capture_data_q[96]$_DFF_P_/CLK``   132.3        290.0    214.8   74.7         285.6    240.9
``rx1_data[95]``  ``u_rx_lane1.capture_data_q[95]$_DFF_P_/CLK``   132.3        289.1    215.6   74.7         285.1    241.3
``rx1_data[94]``  ``u_rx_lane1.capture_data_q[94]$_DFF_P_/CLK``   132.3        289.2    215.5   74.7         285.2    241.3
``rx1_data[93]``  ``u_rx_lane1.capture_data_q[93]$_DFF_P_/CLK``   132.3        288.5    216.2   74.7         284.8    241.6
``rx1_data[92]``  ``u_rx_lane1.capture_data_q[92]$_DFF_P_/CLK``   132.3        288.4    216.3   74.7         284.7    241.7
``rx1_data[91]``  ``u_rx_lane1.capture_data_q[91]$_DFF_P_/CLK``   132.3        288.2    216.4   74.7         284.6    241.7
``rx1_data[90]``  ``u_rx_lane1.capture_data_q[90]$_DFF_P_/CLK``   132.3        288.4    216.2   74.8         284.7    241.6
``rx1_data[89]``  ``u_rx_lane1.capture_data_q[89]$_DFF_P_/CLK``   132.4        289.3    215.4   74.8         285.2    241.2
``rx1_data[88]``  ``u_rx_lane1.capture_data_q[88]$_DFF_P_/CLK``   132.4        289.2    215.5   74.8         285.2    241.2
``rx1_data[87]``  ``u_rx_lane1.capture_data_q[87]$_DFF_P_/CLK``   132.4        288.6    216.0   74.9         284.9    241.4
``rx1_data[86]``  ``u_rx_lane1.capture_data_q[86]$_DFF_P_/CLK``   132.5        288.7    215.9   74.9         285.0    241.4
``rx1_data[85]``  ``u_rx_lane1.capture_data_q[85]$_DFF_P_/CLK``   132.5        288.0    216.5   74.9         284.6    241.7
``rx1_data[84]``  ``u_rx_lane1.capture_data_q[84]$_DFF_P_/CLK``   132.5        288.8    215.8   74.9         285.0    241.3
``rx1_data[83]``  ``u_rx_lane1.capture_data_q[83]$_DFF_P_/CLK``   132.5        287.8    216.7   74.9         284.4    241.8
``rx1_data[82]``  ``u_rx_lane1.capture_data_q[82]$_DFF_P_/CLK``   132.5        289.5    215.1   74.9         285.4    241.0
``rx1_data[81]``  ``u_rx_lane1.capture_data_q[81]$_DFF_P_/CLK``   133.9        267.0    234.7   76.6         275.0    250.2
``rx1_data[80]``  ``u_rx_lane1.capture_data_q[80]$_DFF_P_/CLK``   133.9        267.9    234.0   76.6         275.5    249.8
``rx1_data[79]``  ``u_rx_lane1.capture_data_q[79]$_DFF_P_/CLK``   133.9        267.9    233.9   76.5         275.5    249.7
``rx1_data[78]``  ``u_rx_lane1.capture_data_q[78]$_DFF_P_/CLK``   133.8        267.7    234.1   76.5         275.4    249.9
``rx1_data[77]``  ``u_rx_lane1.capture_data_q[77]$_DFF_P_/CLK``   133.8        267.4    234.4   76.5         275.2    250.0
``rx1_data[76]``  ``u_rx_lane1.capture_data_q[76]$_DFF_P_/CLK``   133.8        267.7    234.1   76.5         275.3    249.9
``rx1_data[75]``  ``u_rx_lane1.capture_data_q[75]$_DFF_P_/CLK``   133.8        267.7    234.1   76.5         275.3    249.9
``rx1_data[74]``  ``u_rx_lane1.capture_data_q[74]$_DFF_P_/CLK``   133.7        268.4    233.5   76.4         275.6    249.6
``rx1_data[73]``  ``u_rx_lane1.capture_data_q[73]$_DFF_P_/CLK``   133.7        268.0    233.9   76.4         275.5    249.8
``rx1_data[72]``  ``u_rx_lane1.capture_data_q[72]$_DFF_P_/CLK``   133.8        268.3    233.6   76.5         275.6    249.6
``rx1_data[71]``  ``u_rx_lane1.capture_data_q[71]$_DFF_P_/CLK``   133.8        267.2    234.6   76.5         275.0    250.2
``rx1_data[70]``  ``u_rx_lane1.capture_data_q[70]$_DFF_P_/CLK``   133.8        267.5    234.3   76.5         275.2    250.0
``rx1_data[69]``  ``u_rx_lane1.capture_data_q[69]$_DFF_P_/CLK``   133.8        267.6    234.2   76.5         275.3    249.9
``rx1_data[68]``  ``u_rx_lane1.capture_data_q[68]$_DFF_P_/CLK``   133.9        267.1    234.6   76.6         275.1    250.1
``rx1_data[67]``  ``u_rx_lane1.capture_data_q[67]$_DFF_P_/CLK``   133.9        267.4    234.4   76.6         275.2    250.0
``rx1_data[66]``  ``u_rx_lane1.capture_data_q[66]$_DFF_P_/CLK``   133.9        267.0    234.8   76.6         274.9    250.2
``rx1_data[65]``  ``u_rx_lane1.capture_data_q[65]$_DFF_P_/CLK``   135.4        268.5    232.8   78.1         276.5    248.4
``rx1_data[64]``  ``u_rx_lane1.capture_data_q[64]$_DFF_P_/CLK``   135.4        269.5    232.0   78.1         277.0    247.9
``rx1_data[63]``  ``u_rx_lane1.capture_data_q[63]$_DFF_P_/CLK``   135.4        268.5    232.9   78.1         276.4    248.4
``rx1_data[62]``  ``u_rx_lane1.capture_data_q[62]$_DFF_P_/CLK``   135.4        269.3    232.2   78.1         276.9    248.0
``rx1_data[61]``  ``u_rx_lane1.capture_data_q[61]$_DFF_P_/CLK``   135.3        269.4    232.0   78.1         276.9    248.0
``rx1_data[60]``  ``u_rx_lane1.capture_data_q[60]$_DFF_P_/CLK``   135.3        269.1    232.3   78.0         276.8    248.2
``rx1_data[59]``  ``u_rx_lane1.capture_data_q[59]$_DFF_P_/CLK``   135.3        268.7    232.7   78.0         276.5    248.4
``rx1_data[58]``  ``u_rx_lane1.capture_data_q[58]$_DFF_P_/CLK``   135.3        269.1    232.3   78.0         276.7    248.2
``rx1_data[57]``  ``u_rx_lane1.capture_data_q[57]$_DFF_P_/CLK``   135.2        269.1    232.3   77.9         276.7    248.2
``rx1_data[56]``  ``u_rx_lane1.capture_data_q[56]$_DFF_P_/CLK``   135.2        269.2    232.3   77.8         276.6    248.3
``rx1_data[55]``  ``u_rx_lane1.capture_data_q[55]$_DFF_P_/CLK``   135.1        268.5    232.9   77.8         276.3    248.6
``rx1_data[54]``  ``u_rx_lane1.capture_data_q[54]$_DFF_P_/CLK``   135.2        268.6    232.8   77.8         276.4    248.5
``rx1_data[53]``  ``u_rx_lane1.capture_data_q[53]$_DFF_P_/CLK``   135.2        268.2    233.2   77.9         276.2    248.7
``rx1_data[52]``  ``u_rx_lane1.capture_data_q[52]$_DFF_P_/CLK``   135.2        269.3    232.2   77.9         276.8    248.2
``rx1_data[51]``  ``u_rx_lane1.capture_data_q[51]$_DFF_P_/CLK``   135.2        268.7    232.7   77.9         276.5    248.4
``rx1_data[50]``  ``u_rx_lane1.capture_data_q[50]$_DFF_P_/CLK``   135.2        268.0    233.4   77.9         276.1    248.8
``rx1_data[49]``  ``u_rx_lane1.capture_data_q[49]$_DFF_P_/CLK``   135.2        268.4    233.0   77.9         276.3    248.6
``rx1_data[48]``  ``u_rx_lane1.capture_data_q[48]$_DFF_P_/CLK``   135.3        267.9    233.4   78.2         276.2    248.6
``rx1_data[47]``  ``u_rx_lane1.capture_data_q[47]$_DFF_P_/CLK``   135.3        267.9    233.4   78.2         276.3    248.6
``rx1_data[46]``  ``u_rx_lane1.capture_data_q[46]$_DFF_P_/CLK``   135.3        267.5    233.8   78.2         276.1    248.7
``rx1_data[45]``  ``u_rx_lane1.capture_data_q[45]$_DFF_P_/CLK``   135.3        268.9    232.5   78.2         276.8    248.2
``rx1_data[44]``  ``u_rx_lane1.capture_data_q[44]$_DFF_P_/CLK``   135.3        269.0    232.4   78.2         276.8    248.1
``rx1_data[43]``  ``u_rx_lane1.capture_data_q[43]$_DFF_P_/CLK``   135.3        268.7    232.7   78.1         276.6    248.3
``rx1_data[42]``  ``u_rx_lane1.capture_data_q[42]$_DFF_P_/CLK``   135.2        268.6    232.8   78.1         276.6    248.4
``rx1_data[41]``  ``u_rx_lane1.capture_data_q[41]$_DFF_P_/CLK``   135.3        269.1    232.3   78.1         276.9    248.1
``rx1_data[40]``  ``u_rx_lane1.capture_data_q[40]$_DFF_P_/CLK``   135.3        269.3    232.2   78.2         277.0    248.0
``rx1_data[39]``  ``u_rx_lane1.capture_data_q[39]$_DFF_P_/CLK``   135.3        268.0    233.3   78.2         276.3    248.5
``rx1_data[38]``  ``u_rx_lane1.capture_data_q[38]$_DFF_P_/CLK``   135.4        268.8    232.6   78.2         276.7    248.2
``rx1_data[37]``  ``u_rx_lane1.capture_data_q[37]$_DFF_P_/CLK``   135.4        268.5    232.9   78.3         276.6    248.3
``rx1_data[36]``  ``u_rx_lane1.capture_data_q[36]$_DFF_P_/CLK``   135.4        268.6    232.8   78.3         276.6    248.2
``rx1_data[35]``  ``u_rx_lane1.capture_data_q[35]$_DFF_P_/CLK``   135.4        269.1    232.3   78.3         276.9    248.0
``rx1_data[34]``  ``u_rx_lane1.capture_data_q[34]$_DFF_P_/CLK``   135.4        268.6    232.7   78.3         276.6    248.2
``rx1_data[33]``  ``u_rx_lane1.capture_data_q[33]$_DFF_P_/CLK``   135.4        269.6    231.9   78.3         277.2    247.7
``rx1_data[32]``  ``u_rx_lane1.capture_data_q[32]$_DFF_P_/CLK``   136.1        269.7    231.5   78.9         277.5    247.2
``rx1_data[31]``  ``u_rx_lane1.capture_data_q[31]$_DFF_P_/CLK``   136.1        270.0    231.2   78.9         277.6    247.1
``rx1_data[30]``  ``u_rx_lane1.capture_data_q[30]$_DFF_P_/CLK``   136.1        269.6    231.6   78.9         277.4    247.3
``rx1_data[29]``  ``u_rx_lane1.capture_data_q[29]$_DFF_P_/CLK``   136.1        269.6    231.6   78.9         277.4    247.3
``rx1_data[28]``  ``u_rx_lane1.capture_data_q[28]$_DFF_P_/CLK``   136.1        270.2    231.1   78.9         277.7    247.1
``rx1_data[27]``  ``u_rx_lane1.capture_data_q[27]$_DFF_P_/CLK``   136.0        269.6    231.7   78.8         277.4    247.4
``rx1_data[26]``  ``u_rx_lane1.capture_data_q[26]$_DFF_P_/CLK``   136.0        269.4    231.8   78.8         277.3    247.5
``rx1_data[25]``  ``u_rx_lane1.capture_data_q[25]$_DFF_P_/CLK``   136.0        269.5    231.7   78.8         277.3    247.5
``rx1_data[24]``  ``u_rx_lane1.capture_data_q[24]$_DFF_P_/CLK``   135.9        269.8    231.5   78.7         277.4    247.4
``rx1_data[23]``  ``u_rx_lane1.capture_data_q[23]$_DFF_P_/CLK``   135.9        269.3    231.9   78.7         277.2    247.6
``rx1_data[22]``  ``u_rx_lane1.capture_data_q[22]$_DFF_P_/CLK``   135.9        269.7    231.6   78.7         277.4    247.4
``rx1_data[21]``  ``u_rx_lane1.capture_data_q[21]$_DFF_P_/CLK``   135.9        269.8    231.5   78.7         277.4    247.4
``rx1_data[20]``  ``u_rx_lane1.capture_data_q[20]$_DFF_P_/CLK``   136.0        269.7    231.6   78.8         277.4    247.4
``rx1_data[19]``  ``u_rx_lane1.capture_data_q[19]$_DFF_P_/CLK``   136.0        269.6    231.6   78.8         277.4    247.4
``rx1_data[18]``  ``u_rx_lane1.capture_data_q[18]$_DFF_P_/CLK``   136.0        269.2    232.0   78.8         277.2    247.6
``rx1_data[17]``  ``u_rx_lane1.capture_data_q[17]$_DFF_P_/CLK``   136.0        269.6    231.7   78.8         277.3    247.4
``rx1_data[16]``  ``u_rx_lane1.capture_data_q[16]$_DFF_P_/CLK``   136.0        269.7    231.5   78.8         277.4    247.4
``rx1_data[15]``  ``u_rx_lane1.capture_data_q[15]$_DFF_P_/CLK``   136.1        269.5    231.7   79.0         277.5    247.2
``rx1_data[14]``  ``u_rx_lane1.capture_data_q[14]$_DFF_P_/CLK``   136.1        269.4    231.8   79.0         277.5    247.2
``rx1_data[13]``  ``u_rx_lane1.capture_data_q[13]$_DFF_P_/CLK``   136.1        269.5    231.7   79.0         277.5    247.2
``rx1_data[12]``  ``u_rx_lane1.capture_data_q[12]$_DFF_P_/CLK``   136.0        268.5    232.6   79.0         277.0    247.7
``rx1_data[11]``  ``u_rx_lane1.capture_data_q[11]$_DFF_P_/CLK``   136.0        269.1    232.1   79.0         277.3    247.4
``rx1_data[10]``  ``u_rx_lane1.capture_data_q[10]$_DFF_P_/CLK``   136.0        269.0    232.2   78.9         277.2    247.5
``rx1_data[9]``   ``u_rx_lane1.capture_data_q[9]$_DFF_P_/CLK``    136.0        268.6    232.5   78.9         277.0    247.7
``rx1_data[8]``   ``u_rx_lane1.capture_data_q[8]$_DFF_P_/CLK``    135.9        269.9    231.4   78.9         277.7    247.1
``rx1_data[7]``   ``u_rx_lane1.capture_data_q[7]$_DFF_P_/CLK``    136.0        269.4    231.8   78.9         277.5    247.3
``rx1_data[6]``   ``u_rx_lane1.capture_data_q[6]$_DFF_P_/CLK``    136.0        268.9    232.3   79.0         277.2    247.5
``rx1_data[5]``   ``u_rx_lane1.capture_data_q[5]$_DFF_P_/CLK``    136.1        269.8    231.5   79.0         277.7    247.1
``rx1_data[4]``   ``u_rx_lane1.capture_data_q[4]$_DFF_P_/CLK``    136.1        268.8    232.3   79.0         277.2    247.5
``rx1_data[3]``   ``u_rx_lane1.capture_data_q[3]$_DFF_P_/CLK``    136.1        269.0    232.2   79.1         277.3    247.4
``rx1_data[2]``   ``u_rx_lane1.capture_data_q[2]$_DFF_P_/CLK``    136.1        269.9    231.4   79.1         277.7    247.0
``rx1_data[1]``   ``u_rx_lane1.capture_data_q[1]$_DFF_P_/CLK``    136.1        270.5    230.8   79.1         278.0    246.7
``rx1_data[0]``   ``u_rx_lane1.capture_data_q[0]$_DFF_P_/CLK``    136.1        270.7    230.6   79.1         278.2    246.6
``rx1_ctrl[7]``   ``u_rx_lane1.capture_ctrl_q[7]$_SDFF_PN0_/CLK`` 135.5        265.4    234.9   78.1         275.0    249.6
``rx1_ctrl[6]``   ``u_rx_lane1.capture_ctrl_q[6]$_SDFF_PN0_/CLK`` 135.5        265.1    235.2   78.1         274.9    249.8
``rx1_ctrl[5]``   ``u_rx_lane1.capture_ctrl_q[5]$_SDFF_PN0_/CLK`` 135.5        265.5    234.9   78.1         275.0    249.6
``rx1_ctrl[4]``   ``u_rx_lane1.capture_ctrl_q[4]$_SDFF_PN0_/CLK`` 135.5        265.6    234.8   78.1         275.1    249.6
``rx1_ctrl[3]``   ``u_rx_lane1.capture_ctrl_q[3]$_SDFF_PN0_/CLK`` 135.5        265.6    234.7   78.1         275.1    249.5
``rx1_ctrl[2]``   ``u_rx_lane1.capture_ctrl_q[2]$_SDFF_PN0_/CLK`` 135.4        266.1    234.3   78.0         275.4    249.3
``rx1_ctrl[1]``   ``u_rx_lane1.capture_ctrl_q[1]$_SDFF_PN0_/CLK`` 135.4        265.9    234.4   78.0         275.2    249.5
``rx1_ctrl[0]``   ``u_rx_lane1.write_enable$_SDFF_PN0_/CLK``      135.3        266.0    234.5   77.9         275.2    249.5
================= =============================================== ============ ======== ======= ============ ======== =======
