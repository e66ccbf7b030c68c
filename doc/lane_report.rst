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
Run         W1
Commit      28037ef
Layout      run R12
Database    ``build/tully_tlp/6_final.odb`` (SHA-256 c2ae49efd6fa)
Constraints ``constraints/func.sdc``
SPEF, SS    ``build/tully_tlp/views/tully_tlp.spef`` (SHA-256 a8039f0fd226 without its date)
SPEF, FF    ``build/tully_tlp/views/tully_tlp.spef`` (SHA-256 a8039f0fd226 without its date)
=========== ================================================================================

The kit has one set of extraction rules, so both corners may read one
SPEF. Figures through the SRAM macros rest on their typical-only views,
but no lane path passes a macro.

1. Summary
==========

Each lane's targets are given below with the figures of run W1
(commit 28037ef) in ps.

======================= ============== ===== ====== ===== ======
Lane and figure         Target         SS    Result FF    Result
======================= ============== ===== ====== ===== ======
TX0 arrival spread      at most 100 ps 21.1  pass   28.2  pass
TX0 setup slack, window at least 0 ps  49.5  pass   69.5  pass
TX0 hold slack, window  at least 0 ps  45.9  pass   49.3  pass
TX1 arrival spread      at most 100 ps 28.7  pass   34.1  pass
TX1 setup slack, window at least 0 ps  50.7  pass   68.9  pass
TX1 hold slack, window  at least 0 ps  38.1  pass   43.1  pass
RX0 insertion, least    at most 200 ps 153.4 pass   81.2  pass
RX0 insertion, greatest at most 200 ps 160.0 pass   88.0  pass
RX0 skew                at most 50 ps  6.6   pass   6.8   pass
RX0 setup slack, window at least 0 ps  312.8 pass   295.8 pass
RX0 hold slack, window  at least 0 ps  168.2 pass   217.9 pass
RX1 insertion, least    at most 200 ps 141.8 pass   76.9  pass
RX1 insertion, greatest at most 200 ps 147.7 pass   83.2  pass
RX1 skew                at most 50 ps  5.8   pass   6.3   pass
RX1 setup slack, window at least 0 ps  301.3 pass   291.4 pass
RX1 hold slack, window  at least 0 ps  180.0 pass   222.5 pass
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
TX0  SS     391.7          472.9        404.5        483.8       21.1
TX0  FF     270.6          325.8        291.1        345.5       28.2
TX1  SS     411.3          498.0        430.4        511.6       28.7
TX1  FF     280.5          341.5        306.0        361.8       34.1
==== ====== ============== ============ ============ =========== ======

2.1 TX lane 0
-------------

The arrivals and window slacks of each pin of TX lane 0 are given below in ps.

================= ======== ======= ======== ======= ======== ======= ======== =======
Pin               SS early SS late SS setup SS hold FF early FF late FF setup FF hold
================= ======== ======= ======== ======= ======== ======= ======== =======
``tx_ck0``        404.5    483.8                    291.1    345.5
``tx0_data[255]`` 396.7    469.3   53.1     50.9    276.1    324.1   71.2     54.8
``tx0_data[254]`` 398.3    471.0   51.4     52.4    277.0    325.0   70.3     55.7
``tx0_data[253]`` 397.0    469.7   52.7     51.2    276.4    324.5   70.8     55.1
``tx0_data[252]`` 397.4    470.1   52.4     51.5    276.6    324.7   70.6     55.3
``tx0_data[251]`` 397.2    469.9   52.5     51.4    276.5    324.6   70.7     55.2
``tx0_data[250]`` 397.5    470.2   52.2     51.7    276.7    324.8   70.5     55.4
``tx0_data[249]`` 397.1    469.8   52.6     51.3    276.5    324.6   70.6     55.2
``tx0_data[248]`` 398.4    471.1   51.3     52.6    277.2    325.3   70.0     55.9
``tx0_data[247]`` 398.8    471.4   51.1     52.9    277.2    325.1   70.2     55.8
``tx0_data[246]`` 400.1    472.9   49.5     54.2    277.7    325.8   69.5     56.4
``tx0_data[245]`` 399.3    472.1   50.3     53.4    277.2    325.2   70.0     55.9
``tx0_data[244]`` 398.4    471.0   51.4     52.5    277.0    324.9   70.3     55.7
``tx0_data[243]`` 396.6    469.2   53.2     50.7    276.1    324.2   71.1     54.8
``tx0_data[242]`` 397.5    470.1   52.3     51.7    276.6    324.5   70.7     55.2
``tx0_data[241]`` 397.0    469.6   52.8     51.2    276.3    324.3   71.0     55.0
``tx0_data[240]`` 397.5    470.1   52.3     51.6    276.5    324.5   70.8     55.2
``tx0_data[239]`` 397.9    470.5   51.9     52.1    276.7    324.6   70.7     55.4
``tx0_data[238]`` 397.6    470.2   52.2     51.8    276.4    324.3   71.0     55.1
``tx0_data[237]`` 397.7    470.3   52.1     51.8    276.6    324.5   70.8     55.2
``tx0_data[236]`` 398.1    470.7   51.7     52.2    276.8    324.8   70.5     55.5
``tx0_data[235]`` 396.8    469.4   53.0     51.0    276.2    324.2   71.0     54.9
``tx0_data[234]`` 397.3    469.9   52.5     51.4    276.5    324.5   70.8     55.2
``tx0_data[233]`` 396.9    469.6   52.9     51.1    276.3    324.3   70.9     55.0
``tx0_data[232]`` 397.4    470.0   52.4     51.5    276.5    324.5   70.7     55.2
``tx0_data[231]`` 396.8    469.4   53.0     50.9    276.2    324.3   71.0     54.9
``tx0_data[230]`` 397.3    470.0   52.5     51.5    276.5    324.5   70.7     55.2
``tx0_data[229]`` 396.9    469.7   52.7     51.0    275.9    323.9   71.4     54.6
``tx0_data[228]`` 396.4    468.9   53.5     50.6    275.8    323.8   71.5     54.5
``tx0_data[227]`` 396.1    468.6   53.8     50.3    275.7    323.6   71.7     54.3
``tx0_data[226]`` 396.9    469.4   53.1     51.0    276.0    323.9   71.3     54.7
``tx0_data[225]`` 400.5    472.7   49.7     54.6    277.5    325.2   70.0     56.2
``tx0_data[224]`` 396.3    468.8   53.7     50.5    275.7    323.6   71.7     54.4
``tx0_data[223]`` 396.3    468.8   53.7     50.5    275.7    323.5   71.7     54.4
``tx0_data[222]`` 397.0    469.5   53.0     51.1    276.0    323.9   71.4     54.7
``tx0_data[221]`` 397.2    469.7   52.7     51.4    276.1    324.0   71.3     54.8
``tx0_data[220]`` 396.7    469.2   53.2     50.9    276.0    323.8   71.4     54.6
``tx0_data[219]`` 396.5    469.0   53.4     50.6    275.8    323.7   71.5     54.5
``tx0_data[218]`` 396.6    469.1   53.3     50.8    275.9    323.9   71.4     54.6
``tx0_data[217]`` 396.8    469.3   53.1     50.9    276.0    323.9   71.4     54.7
``tx0_data[216]`` 396.7    469.2   53.2     50.9    276.0    323.9   71.3     54.7
``tx0_data[215]`` 398.5    471.0   51.4     52.7    276.8    324.6   70.6     55.5
``tx0_data[214]`` 397.0    469.5   52.9     51.1    276.2    324.1   71.2     54.8
``tx0_data[213]`` 397.5    470.0   52.4     51.6    276.3    324.2   71.1     55.0
``tx0_data[212]`` 394.2    466.7   55.8     48.4    274.3    322.3   73.0     53.0
``tx0_data[211]`` 397.0    469.2   53.2     51.2    275.7    323.3   71.9     54.4
``tx0_data[210]`` 396.8    469.0   53.4     51.0    275.6    323.3   72.0     54.3
``tx0_data[209]`` 395.7    467.9   54.5     49.9    275.1    322.8   72.5     53.8
``tx0_data[208]`` 396.2    468.4   54.0     50.4    275.3    323.0   72.3     54.0
``tx0_data[207]`` 395.6    467.7   54.7     49.7    275.0    322.7   72.6     53.7
``tx0_data[206]`` 396.0    468.2   54.2     50.2    275.2    322.9   72.4     53.9
``tx0_data[205]`` 396.2    468.7   53.7     50.3    275.1    322.9   72.3     53.8
``tx0_data[204]`` 395.9    468.1   54.4     50.0    275.2    322.9   72.3     53.9
``tx0_data[203]`` 396.5    468.7   53.7     50.6    275.4    323.1   72.1     54.1
``tx0_data[202]`` 396.0    468.2   54.3     50.1    275.3    323.0   72.2     53.9
``tx0_data[201]`` 396.2    468.4   54.0     50.4    275.3    323.1   72.2     54.0
``tx0_data[200]`` 396.3    468.5   53.9     50.4    275.4    323.2   72.0     54.1
``tx0_data[199]`` 396.0    468.2   54.3     50.1    275.2    323.0   72.2     53.9
``tx0_data[198]`` 396.3    468.5   53.9     50.4    275.4    323.2   72.0     54.1
``tx0_data[197]`` 396.2    468.5   53.9     50.4    275.4    323.2   72.1     54.1
``tx0_data[196]`` 397.1    469.5   52.9     51.3    275.3    323.0   72.3     54.0
``tx0_data[195]`` 394.6    466.6   55.8     48.7    274.2    321.9   73.4     52.8
``tx0_data[194]`` 396.3    468.7   53.7     50.4    274.8    322.5   72.7     53.5
``tx0_data[193]`` 394.9    467.0   55.5     49.0    274.3    322.0   73.3     53.0
``tx0_data[192]`` 395.3    467.4   55.0     49.5    274.5    322.2   73.1     53.2
``tx0_data[191]`` 394.9    467.0   55.4     49.1    274.3    321.9   73.3     53.0
``tx0_data[190]`` 395.2    467.3   55.1     49.4    274.4    322.1   73.2     53.1
``tx0_data[189]`` 395.9    468.0   54.4     50.0    274.7    322.3   73.0     53.4
``tx0_data[188]`` 395.9    468.0   54.5     50.0    274.7    322.3   72.9     53.4
``tx0_data[187]`` 395.8    467.9   54.5     50.0    274.7    322.3   73.0     53.4
``tx0_data[186]`` 395.6    467.7   54.7     49.8    274.7    322.3   73.0     53.3
``tx0_data[185]`` 395.7    467.8   54.6     49.8    274.7    322.3   73.0     53.4
``tx0_data[184]`` 395.7    467.9   54.6     49.9    274.7    322.4   72.9     53.4
``tx0_data[183]`` 396.0    468.5   53.9     50.2    274.7    322.5   72.8     53.4
``tx0_data[182]`` 395.9    468.1   54.4     50.1    274.8    322.5   72.8     53.5
``tx0_data[181]`` 395.6    467.7   54.7     49.7    274.6    322.3   73.0     53.3
``tx0_data[180]`` 395.9    468.1   54.3     50.1    274.9    322.5   72.8     53.5
``tx0_data[179]`` 393.0    465.2   57.3     47.2    273.0    320.8   74.5     51.7
``tx0_data[178]`` 394.4    466.3   56.1     48.6    273.8    321.4   73.8     52.5
``tx0_data[177]`` 394.9    466.7   55.7     49.0    274.0    321.5   73.7     52.7
``tx0_data[176]`` 395.1    466.9   55.5     49.2    274.1    321.6   73.6     52.8
``tx0_data[175]`` 394.7    466.5   55.9     48.8    273.9    321.4   73.8     52.6
``tx0_data[174]`` 395.1    467.0   55.4     49.3    274.1    321.6   73.6     52.8
``tx0_data[173]`` 394.5    466.3   56.1     48.6    273.8    321.3   74.0     52.5
``tx0_data[172]`` 395.1    467.2   55.2     49.2    273.9    321.5   73.7     52.6
``tx0_data[171]`` 395.8    467.7   54.8     50.0    274.3    321.8   73.5     53.0
``tx0_data[170]`` 395.2    467.1   55.3     49.4    274.2    321.7   73.6     52.9
``tx0_data[169]`` 396.2    468.1   54.3     50.3    274.6    322.0   73.2     53.3
``tx0_data[168]`` 395.3    467.2   55.3     49.4    274.2    321.8   73.5     52.9
``tx0_data[167]`` 395.4    467.2   55.2     49.5    274.2    321.8   73.5     52.9
``tx0_data[166]`` 395.0    466.9   55.5     49.2    274.1    321.7   73.6     52.8
``tx0_data[165]`` 394.5    466.4   56.0     48.7    273.9    321.5   73.8     52.6
``tx0_data[164]`` 395.4    467.3   55.2     49.5    274.3    321.8   73.4     53.0
``tx0_data[163]`` 395.4    467.4   55.1     49.6    273.3    320.6   74.7     52.0
``tx0_data[162]`` 395.3    467.2   55.2     49.4    273.3    320.5   74.7     52.0
``tx0_data[161]`` 394.3    465.9   56.5     48.4    272.9    320.1   75.1     51.6
``tx0_data[160]`` 394.3    465.9   56.6     48.4    272.9    320.1   75.1     51.6
``tx0_data[159]`` 394.3    465.9   56.5     48.5    272.9    320.1   75.1     51.6
``tx0_data[158]`` 394.1    465.7   56.7     48.3    272.8    320.1   75.2     51.5
``tx0_data[157]`` 393.7    465.2   57.2     47.9    272.5    319.6   75.6     51.2
``tx0_data[156]`` 393.6    465.1   57.3     47.7    272.6    319.8   75.5     51.2
``tx0_data[155]`` 393.5    465.1   57.3     47.7    272.5    319.7   75.6     51.2
``tx0_data[154]`` 394.6    466.2   56.2     48.7    273.1    320.3   75.0     51.8
``tx0_data[153]`` 394.1    465.7   56.7     48.3    272.9    320.1   75.1     51.6
``tx0_data[152]`` 397.0    468.8   53.6     51.1    274.0    321.2   74.0     52.7
``tx0_data[151]`` 394.3    466.0   56.4     48.5    273.0    320.2   75.0     51.7
``tx0_data[150]`` 394.1    465.7   56.7     48.2    272.9    320.2   75.1     51.6
``tx0_data[149]`` 394.4    466.0   56.4     48.5    273.1    320.3   75.0     51.7
``tx0_data[148]`` 393.9    465.6   56.9     48.1    272.9    320.2   75.1     51.6
``tx0_data[147]`` 394.4    466.1   56.3     48.6    273.1    320.3   74.9     51.8
``tx0_data[146]`` 394.3    466.3   62.9     55.2    271.8    318.9   80.4     54.5
``tx0_data[145]`` 393.6    465.3   63.9     54.5    271.6    318.5   80.8     54.3
``tx0_data[144]`` 394.2    465.9   63.3     55.1    271.9    318.8   80.5     54.6
``tx0_data[143]`` 394.3    466.0   63.2     55.2    271.9    318.8   80.5     54.6
``tx0_data[142]`` 394.1    465.8   63.4     55.0    271.8    318.7   80.5     54.5
``tx0_data[141]`` 393.8    465.5   63.7     54.7    271.6    318.5   80.8     54.3
``tx0_data[140]`` 394.7    466.7   62.5     55.6    271.9    318.9   80.4     54.6
``tx0_data[139]`` 393.7    465.4   63.8     54.7    271.6    318.5   80.8     54.3
``tx0_data[138]`` 394.3    466.0   63.2     55.2    271.8    318.7   80.6     54.5
``tx0_data[137]`` 394.1    465.8   63.4     55.1    271.8    318.7   80.6     54.5
``tx0_data[136]`` 394.7    466.4   62.8     55.6    272.1    319.0   80.3     54.8
``tx0_data[135]`` 394.2    466.0   63.2     55.2    271.9    318.8   80.5     54.6
``tx0_data[134]`` 394.0    465.7   63.5     54.9    271.8    318.8   80.5     54.5
``tx0_data[133]`` 394.3    466.0   63.2     55.2    272.0    318.9   80.4     54.7
``tx0_data[132]`` 394.1    465.9   63.4     55.0    271.9    318.9   80.4     54.6
``tx0_data[131]`` 393.1    464.5   57.9     47.3    271.2    318.0   77.3     49.9
``tx0_data[130]`` 392.2    463.2   59.2     46.4    270.9    317.6   77.7     49.6
``tx0_data[129]`` 391.8    462.8   59.6     46.0    270.7    317.4   77.9     49.4
``tx0_data[128]`` 391.7    462.7   59.7     45.9    270.6    317.3   78.0     49.3
``tx0_data[127]`` 392.0    463.0   59.4     46.1    270.7    317.4   77.9     49.4
``tx0_data[126]`` 391.8    462.8   59.6     46.0    270.6    317.3   78.0     49.3
``tx0_data[125]`` 391.8    462.7   59.7     45.9    270.6    317.3   78.0     49.3
``tx0_data[124]`` 392.8    463.8   58.6     47.0    271.0    317.6   77.7     49.7
``tx0_data[123]`` 392.1    463.1   59.3     46.3    270.7    317.4   77.9     49.4
``tx0_data[122]`` 392.0    463.0   59.4     46.2    270.7    317.4   77.9     49.4
``tx0_data[121]`` 392.0    463.3   59.1     46.2    270.6    317.4   77.9     49.3
``tx0_data[120]`` 392.1    463.1   59.3     46.2    270.8    317.4   77.8     49.4
``tx0_data[119]`` 391.8    462.8   59.6     45.9    270.7    317.4   77.9     49.4
``tx0_data[118]`` 392.1    463.1   59.3     46.2    270.8    317.5   77.8     49.5
``tx0_data[117]`` 391.8    462.8   59.6     46.0    270.7    317.4   77.8     49.4
``tx0_data[116]`` 392.1    463.1   59.3     46.2    270.8    317.5   77.8     49.5
``tx0_data[115]`` 392.3    463.3   59.1     46.4    270.9    317.6   77.6     49.6
``tx0_data[114]`` 393.0    464.3   58.1     47.1    272.0    319.1   76.2     50.7
``tx0_data[113]`` 392.7    464.0   58.4     46.8    271.9    319.0   76.3     50.6
``tx0_data[112]`` 393.1    464.4   58.0     47.2    272.0    319.0   76.2     50.7
``tx0_data[111]`` 393.0    464.3   58.1     47.1    272.0    319.1   76.2     50.7
``tx0_data[110]`` 393.4    465.1   57.3     47.6    272.0    319.1   76.1     50.7
``tx0_data[109]`` 393.6    464.9   57.5     47.7    272.3    319.2   76.0     50.9
``tx0_data[108]`` 392.9    464.2   58.2     47.1    271.9    318.9   76.3     50.6
``tx0_data[107]`` 393.3    464.6   57.8     47.5    272.1    319.1   76.2     50.8
``tx0_data[106]`` 392.8    464.0   58.4     46.9    271.8    318.8   76.5     50.5
``tx0_data[105]`` 393.1    464.4   58.1     47.2    272.0    319.0   76.3     50.7
``tx0_data[104]`` 393.3    464.6   57.8     47.5    272.1    319.0   76.2     50.7
``tx0_data[103]`` 392.9    464.2   58.2     47.1    271.9    319.0   76.3     50.6
``tx0_data[102]`` 393.4    464.7   57.7     47.5    272.1    319.1   76.2     50.8
``tx0_data[101]`` 392.9    464.2   58.2     47.1    271.9    319.0   76.3     50.6
``tx0_data[100]`` 393.1    464.4   58.0     47.2    272.0    319.0   76.3     50.7
``tx0_data[99]``  392.8    464.4   58.0     46.9    271.8    318.9   76.4     50.4
``tx0_data[98]``  393.3    464.9   57.5     47.5    272.5    319.8   75.5     51.2
``tx0_data[97]``  394.5    466.1   56.3     48.6    273.1    320.4   74.9     51.8
``tx0_data[96]``  394.1    465.8   56.7     48.3    272.9    320.1   75.2     51.5
``tx0_data[95]``  393.5    465.1   57.4     47.6    272.6    319.9   75.4     51.3
``tx0_data[94]``  393.3    464.9   57.5     47.4    272.5    319.7   75.5     51.1
``tx0_data[93]``  393.6    465.2   57.3     47.7    272.6    319.9   75.4     51.3
``tx0_data[92]``  393.3    464.9   57.6     47.4    272.4    319.7   75.6     51.1
``tx0_data[91]``  393.7    465.3   57.1     47.9    272.7    319.9   75.4     51.3
``tx0_data[90]``  394.5    466.0   56.4     48.6    272.9    320.0   75.2     51.6
``tx0_data[89]``  397.2    469.0   53.5     51.4    274.1    321.4   73.9     52.8
``tx0_data[88]``  394.3    465.9   56.5     48.4    272.9    320.1   75.1     51.6
``tx0_data[87]``  394.0    465.6   56.8     48.1    272.8    320.1   75.1     51.5
``tx0_data[86]``  393.9    465.5   56.9     48.0    272.7    320.0   75.3     51.4
``tx0_data[85]``  394.1    465.7   56.7     48.2    272.9    320.2   75.1     51.6
``tx0_data[84]``  394.5    466.2   56.2     48.7    273.1    320.3   74.9     51.8
``tx0_data[83]``  393.9    465.6   56.9     48.1    272.8    320.1   75.1     51.5
``tx0_data[82]``  394.5    466.2   56.2     48.7    273.1    320.3   74.9     51.8
``tx0_data[81]``  394.9    466.9   55.6     49.1    274.2    321.7   73.5     52.8
``tx0_data[80]``  394.8    466.8   55.7     49.0    274.1    321.6   73.6     52.8
``tx0_data[79]``  394.8    466.7   55.7     48.9    274.1    321.6   73.6     52.8
``tx0_data[78]``  393.8    466.0   56.4     48.0    273.5    321.2   74.0     52.1
``tx0_data[77]``  394.9    466.8   55.6     49.0    274.1    321.7   73.6     52.8
``tx0_data[76]``  395.0    466.9   55.5     49.2    274.1    321.6   73.6     52.8
``tx0_data[75]``  394.8    466.7   55.7     48.9    274.0    321.6   73.7     52.7
``tx0_data[74]``  394.5    466.3   56.1     48.6    273.8    321.3   73.9     52.5
``tx0_data[73]``  394.5    466.3   56.1     48.6    273.8    321.3   73.9     52.5
``tx0_data[72]``  395.3    467.1   55.4     49.4    274.0    321.5   73.8     52.7
``tx0_data[71]``  395.7    467.6   54.8     49.9    274.4    322.0   73.3     53.1
``tx0_data[70]``  396.9    468.8   53.6     51.1    274.9    322.5   72.8     53.6
``tx0_data[69]``  397.1    469.0   53.4     51.3    275.1    322.6   72.7     53.7
``tx0_data[68]``  396.8    469.0   53.4     51.0    274.8    322.4   72.8     53.5
``tx0_data[67]``  396.8    468.7   53.7     51.0    274.9    322.5   72.7     53.6
``tx0_data[66]``  395.7    467.6   54.8     49.9    274.4    321.9   73.3     53.1
``tx0_data[65]``  398.4    470.7   51.7     52.6    275.7    323.3   71.9     54.3
``tx0_data[64]``  396.3    468.3   54.1     50.4    274.8    322.4   72.9     53.5
``tx0_data[63]``  396.6    468.7   53.8     50.8    275.0    322.6   72.7     53.6
``tx0_data[62]``  396.4    468.5   53.9     50.6    274.8    322.4   72.8     53.5
``tx0_data[61]``  396.8    468.9   53.5     51.0    275.1    322.6   72.6     53.7
``tx0_data[60]``  395.7    467.7   54.7     49.8    274.5    322.1   73.2     53.2
``tx0_data[59]``  395.2    467.2   55.2     49.3    274.3    321.9   73.4     52.9
``tx0_data[58]``  394.4    466.3   56.1     48.5    273.8    321.4   73.9     52.5
``tx0_data[57]``  395.3    467.4   55.1     49.5    274.3    321.8   73.4     53.0
``tx0_data[56]``  396.6    468.9   53.5     50.8    274.7    322.3   72.9     53.4
``tx0_data[55]``  395.1    467.1   55.3     49.2    274.2    321.8   73.5     52.9
``tx0_data[54]``  395.1    467.1   55.3     49.2    274.2    321.8   73.4     52.9
``tx0_data[53]``  394.4    466.5   56.0     48.6    273.9    321.6   73.7     52.6
``tx0_data[52]``  395.2    467.3   55.1     49.4    274.3    321.9   73.4     53.0
``tx0_data[51]``  395.5    467.5   54.9     49.6    274.4    322.0   73.2     53.1
``tx0_data[50]``  395.8    467.9   54.5     50.0    274.6    322.1   73.1     53.2
``tx0_data[49]``  395.3    467.4   55.0     49.5    274.4    322.0   73.3     53.1
``tx0_data[48]``  395.0    467.4   55.0     49.2    274.3    322.1   73.2     53.0
``tx0_data[47]``  395.6    467.7   54.8     49.7    274.7    322.4   72.9     53.4
``tx0_data[46]``  395.7    468.1   54.3     49.9    274.6    322.4   72.9     53.3
``tx0_data[45]``  395.4    467.5   54.9     49.6    274.6    322.3   73.0     53.3
``tx0_data[44]``  395.1    467.1   55.3     49.2    274.5    322.1   73.1     53.1
``tx0_data[43]``  395.5    467.5   54.9     49.6    274.6    322.3   73.0     53.3
``tx0_data[42]``  395.3    467.3   55.1     49.4    274.5    322.1   73.2     53.1
``tx0_data[41]``  395.5    467.5   54.9     49.6    274.6    322.2   73.0     53.3
``tx0_data[40]``  395.2    467.2   55.2     49.3    274.5    322.1   73.2     53.2
``tx0_data[39]``  395.2    467.2   55.2     49.3    274.5    322.2   73.1     53.2
``tx0_data[38]``  395.0    467.0   55.4     49.1    274.4    322.1   73.2     53.1
``tx0_data[37]``  395.1    467.1   55.3     49.2    274.5    322.2   73.1     53.2
``tx0_data[36]``  394.8    467.1   55.3     48.9    274.2    322.0   73.2     52.9
``tx0_data[35]``  395.5    467.5   54.9     49.6    274.7    322.4   72.9     53.4
``tx0_data[34]``  395.5    467.6   54.9     49.6    274.7    322.3   72.9     53.4
``tx0_data[33]``  394.8    466.8   55.6     48.9    274.4    322.1   73.1     53.1
``tx0_data[32]``  397.8    470.5   51.9     51.9    276.1    324.0   71.3     54.8
``tx0_data[31]``  396.1    468.5   53.9     50.3    275.4    323.3   71.9     54.1
``tx0_data[30]``  396.8    469.6   52.8     51.0    275.6    323.6   71.7     54.3
``tx0_data[29]``  396.2    468.6   53.8     50.4    275.5    323.4   71.9     54.2
``tx0_data[28]``  396.5    468.9   53.5     50.6    275.6    323.4   71.9     54.2
``tx0_data[27]``  396.3    468.7   53.8     50.4    275.5    323.4   71.9     54.2
``tx0_data[26]``  396.4    468.8   53.7     50.5    275.5    323.3   72.0     54.2
``tx0_data[25]``  397.0    469.4   53.0     51.1    275.8    323.6   71.7     54.5
``tx0_data[24]``  396.3    468.7   53.8     50.4    275.4    323.2   72.1     54.1
``tx0_data[23]``  396.4    468.8   53.6     50.6    275.5    323.3   71.9     54.2
``tx0_data[22]``  396.2    468.6   53.9     50.4    275.4    323.2   72.0     54.1
``tx0_data[21]``  396.5    468.9   53.5     50.6    275.6    323.4   71.8     54.2
``tx0_data[20]``  396.1    468.5   53.9     50.3    275.4    323.2   72.0     54.1
``tx0_data[19]``  396.7    469.1   53.3     50.9    275.7    323.6   71.7     54.4
``tx0_data[18]``  396.3    468.7   53.7     50.4    275.5    323.3   71.9     54.2
``tx0_data[17]``  395.5    467.8   54.6     49.6    275.1    323.0   72.2     53.8
``tx0_data[16]``  396.0    468.3   54.1     50.1    275.3    323.2   72.1     54.0
``tx0_data[15]``  397.0    469.6   52.8     51.1    275.7    323.6   71.7     54.4
``tx0_data[14]``  395.8    468.0   54.4     49.9    275.2    323.1   72.2     53.9
``tx0_data[13]``  395.7    467.9   54.5     49.8    275.2    323.1   72.2     53.9
``tx0_data[12]``  396.3    468.9   53.5     50.4    275.3    323.2   72.0     54.0
``tx0_data[11]``  395.5    467.8   54.6     49.7    275.2    323.0   72.2     53.8
``tx0_data[10]``  395.7    468.0   54.5     49.8    275.2    323.0   72.3     53.9
``tx0_data[9]``   395.6    467.8   54.6     49.7    275.1    323.0   72.3     53.8
``tx0_data[8]``   395.7    467.9   54.5     49.8    275.1    322.9   72.3     53.8
``tx0_data[7]``   396.0    468.3   54.1     50.2    275.3    323.1   72.1     54.0
``tx0_data[6]``   395.8    468.1   54.3     50.0    275.2    323.0   72.2     53.9
``tx0_data[5]``   395.9    468.2   54.2     50.1    275.3    323.2   72.1     54.0
``tx0_data[4]``   396.4    468.7   53.7     50.6    275.5    323.3   71.9     54.2
``tx0_data[3]``   395.8    468.1   54.3     50.0    275.3    323.1   72.1     54.0
``tx0_data[2]``   396.2    468.5   53.9     50.4    275.5    323.3   72.0     54.1
``tx0_data[1]``   396.1    468.4   54.0     50.3    275.5    323.3   71.9     54.2
``tx0_data[0]``   396.1    468.4   54.1     50.2    275.4    323.2   72.0     54.1
``tx0_ctrl[7]``   392.9    463.9   58.5     47.1    275.6    323.0   72.2     54.3
``tx0_ctrl[6]``   399.8    472.4   50.0     53.9    277.8    325.8   69.5     56.5
``tx0_ctrl[5]``   398.9    471.6   50.8     53.1    277.3    325.3   70.0     56.0
``tx0_ctrl[4]``   397.6    470.3   52.1     51.8    276.7    324.7   70.5     55.4
``tx0_ctrl[3]``   397.7    470.4   52.0     51.9    276.7    324.7   70.5     55.4
``tx0_ctrl[2]``   396.9    469.6   52.9     51.1    276.4    324.4   70.8     55.0
``tx0_ctrl[1]``   399.1    471.7   50.7     53.3    277.3    325.2   70.0     56.0
``tx0_ctrl[0]``   397.4    470.1   52.3     51.6    276.6    324.6   70.7     55.2
================= ======== ======= ======== ======= ======== ======= ======== =======

2.2 TX lane 1
-------------

The arrivals and window slacks of each pin of TX lane 1 are given below in ps.

================= ======== ======= ======== ======= ======== ======= ======== =======
Pin               SS early SS late SS setup SS hold FF early FF late FF setup FF hold
================= ======== ======= ======== ======= ======== ======= ======== =======
``tx_ck1``        430.4    511.6                    306.0    361.8
``tx1_data[255]`` 417.0    490.6   58.1     43.7    286.9    335.7   74.7     49.4
``tx1_data[254]`` 417.5    491.2   57.5     44.2    287.3    336.3   74.1     49.8
``tx1_data[253]`` 417.0    490.7   58.1     43.7    287.0    336.0   74.4     49.6
``tx1_data[252]`` 417.2    490.9   57.8     43.9    287.2    336.2   74.2     49.8
``tx1_data[251]`` 417.0    490.7   58.1     43.7    287.1    336.1   74.3     49.6
``tx1_data[250]`` 417.3    491.0   57.7     44.0    287.3    336.3   74.1     49.8
``tx1_data[249]`` 417.0    490.7   58.0     43.7    287.1    336.1   74.3     49.7
``tx1_data[248]`` 417.4    491.2   57.6     44.1    287.3    336.3   74.1     49.9
``tx1_data[247]`` 417.0    490.7   58.0     43.7    287.1    336.1   74.3     49.7
``tx1_data[246]`` 418.8    492.7   56.0     45.5    287.7    336.6   73.8     50.3
``tx1_data[245]`` 417.0    490.6   58.1     43.7    287.0    335.9   74.5     49.5
``tx1_data[244]`` 416.5    490.1   58.6     43.2    286.7    335.6   74.8     49.3
``tx1_data[243]`` 416.5    490.1   58.6     43.2    286.7    335.6   74.8     49.3
``tx1_data[242]`` 416.8    490.4   58.3     43.5    286.9    335.7   74.7     49.4
``tx1_data[241]`` 416.8    490.5   58.3     43.6    286.8    335.7   74.7     49.4
``tx1_data[240]`` 417.0    490.6   58.1     43.8    286.9    335.8   74.6     49.5
``tx1_data[239]`` 416.4    490.0   58.7     43.1    286.6    335.5   74.9     49.1
``tx1_data[238]`` 417.3    491.2   57.6     44.0    286.9    335.8   74.6     49.4
``tx1_data[237]`` 416.5    490.0   58.7     43.2    286.5    335.3   75.1     49.1
``tx1_data[236]`` 416.8    490.3   58.4     43.5    286.8    335.7   74.7     49.3
``tx1_data[235]`` 416.6    490.2   58.6     43.3    286.7    335.6   74.8     49.2
``tx1_data[234]`` 416.8    490.4   58.3     43.5    286.8    335.7   74.7     49.4
``tx1_data[233]`` 416.6    490.1   58.6     43.3    286.7    335.6   74.8     49.2
``tx1_data[232]`` 416.8    490.4   58.3     43.5    286.9    335.8   74.6     49.4
``tx1_data[231]`` 417.1    490.7   58.0     43.8    287.0    335.8   74.6     49.5
``tx1_data[230]`` 417.0    490.6   58.1     43.7    286.9    335.8   74.6     49.5
``tx1_data[229]`` 417.5    491.4   57.4     44.2    286.9    335.7   74.7     49.4
``tx1_data[228]`` 417.1    490.7   58.0     43.9    286.9    335.6   74.8     49.4
``tx1_data[227]`` 416.9    490.5   58.2     43.6    286.7    335.5   74.9     49.3
``tx1_data[226]`` 416.7    490.2   58.5     43.4    286.6    335.4   75.0     49.2
``tx1_data[225]`` 416.5    490.0   58.7     43.2    286.5    335.2   75.2     49.0
``tx1_data[224]`` 416.9    490.4   58.3     43.6    286.7    335.4   75.0     49.2
``tx1_data[223]`` 416.9    490.4   58.4     43.6    286.6    335.4   75.0     49.2
``tx1_data[222]`` 417.0    490.5   58.2     43.7    286.7    335.4   75.0     49.2
``tx1_data[221]`` 416.8    490.6   58.1     43.5    286.4    335.3   75.1     49.0
``tx1_data[220]`` 418.0    491.5   57.2     44.7    287.2    335.9   74.5     49.7
``tx1_data[219]`` 418.3    491.8   56.9     45.1    287.3    336.1   74.3     49.9
``tx1_data[218]`` 419.3    492.8   55.9     46.0    287.8    336.6   73.8     50.4
``tx1_data[217]`` 420.0    493.4   55.3     46.7    288.1    336.8   73.6     50.7
``tx1_data[216]`` 419.5    493.0   55.7     46.2    288.0    336.7   73.7     50.5
``tx1_data[215]`` 419.6    493.1   55.7     46.3    288.0    336.7   73.7     50.5
``tx1_data[214]`` 420.5    494.0   54.7     47.3    288.5    337.2   73.2     51.0
``tx1_data[213]`` 419.8    493.3   55.4     46.5    288.1    336.9   73.5     50.6
``tx1_data[212]`` 420.1    493.2   55.5     46.8    287.3    335.7   74.7     49.8
``tx1_data[211]`` 418.5    491.4   57.3     45.2    286.7    335.1   75.3     49.3
``tx1_data[210]`` 417.5    490.5   58.2     44.2    286.3    334.6   75.8     48.8
``tx1_data[209]`` 417.2    490.2   58.6     43.9    286.1    334.4   76.0     48.6
``tx1_data[208]`` 417.5    490.5   58.2     44.3    286.3    334.6   75.8     48.8
``tx1_data[207]`` 417.6    490.6   58.1     44.3    286.3    334.6   75.8     48.8
``tx1_data[206]`` 417.1    490.1   58.6     43.8    286.0    334.4   76.0     48.6
``tx1_data[205]`` 417.3    490.2   58.5     44.0    286.1    334.4   76.0     48.6
``tx1_data[204]`` 416.0    488.9   59.8     42.7    285.4    333.7   76.7     47.9
``tx1_data[203]`` 415.5    488.5   60.2     42.3    285.3    333.6   76.8     47.8
``tx1_data[202]`` 417.9    491.1   57.7     44.6    286.2    334.6   75.8     48.8
``tx1_data[201]`` 416.1    489.1   59.6     42.9    285.6    333.9   76.5     48.1
``tx1_data[200]`` 416.2    489.2   59.6     42.9    285.6    334.0   76.4     48.2
``tx1_data[199]`` 416.2    489.2   59.5     42.9    285.6    333.9   76.4     48.2
``tx1_data[198]`` 416.5    489.5   59.3     43.2    285.8    334.1   76.3     48.3
``tx1_data[197]`` 416.2    489.2   59.5     42.9    285.6    334.0   76.4     48.2
``tx1_data[196]`` 416.2    489.5   59.2     42.9    285.2    333.5   76.9     47.7
``tx1_data[195]`` 415.5    488.4   60.3     42.2    284.9    333.2   77.2     47.5
``tx1_data[194]`` 415.1    488.1   60.7     41.9    284.8    333.0   77.4     47.3
``tx1_data[193]`` 415.4    488.3   60.4     42.1    284.9    333.1   77.3     47.4
``tx1_data[192]`` 415.3    488.2   60.6     42.0    284.8    333.0   77.4     47.4
``tx1_data[191]`` 415.5    488.4   60.3     42.2    284.9    333.1   77.3     47.4
``tx1_data[190]`` 415.6    488.5   60.2     42.3    285.0    333.2   77.2     47.5
``tx1_data[189]`` 416.4    489.3   59.4     43.2    285.3    333.5   76.9     47.8
``tx1_data[188]`` 414.5    487.4   61.3     41.3    284.4    332.7   77.7     47.0
``tx1_data[187]`` 415.0    487.8   60.9     41.7    284.5    332.6   77.8     47.0
``tx1_data[186]`` 415.4    488.2   60.5     42.1    284.8    333.1   77.3     47.4
``tx1_data[185]`` 415.9    488.8   59.9     42.6    285.1    333.2   77.2     47.6
``tx1_data[184]`` 418.7    491.7   57.1     45.4    286.2    334.4   76.0     48.7
``tx1_data[183]`` 415.7    488.6   60.1     42.5    285.0    333.2   77.2     47.6
``tx1_data[182]`` 415.7    488.6   60.2     42.4    285.0    333.2   77.2     47.6
``tx1_data[181]`` 415.8    488.7   60.0     42.5    285.0    333.2   77.2     47.6
``tx1_data[180]`` 416.2    489.2   59.6     43.0    285.3    333.5   76.9     47.8
``tx1_data[179]`` 415.8    488.7   60.1     42.5    284.5    332.5   77.9     47.0
``tx1_data[178]`` 414.4    487.0   61.8     41.1    284.0    331.9   78.5     46.5
``tx1_data[177]`` 414.6    487.1   61.6     41.3    284.0    331.9   78.5     46.5
``tx1_data[176]`` 414.7    487.3   61.4     41.5    284.1    332.0   78.4     46.6
``tx1_data[175]`` 414.5    487.1   61.6     41.2    283.9    331.9   78.5     46.5
``tx1_data[174]`` 415.2    487.8   60.9     41.9    284.3    332.1   78.3     46.8
``tx1_data[173]`` 415.3    487.9   60.8     42.1    284.3    332.1   78.3     46.8
``tx1_data[172]`` 414.6    487.2   61.5     41.4    284.0    331.9   78.5     46.6
``tx1_data[171]`` 415.5    488.0   60.8     42.2    284.2    332.0   78.4     46.8
``tx1_data[170]`` 415.7    488.2   60.5     42.4    284.5    332.3   78.1     47.0
``tx1_data[169]`` 415.1    487.7   61.1     41.8    284.2    332.1   78.3     46.7
``tx1_data[168]`` 414.6    487.1   61.6     41.3    284.0    331.9   78.5     46.5
``tx1_data[167]`` 414.7    487.2   61.5     41.4    284.0    331.9   78.5     46.6
``tx1_data[166]`` 416.4    489.0   59.8     43.1    284.9    332.8   77.6     47.5
``tx1_data[165]`` 417.7    490.4   58.4     44.4    285.2    333.2   77.2     47.8
``tx1_data[164]`` 415.9    488.5   60.2     42.7    284.7    332.5   77.9     47.2
``tx1_data[163]`` 415.8    488.7   60.1     42.5    284.2    332.1   78.3     46.8
``tx1_data[162]`` 415.3    487.9   60.8     42.0    284.1    332.0   78.4     46.7
``tx1_data[161]`` 415.2    487.8   60.9     41.9    284.1    331.9   78.5     46.6
``tx1_data[160]`` 415.5    488.2   60.5     42.3    284.3    332.1   78.3     46.8
``tx1_data[159]`` 415.0    487.6   61.1     41.7    283.9    331.7   78.7     46.5
``tx1_data[158]`` 414.8    487.5   61.3     41.6    283.9    331.7   78.7     46.4
``tx1_data[157]`` 414.6    487.2   61.5     41.3    283.7    331.5   78.9     46.3
``tx1_data[156]`` 414.6    487.2   61.5     41.3    283.7    331.5   78.9     46.3
``tx1_data[155]`` 415.3    487.9   60.8     42.0    284.0    331.8   78.5     46.6
``tx1_data[154]`` 415.9    488.5   60.3     42.6    284.3    332.1   78.3     46.9
``tx1_data[153]`` 416.1    488.7   60.0     42.8    284.4    332.2   78.2     47.0
``tx1_data[152]`` 415.7    488.3   60.4     42.4    284.3    332.2   78.2     46.9
``tx1_data[151]`` 414.9    487.4   61.3     41.6    283.9    331.8   78.6     46.4
``tx1_data[150]`` 415.7    488.3   60.4     42.5    284.3    332.2   78.2     46.9
``tx1_data[149]`` 414.8    487.4   61.4     41.5    283.9    331.8   78.6     46.4
``tx1_data[148]`` 415.7    488.3   60.4     42.5    284.4    332.3   78.1     46.9
``tx1_data[147]`` 421.9    494.5   54.2     48.6    287.0    334.8   75.6     49.6
``tx1_data[146]`` 413.6    485.6   63.1     40.4    281.5    328.8   81.6     44.0
``tx1_data[145]`` 412.3    483.9   64.8     39.0    281.0    328.2   82.2     43.5
``tx1_data[144]`` 411.3    483.0   65.8     38.1    280.5    327.8   82.6     43.1
``tx1_data[143]`` 411.5    483.1   65.6     38.3    280.6    327.8   82.6     43.1
``tx1_data[142]`` 411.5    483.0   65.7     38.2    280.6    327.8   82.6     43.1
``tx1_data[141]`` 411.8    483.4   65.3     38.5    280.7    327.9   82.5     43.2
``tx1_data[140]`` 412.1    483.7   65.0     38.8    280.8    328.0   82.4     43.4
``tx1_data[139]`` 411.6    483.2   65.6     38.3    280.6    327.7   82.7     43.1
``tx1_data[138]`` 413.1    484.8   64.0     39.9    281.4    328.7   81.7     44.0
``tx1_data[137]`` 412.2    483.8   64.9     39.0    280.9    328.1   82.3     43.4
``tx1_data[136]`` 412.6    484.3   64.4     39.3    281.1    328.3   82.1     43.7
``tx1_data[135]`` 411.7    483.4   65.3     38.4    280.7    327.9   82.5     43.3
``tx1_data[134]`` 411.6    483.3   65.4     38.4    280.7    327.9   82.5     43.3
``tx1_data[133]`` 411.7    483.3   65.4     38.4    280.7    327.9   82.5     43.2
``tx1_data[132]`` 411.9    483.5   65.2     38.6    280.9    328.1   82.3     43.4
``tx1_data[131]`` 412.5    484.1   64.6     39.2    281.1    328.4   82.0     43.7
``tx1_data[130]`` 417.0    490.5   66.3     51.8    285.2    333.5   82.0     52.9
``tx1_data[129]`` 419.3    493.0   63.9     54.1    286.2    334.5   81.0     53.8
``tx1_data[128]`` 417.0    490.4   66.4     51.8    285.1    333.4   82.1     52.8
``tx1_data[127]`` 417.3    490.8   66.1     52.1    285.3    333.5   82.0     52.9
``tx1_data[126]`` 417.5    491.0   65.9     52.4    285.4    333.5   82.0     53.0
``tx1_data[125]`` 416.9    490.3   66.5     51.7    285.0    333.2   82.3     52.7
``tx1_data[124]`` 416.9    490.3   66.5     51.7    284.9    333.1   82.4     52.6
``tx1_data[123]`` 417.2    490.6   66.2     52.0    285.1    333.2   82.3     52.8
``tx1_data[122]`` 417.0    490.4   66.4     51.9    285.0    333.1   82.4     52.6
``tx1_data[121]`` 417.6    491.0   65.8     52.4    285.3    333.5   82.0     53.0
``tx1_data[120]`` 417.1    490.5   66.3     51.9    285.1    333.2   82.3     52.7
``tx1_data[119]`` 417.6    491.0   65.9     52.4    285.3    333.4   82.1     53.0
``tx1_data[118]`` 417.1    490.6   66.3     52.0    285.1    333.2   82.2     52.7
``tx1_data[117]`` 416.4    489.8   67.0     51.2    284.8    333.0   82.5     52.4
``tx1_data[116]`` 417.1    490.5   66.3     51.9    285.1    333.2   82.2     52.7
``tx1_data[115]`` 416.8    490.3   66.5     51.7    285.0    333.2   82.3     52.7
``tx1_data[114]`` 415.6    488.5   60.2     42.4    285.2    333.4   77.0     47.7
``tx1_data[113]`` 415.7    488.6   60.2     42.4    285.2    333.5   76.9     47.8
``tx1_data[112]`` 416.6    489.5   59.2     43.3    285.6    333.8   76.6     48.2
``tx1_data[111]`` 417.2    490.3   58.4     43.9    285.8    334.1   76.3     48.4
``tx1_data[110]`` 416.7    489.5   59.2     43.4    285.6    333.8   76.6     48.2
``tx1_data[109]`` 416.7    489.6   59.1     43.4    285.7    333.8   76.6     48.2
``tx1_data[108]`` 416.6    489.5   59.3     43.3    285.6    333.7   76.7     48.1
``tx1_data[107]`` 415.9    488.8   59.9     42.6    285.3    333.5   76.9     47.8
``tx1_data[106]`` 416.3    489.2   59.5     43.1    285.4    333.6   76.8     48.0
``tx1_data[105]`` 416.4    489.3   59.5     43.2    285.5    333.6   76.8     48.0
``tx1_data[104]`` 416.7    489.5   59.3     43.4    285.5    333.6   76.8     48.1
``tx1_data[103]`` 416.6    489.4   59.3     43.4    285.5    333.6   76.8     48.0
``tx1_data[102]`` 416.1    488.9   59.8     42.8    285.2    333.3   77.1     47.8
``tx1_data[101]`` 416.7    489.4   59.3     43.4    285.5    333.5   76.9     48.0
``tx1_data[100]`` 416.0    488.8   59.9     42.7    285.2    333.3   77.1     47.7
``tx1_data[99]``  416.7    489.4   59.3     43.4    285.5    333.6   76.8     48.0
``tx1_data[98]``  417.8    491.1   57.6     44.5    286.8    335.3   75.1     49.4
``tx1_data[97]``  417.4    490.7   58.0     44.1    286.6    335.2   75.2     49.2
``tx1_data[96]``  417.1    490.4   58.3     43.8    286.5    335.0   75.4     49.0
``tx1_data[95]``  417.5    490.9   57.8     44.3    286.7    335.2   75.2     49.2
``tx1_data[94]``  417.3    490.6   58.2     44.0    286.5    335.0   75.4     49.0
``tx1_data[93]``  416.9    490.2   58.5     43.6    286.4    334.9   75.5     48.9
``tx1_data[92]``  416.3    489.8   58.9     43.0    285.9    334.5   75.9     48.4
``tx1_data[91]``  416.4    489.6   59.1     43.1    286.1    334.6   75.8     48.6
``tx1_data[90]``  415.9    489.1   59.7     42.6    285.7    334.2   76.2     48.2
``tx1_data[89]``  416.4    489.7   59.1     43.1    286.1    334.6   75.8     48.6
``tx1_data[88]``  417.8    491.1   57.7     44.5    286.8    335.4   75.0     49.4
``tx1_data[87]``  418.7    492.0   56.8     45.4    287.2    335.7   74.7     49.7
``tx1_data[86]``  417.3    490.6   58.1     44.0    286.6    335.1   75.3     49.1
``tx1_data[85]``  417.3    490.6   58.1     44.0    286.6    335.1   75.3     49.1
``tx1_data[84]``  416.6    489.9   58.8     43.3    286.2    334.8   75.6     48.8
``tx1_data[83]``  417.3    490.7   58.0     44.1    286.7    335.2   75.2     49.2
``tx1_data[82]``  416.6    489.9   58.8     43.3    286.3    334.9   75.5     48.8
``tx1_data[81]``  418.8    492.4   56.3     45.5    288.0    336.8   73.6     50.6
``tx1_data[80]``  417.8    491.4   57.3     44.6    287.5    336.4   74.0     50.1
``tx1_data[79]``  418.7    492.3   56.4     45.4    288.0    336.8   73.6     50.5
``tx1_data[78]``  417.7    491.3   57.5     44.4    287.5    336.4   74.0     50.0
``tx1_data[77]``  417.6    491.2   57.5     44.3    287.5    336.5   73.9     50.1
``tx1_data[76]``  419.9    493.7   55.0     46.6    288.4    337.3   73.1     50.9
``tx1_data[75]``  418.0    491.7   57.0     44.8    287.8    336.8   73.6     50.4
``tx1_data[74]``  418.1    491.7   57.0     44.8    287.8    336.7   73.7     50.3
``tx1_data[73]``  417.6    491.2   57.5     44.3    287.6    336.6   73.8     50.2
``tx1_data[72]``  418.0    491.7   57.0     44.7    287.8    336.8   73.6     50.3
``tx1_data[71]``  417.9    491.6   57.1     44.6    287.8    336.8   73.6     50.4
``tx1_data[70]``  418.0    491.7   57.0     44.7    287.8    336.8   73.6     50.4
``tx1_data[69]``  418.3    492.0   56.8     45.0    288.0    337.0   73.4     50.5
``tx1_data[68]``  418.6    492.3   56.4     45.3    288.2    337.1   73.3     50.7
``tx1_data[67]``  417.9    491.6   57.2     44.6    287.9    336.9   73.5     50.4
``tx1_data[66]``  418.7    492.4   56.3     45.4    288.2    337.1   73.3     50.7
``tx1_data[65]``  420.2    494.5   54.2     46.9    289.8    339.1   71.3     52.3
``tx1_data[64]``  420.5    494.8   53.9     47.2    289.9    339.2   71.2     52.4
``tx1_data[63]``  419.9    494.2   54.5     46.6    289.6    339.0   71.4     52.2
``tx1_data[62]``  420.1    494.4   54.3     46.8    289.7    339.0   71.4     52.2
``tx1_data[61]``  419.9    494.2   54.6     46.6    289.6    338.9   71.5     52.1
``tx1_data[60]``  420.2    494.5   54.3     46.9    289.7    339.0   71.4     52.2
``tx1_data[59]``  419.8    494.1   54.6     46.5    289.5    338.9   71.5     52.1
``tx1_data[58]``  423.2    497.3   51.4     50.0    290.9    340.2   70.2     53.5
``tx1_data[57]``  419.8    494.0   54.7     46.5    289.5    338.8   71.6     52.0
``tx1_data[56]``  419.6    493.8   54.9     46.3    289.3    338.6   71.8     51.8
``tx1_data[55]``  420.4    494.7   54.1     47.2    289.7    338.9   71.5     52.2
``tx1_data[54]``  419.8    494.0   54.7     46.6    289.3    338.6   71.8     51.9
``tx1_data[53]``  420.4    494.6   54.1     47.1    289.7    338.9   71.5     52.2
``tx1_data[52]``  420.2    494.4   54.3     46.9    289.5    338.8   71.6     52.1
``tx1_data[51]``  420.3    494.5   54.2     47.0    289.6    339.0   71.4     52.2
``tx1_data[50]``  419.7    493.9   54.9     46.4    289.3    338.6   71.8     51.9
``tx1_data[49]``  419.2    493.4   55.3     45.9    289.2    338.5   71.9     51.7
``tx1_data[48]``  420.7    495.1   53.7     47.5    289.7    339.1   71.3     52.2
``tx1_data[47]``  419.8    493.9   54.8     46.5    289.4    338.7   71.7     52.0
``tx1_data[46]``  419.2    493.3   55.4     46.0    289.1    338.5   71.9     51.7
``tx1_data[45]``  419.0    493.1   55.7     45.7    289.0    338.4   72.0     51.6
``tx1_data[44]``  418.4    492.5   56.3     45.2    288.7    338.1   72.3     51.3
``tx1_data[43]``  418.9    492.9   55.8     45.6    289.0    338.3   72.1     51.5
``tx1_data[42]``  419.1    493.2   55.5     45.9    289.0    338.3   72.1     51.6
``tx1_data[41]``  423.7    497.6   51.1     50.5    291.1    340.2   70.2     53.6
``tx1_data[40]``  419.2    493.3   55.4     46.0    289.1    338.4   72.0     51.6
``tx1_data[39]``  420.1    494.1   54.6     46.8    289.5    338.9   71.5     52.1
``tx1_data[38]``  419.0    493.0   55.7     45.7    289.0    338.4   72.0     51.6
``tx1_data[37]``  420.6    494.7   54.1     47.3    289.8    339.2   71.2     52.4
``tx1_data[36]``  419.2    493.3   55.5     45.9    289.2    338.5   71.9     51.7
``tx1_data[35]``  418.7    492.8   56.0     45.4    288.9    338.3   72.1     51.5
``tx1_data[34]``  418.6    492.6   56.1     45.3    288.8    338.2   72.2     51.4
``tx1_data[33]``  418.9    493.0   55.7     45.7    289.1    338.4   72.0     51.6
``tx1_data[32]``  420.8    495.7   53.0     47.5    290.4    340.1   70.3     52.9
``tx1_data[31]``  420.3    494.9   53.8     47.0    290.3    340.0   70.4     52.9
``tx1_data[30]``  420.8    495.4   53.4     47.5    290.5    340.1   70.3     53.0
``tx1_data[29]``  420.4    495.0   53.8     47.1    290.3    340.0   70.4     52.9
``tx1_data[28]``  420.1    494.6   54.1     46.8    290.1    339.8   70.6     52.7
``tx1_data[27]``  421.5    496.0   52.7     48.2    290.8    340.4   70.0     53.4
``tx1_data[26]``  420.9    495.5   53.3     47.6    290.5    340.1   70.3     53.0
``tx1_data[25]``  419.3    493.8   55.0     46.0    289.7    339.4   71.0     52.3
``tx1_data[24]``  419.9    494.4   54.3     46.7    290.0    339.5   70.9     52.5
``tx1_data[23]``  418.0    492.7   56.1     44.7    288.9    338.7   71.7     51.5
``tx1_data[22]``  420.4    494.7   54.0     47.1    289.8    339.2   71.2     52.4
``tx1_data[21]``  419.5    493.9   54.8     46.2    289.8    339.4   71.0     52.3
``tx1_data[20]``  420.1    494.6   54.2     46.8    290.0    339.6   70.8     52.6
``tx1_data[19]``  419.9    494.4   54.3     46.6    290.0    339.6   70.8     52.5
``tx1_data[18]``  419.9    494.4   54.3     46.7    290.0    339.6   70.8     52.5
``tx1_data[17]``  420.0    494.5   54.3     46.7    290.0    339.6   70.8     52.6
``tx1_data[16]``  420.1    494.6   54.1     46.8    290.1    339.6   70.8     52.6
``tx1_data[15]``  420.3    495.1   53.7     47.0    290.2    339.9   70.5     52.7
``tx1_data[14]``  420.1    494.6   54.1     46.9    290.2    339.8   70.6     52.7
``tx1_data[13]``  419.6    494.1   54.7     46.4    290.0    339.6   70.8     52.5
``tx1_data[12]``  420.2    494.6   54.1     46.9    290.2    339.9   70.5     52.8
``tx1_data[11]``  423.5    497.9   50.8     50.3    291.8    341.4   69.0     54.3
``tx1_data[10]``  423.5    497.8   50.9     50.2    291.7    341.3   69.1     54.3
``tx1_data[9]``   423.7    498.0   50.7     50.4    291.9    341.5   68.9     54.4
``tx1_data[8]``   422.6    497.0   51.7     49.3    291.3    340.9   69.5     53.9
``tx1_data[7]``   421.7    496.1   52.6     48.4    290.9    340.4   70.0     53.4
``tx1_data[6]``   421.2    495.6   53.2     47.9    290.6    340.2   70.2     53.1
``tx1_data[5]``   420.4    495.0   53.7     47.2    289.9    339.5   70.9     52.5
``tx1_data[4]``   420.3    494.7   54.1     47.0    290.2    339.8   70.6     52.8
``tx1_data[3]``   420.1    494.5   54.2     46.8    290.1    339.7   70.7     52.7
``tx1_data[2]``   420.7    495.1   53.6     47.4    290.4    339.9   70.5     52.9
``tx1_data[1]``   420.1    494.5   54.3     46.8    290.1    339.7   70.7     52.7
``tx1_data[0]``   420.8    495.2   53.6     47.5    290.4    340.0   70.4     52.9
``tx1_ctrl[7]``   418.2    492.3   56.4     44.9    287.5    336.6   73.8     50.1
``tx1_ctrl[6]``   417.6    491.3   57.4     44.3    287.4    336.3   74.0     50.0
``tx1_ctrl[5]``   417.0    490.8   58.0     43.7    287.1    336.1   74.3     49.7
``tx1_ctrl[4]``   417.6    491.3   57.4     44.3    287.4    336.3   74.1     49.9
``tx1_ctrl[3]``   417.1    490.9   57.9     43.9    287.1    336.1   74.3     49.7
``tx1_ctrl[2]``   417.6    491.4   57.3     44.4    287.4    336.3   74.1     49.9
``tx1_ctrl[1]``   421.1    494.9   53.8     47.8    288.7    337.6   72.8     51.2
``tx1_ctrl[0]``   417.3    491.0   57.7     44.0    287.2    336.1   74.3     49.7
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
RX0  SS     153.4            160.0               6.6  312.8       168.2
RX0  FF     81.2             88.0                6.8  295.8       217.9
RX1  SS     141.8            147.7               5.8  301.3       180.0
RX1  FF     76.9             83.2                6.3  291.4       222.5
==== ====== ================ =================== ==== =========== ==========

3.1 RX lane 0
-------------

The capture register, insertion and window slacks of each pin of RX lane 0
are given below in ps.

================= =============================================== ============ ======== ======= ============ ======== =======
Pin               Capture clock pin                               SS insertion SS setup SS hold FF insertion FF setup FF hold
================= =============================================== ============ ======== ======= ============ ======== =======
``rx0_data[255]`` ``u_rx_lane0.capture_data_q[255]$_DFF_P_/CLK``  159.9        334.7    168.2   87.9         308.0    218.0
``rx0_data[254]`` ``u_rx_lane0.capture_data_q[254]$_DFF_P_/CLK``  159.8        334.4    168.5   87.8         307.9    218.1
``rx0_data[253]`` ``u_rx_lane0.capture_data_q[253]$_DFF_P_/CLK``  159.9        334.5    168.4   87.9         308.0    218.0
``rx0_data[252]`` ``u_rx_lane0.capture_data_q[252]$_DFF_P_/CLK``  159.9        334.3    168.5   87.9         307.9    218.0
``rx0_data[251]`` ``u_rx_lane0.capture_data_q[251]$_DFF_P_/CLK``  160.0        334.6    168.3   87.9         308.1    217.9
``rx0_data[250]`` ``u_rx_lane0.capture_data_q[250]$_DFF_P_/CLK``  160.0        334.2    168.5   88.0         307.9    218.0
``rx0_data[249]`` ``u_rx_lane0.capture_data_q[249]$_DFF_P_/CLK``  160.0        334.5    168.3   88.0         308.1    217.9
``rx0_data[248]`` ``u_rx_lane0.capture_data_q[248]$_DFF_P_/CLK``  160.0        334.3    168.5   88.0         308.0    218.0
``rx0_data[247]`` ``u_rx_lane0.capture_data_q[247]$_DFF_P_/CLK``  160.0        334.6    168.2   88.0         308.1    217.9
``rx0_data[246]`` ``u_rx_lane0.capture_data_q[246]$_DFF_P_/CLK``  159.0        333.5    169.5   87.2         307.3    218.9
``rx0_data[245]`` ``u_rx_lane0.capture_data_q[245]$_DFF_P_/CLK``  159.0        333.3    169.7   87.2         307.2    218.9
``rx0_data[244]`` ``u_rx_lane0.capture_data_q[244]$_DFF_P_/CLK``  159.0        333.0    169.9   87.2         307.0    219.1
``rx0_data[243]`` ``u_rx_lane0.capture_data_q[243]$_DFF_P_/CLK``  159.1        332.7    170.1   87.3         306.9    219.1
``rx0_data[242]`` ``u_rx_lane0.capture_data_q[242]$_DFF_P_/CLK``  158.9        333.2    169.8   87.1         307.1    219.1
``rx0_data[241]`` ``u_rx_lane0.capture_data_q[241]$_DFF_P_/CLK``  159.1        332.8    170.0   87.3         307.0    219.1
``rx0_data[240]`` ``u_rx_lane0.capture_data_q[240]$_DFF_P_/CLK``  158.9        332.9    170.0   87.1         307.0    219.2
``rx0_data[239]`` ``u_rx_lane0.capture_data_q[239]$_DFF_P_/CLK``  158.9        333.2    169.8   87.1         307.1    219.1
``rx0_data[238]`` ``u_rx_lane0.capture_data_q[238]$_DFF_P_/CLK``  158.8        333.0    170.0   87.0         307.0    219.2
``rx0_data[237]`` ``u_rx_lane0.capture_data_q[237]$_DFF_P_/CLK``  158.8        333.3    169.7   86.9         307.1    219.1
``rx0_data[236]`` ``u_rx_lane0.capture_data_q[236]$_DFF_P_/CLK``  158.6        333.0    170.1   86.7         306.8    219.4
``rx0_data[235]`` ``u_rx_lane0.capture_data_q[235]$_DFF_P_/CLK``  158.7        333.5    169.6   86.9         307.1    219.1
``rx0_data[234]`` ``u_rx_lane0.capture_data_q[234]$_DFF_P_/CLK``  158.8        333.1    169.9   86.9         307.0    219.2
``rx0_data[233]`` ``u_rx_lane0.capture_data_q[233]$_DFF_P_/CLK``  158.8        332.8    170.1   86.9         306.9    219.3
``rx0_data[232]`` ``u_rx_lane0.capture_data_q[232]$_DFF_P_/CLK``  158.8        333.0    170.0   87.0         307.0    219.3
``rx0_data[231]`` ``u_rx_lane0.capture_data_q[231]$_DFF_P_/CLK``  158.8        333.0    170.0   87.0         306.9    219.3
``rx0_data[230]`` ``u_rx_lane0.capture_data_q[230]$_DFF_P_/CLK``  158.8        333.4    169.7   86.9         307.0    219.2
``rx0_data[229]`` ``u_rx_lane0.capture_data_q[229]$_DFF_P_/CLK``  158.9        332.8    170.1   86.9         306.7    219.4
``rx0_data[228]`` ``u_rx_lane0.capture_data_q[228]$_DFF_P_/CLK``  158.9        333.4    169.6   86.9         307.1    219.1
``rx0_data[227]`` ``u_rx_lane0.capture_data_q[227]$_DFF_P_/CLK``  158.8        333.8    169.3   86.8         307.2    219.1
``rx0_data[226]`` ``u_rx_lane0.capture_data_q[226]$_DFF_P_/CLK``  158.8        333.4    169.7   86.8         307.0    219.2
``rx0_data[225]`` ``u_rx_lane0.capture_data_q[225]$_DFF_P_/CLK``  158.6        333.6    169.5   86.6         307.0    219.3
``rx0_data[224]`` ``u_rx_lane0.capture_data_q[224]$_DFF_P_/CLK``  158.8        333.4    169.6   86.9         307.0    219.2
``rx0_data[223]`` ``u_rx_lane0.capture_data_q[223]$_DFF_P_/CLK``  158.9        333.6    169.4   87.0         307.2    219.0
``rx0_data[222]`` ``u_rx_lane0.capture_data_q[222]$_DFF_P_/CLK``  159.0        333.4    169.6   87.0         307.1    219.1
``rx0_data[221]`` ``u_rx_lane0.capture_data_q[221]$_DFF_P_/CLK``  159.0        333.3    169.6   87.0         307.1    219.1
``rx0_data[220]`` ``u_rx_lane0.capture_data_q[220]$_DFF_P_/CLK``  159.0        333.5    169.5   87.1         307.2    219.0
``rx0_data[219]`` ``u_rx_lane0.capture_data_q[219]$_DFF_P_/CLK``  159.1        333.4    169.5   87.1         307.2    219.0
``rx0_data[218]`` ``u_rx_lane0.capture_data_q[218]$_DFF_P_/CLK``  159.1        333.7    169.3   87.1         307.3    218.8
``rx0_data[217]`` ``u_rx_lane0.capture_data_q[217]$_DFF_P_/CLK``  159.1        333.9    169.1   87.2         307.4    218.8
``rx0_data[216]`` ``u_rx_lane0.capture_data_q[216]$_DFF_P_/CLK``  159.1        333.7    169.2   87.2         307.3    218.8
``rx0_data[215]`` ``u_rx_lane0.capture_data_q[215]$_DFF_P_/CLK``  159.1        333.9    169.1   87.2         307.4    218.7
``rx0_data[214]`` ``u_rx_lane0.capture_data_q[214]$_DFF_P_/CLK``  159.1        333.5    169.4   87.2         307.2    218.9
``rx0_data[213]`` ``u_rx_lane0.capture_data_q[213]$_DFF_P_/CLK``  158.0        332.7    170.5   86.2         306.4    220.0
``rx0_data[212]`` ``u_rx_lane0.capture_data_q[212]$_DFF_P_/CLK``  158.0        332.7    170.6   86.1         306.4    220.0
``rx0_data[211]`` ``u_rx_lane0.capture_data_q[211]$_DFF_P_/CLK``  158.0        332.8    170.5   86.1         306.4    220.0
``rx0_data[210]`` ``u_rx_lane0.capture_data_q[210]$_DFF_P_/CLK``  158.0        332.6    170.6   86.1         306.3    220.0
``rx0_data[209]`` ``u_rx_lane0.capture_data_q[209]$_DFF_P_/CLK``  158.0        332.8    170.5   86.1         306.4    220.0
``rx0_data[208]`` ``u_rx_lane0.capture_data_q[208]$_DFF_P_/CLK``  158.0        332.7    170.5   86.1         306.3    220.0
``rx0_data[207]`` ``u_rx_lane0.capture_data_q[207]$_DFF_P_/CLK``  157.9        332.8    170.5   86.0         306.4    220.0
``rx0_data[206]`` ``u_rx_lane0.capture_data_q[206]$_DFF_P_/CLK``  157.9        332.6    170.7   86.0         306.2    220.2
``rx0_data[205]`` ``u_rx_lane0.capture_data_q[205]$_DFF_P_/CLK``  157.8        332.7    170.6   85.9         306.3    220.2
``rx0_data[204]`` ``u_rx_lane0.capture_data_q[204]$_DFF_P_/CLK``  157.7        332.3    171.0   85.7         305.9    220.5
``rx0_data[203]`` ``u_rx_lane0.capture_data_q[203]$_DFF_P_/CLK``  157.8        332.8    170.5   85.9         306.3    220.1
``rx0_data[202]`` ``u_rx_lane0.capture_data_q[202]$_DFF_P_/CLK``  157.9        332.5    170.7   86.0         306.2    220.2
``rx0_data[201]`` ``u_rx_lane0.capture_data_q[201]$_DFF_P_/CLK``  157.9        332.8    170.5   86.0         306.3    220.1
``rx0_data[200]`` ``u_rx_lane0.capture_data_q[200]$_DFF_P_/CLK``  157.9        332.6    170.7   86.0         306.3    220.1
``rx0_data[199]`` ``u_rx_lane0.capture_data_q[199]$_DFF_P_/CLK``  157.9        332.6    170.7   86.0         306.3    220.1
``rx0_data[198]`` ``u_rx_lane0.capture_data_q[198]$_DFF_P_/CLK``  157.9        332.4    170.8   86.0         306.2    220.2
``rx0_data[197]`` ``u_rx_lane0.capture_data_q[197]$_DFF_P_/CLK``  157.7        332.8    170.6   85.6         306.1    220.3
``rx0_data[196]`` ``u_rx_lane0.capture_data_q[196]$_DFF_P_/CLK``  157.7        332.3    171.0   85.6         305.9    220.5
``rx0_data[195]`` ``u_rx_lane0.capture_data_q[195]$_DFF_P_/CLK``  157.7        332.4    170.9   85.6         305.9    220.5
``rx0_data[194]`` ``u_rx_lane0.capture_data_q[194]$_DFF_P_/CLK``  157.7        332.6    170.7   85.6         306.0    220.4
``rx0_data[193]`` ``u_rx_lane0.capture_data_q[193]$_DFF_P_/CLK``  157.6        332.5    170.9   85.6         305.9    220.5
``rx0_data[192]`` ``u_rx_lane0.capture_data_q[192]$_DFF_P_/CLK``  157.6        332.4    170.9   85.6         305.9    220.5
``rx0_data[191]`` ``u_rx_lane0.capture_data_q[191]$_DFF_P_/CLK``  157.6        332.3    171.0   85.5         305.8    220.6
``rx0_data[190]`` ``u_rx_lane0.capture_data_q[190]$_DFF_P_/CLK``  157.6        332.1    171.2   85.5         305.8    220.7
``rx0_data[189]`` ``u_rx_lane0.capture_data_q[189]$_DFF_P_/CLK``  157.5        332.6    170.8   85.4         305.9    220.5
``rx0_data[188]`` ``u_rx_lane0.capture_data_q[188]$_DFF_P_/CLK``  157.5        332.3    171.1   85.4         305.8    220.7
``rx0_data[187]`` ``u_rx_lane0.capture_data_q[187]$_DFF_P_/CLK``  157.4        332.4    171.0   85.3         305.8    220.7
``rx0_data[186]`` ``u_rx_lane0.capture_data_q[186]$_DFF_P_/CLK``  157.2        332.1    171.4   85.0         305.5    221.0
``rx0_data[185]`` ``u_rx_lane0.capture_data_q[185]$_DFF_P_/CLK``  157.4        332.4    171.0   85.3         305.7    220.7
``rx0_data[184]`` ``u_rx_lane0.capture_data_q[184]$_DFF_P_/CLK``  157.4        332.5    171.0   85.3         305.8    220.7
``rx0_data[183]`` ``u_rx_lane0.capture_data_q[183]$_DFF_P_/CLK``  157.4        332.5    170.9   85.3         305.8    220.7
``rx0_data[182]`` ``u_rx_lane0.capture_data_q[182]$_DFF_P_/CLK``  157.4        332.5    170.9   85.3         305.8    220.7
``rx0_data[181]`` ``u_rx_lane0.capture_data_q[181]$_DFF_P_/CLK``  157.4        332.6    170.8   85.3         305.9    220.6
``rx0_data[180]`` ``u_rx_lane0.capture_data_q[180]$_DFF_P_/CLK``  156.6        331.8    171.8   84.5         305.1    221.5
``rx0_data[179]`` ``u_rx_lane0.capture_data_q[179]$_DFF_P_/CLK``  156.6        331.8    171.9   84.5         305.1    221.6
``rx0_data[178]`` ``u_rx_lane0.capture_data_q[178]$_DFF_P_/CLK``  156.5        331.8    171.9   84.5         305.1    221.6
``rx0_data[177]`` ``u_rx_lane0.capture_data_q[177]$_DFF_P_/CLK``  156.5        331.8    171.9   84.4         305.1    221.6
``rx0_data[176]`` ``u_rx_lane0.capture_data_q[176]$_DFF_P_/CLK``  156.5        331.4    172.2   84.4         304.9    221.8
``rx0_data[175]`` ``u_rx_lane0.capture_data_q[175]$_DFF_P_/CLK``  156.5        331.7    172.0   84.4         305.0    221.7
``rx0_data[174]`` ``u_rx_lane0.capture_data_q[174]$_DFF_P_/CLK``  156.5        331.5    172.2   84.4         304.9    221.8
``rx0_data[173]`` ``u_rx_lane0.capture_data_q[173]$_DFF_P_/CLK``  156.4        331.5    172.2   84.3         304.9    221.8
``rx0_data[172]`` ``u_rx_lane0.capture_data_q[172]$_DFF_P_/CLK``  156.5        331.2    172.4   84.4         304.8    221.9
``rx0_data[171]`` ``u_rx_lane0.capture_data_q[171]$_DFF_P_/CLK``  156.3        330.6    172.9   84.2         304.5    222.2
``rx0_data[170]`` ``u_rx_lane0.capture_data_q[170]$_DFF_P_/CLK``  156.3        331.3    172.4   84.2         304.8    222.0
``rx0_data[169]`` ``u_rx_lane0.capture_data_q[169]$_DFF_P_/CLK``  156.1        331.4    172.4   83.9         304.7    222.2
``rx0_data[168]`` ``u_rx_lane0.capture_data_q[168]$_DFF_P_/CLK``  156.3        331.2    172.5   84.1         304.7    222.1
``rx0_data[167]`` ``u_rx_lane0.capture_data_q[167]$_DFF_P_/CLK``  156.3        331.3    172.4   84.2         304.7    222.1
``rx0_data[166]`` ``u_rx_lane0.capture_data_q[166]$_DFF_P_/CLK``  156.3        331.2    172.5   84.2         304.7    222.1
``rx0_data[165]`` ``u_rx_lane0.capture_data_q[165]$_DFF_P_/CLK``  156.3        331.1    172.5   84.2         304.7    222.1
``rx0_data[164]`` ``u_rx_lane0.capture_data_q[164]$_DFF_P_/CLK``  155.8        330.3    173.3   83.6         304.0    222.8
``rx0_data[163]`` ``u_rx_lane0.capture_data_q[163]$_DFF_P_/CLK``  155.8        330.5    173.2   83.6         304.0    222.8
``rx0_data[162]`` ``u_rx_lane0.capture_data_q[162]$_DFF_P_/CLK``  155.8        330.6    173.1   83.6         304.1    222.7
``rx0_data[161]`` ``u_rx_lane0.capture_data_q[161]$_DFF_P_/CLK``  155.9        331.0    172.8   83.6         304.3    222.5
``rx0_data[160]`` ``u_rx_lane0.capture_data_q[160]$_DFF_P_/CLK``  155.8        330.3    173.3   83.5         303.9    222.9
``rx0_data[159]`` ``u_rx_lane0.capture_data_q[159]$_DFF_P_/CLK``  155.8        330.7    173.1   83.5         304.1    222.8
``rx0_data[158]`` ``u_rx_lane0.capture_data_q[158]$_DFF_P_/CLK``  155.7        330.5    173.2   83.5         304.0    222.8
``rx0_data[157]`` ``u_rx_lane0.capture_data_q[157]$_DFF_P_/CLK``  155.7        330.4    173.3   83.4         303.9    222.9
``rx0_data[156]`` ``u_rx_lane0.capture_data_q[156]$_DFF_P_/CLK``  155.7        330.4    173.3   83.4         304.0    222.9
``rx0_data[155]`` ``u_rx_lane0.capture_data_q[155]$_DFF_P_/CLK``  155.5        330.3    173.5   83.2         303.8    223.2
``rx0_data[154]`` ``u_rx_lane0.capture_data_q[154]$_DFF_P_/CLK``  155.7        330.7    173.1   83.4         304.1    222.8
``rx0_data[153]`` ``u_rx_lane0.capture_data_q[153]$_DFF_P_/CLK``  155.7        330.7    173.1   83.4         304.0    222.8
``rx0_data[152]`` ``u_rx_lane0.capture_data_q[152]$_DFF_P_/CLK``  155.7        330.9    172.9   83.4         304.2    222.7
``rx0_data[151]`` ``u_rx_lane0.capture_data_q[151]$_DFF_P_/CLK``  155.7        331.0    172.9   83.5         304.2    222.7
``rx0_data[150]`` ``u_rx_lane0.capture_data_q[150]$_DFF_P_/CLK``  155.8        330.6    173.2   83.5         304.0    222.8
``rx0_data[149]`` ``u_rx_lane0.capture_data_q[149]$_DFF_P_/CLK``  155.8        331.1    172.7   83.5         304.3    222.6
``rx0_data[148]`` ``u_rx_lane0.capture_data_q[148]$_DFF_P_/CLK``  155.8        330.7    173.0   83.5         304.1    222.7
``rx0_data[147]`` ``u_rx_lane0.capture_data_q[147]$_DFF_P_/CLK``  153.7        328.9    175.3   81.5         302.4    224.9
``rx0_data[146]`` ``u_rx_lane0.capture_data_q[146]$_DFF_P_/CLK``  153.7        329.0    175.3   81.5         302.5    224.9
``rx0_data[145]`` ``u_rx_lane0.capture_data_q[145]$_DFF_P_/CLK``  153.7        329.2    175.2   81.5         302.5    224.8
``rx0_data[144]`` ``u_rx_lane0.capture_data_q[144]$_DFF_P_/CLK``  153.7        329.2    175.1   81.5         302.6    224.8
``rx0_data[143]`` ``u_rx_lane0.capture_data_q[143]$_DFF_P_/CLK``  153.6        329.1    175.2   81.4         302.5    224.9
``rx0_data[142]`` ``u_rx_lane0.capture_data_q[142]$_DFF_P_/CLK``  153.6        328.9    175.4   81.4         302.4    225.0
``rx0_data[141]`` ``u_rx_lane0.capture_data_q[141]$_DFF_P_/CLK``  153.6        328.8    175.5   81.4         302.3    225.0
``rx0_data[140]`` ``u_rx_lane0.capture_data_q[140]$_DFF_P_/CLK``  153.4        328.7    175.6   81.2         302.2    225.2
``rx0_data[139]`` ``u_rx_lane0.capture_data_q[139]$_DFF_P_/CLK``  153.6        328.8    175.5   81.4         302.3    225.1
``rx0_data[138]`` ``u_rx_lane0.capture_data_q[138]$_DFF_P_/CLK``  153.6        329.0    175.3   81.4         302.4    224.9
``rx0_data[137]`` ``u_rx_lane0.capture_data_q[137]$_DFF_P_/CLK``  153.7        328.4    175.8   81.5         302.1    225.2
``rx0_data[136]`` ``u_rx_lane0.capture_data_q[136]$_DFF_P_/CLK``  153.7        328.9    175.4   81.5         302.4    225.0
``rx0_data[135]`` ``u_rx_lane0.capture_data_q[135]$_DFF_P_/CLK``  153.7        328.4    175.7   81.5         302.2    225.1
``rx0_data[134]`` ``u_rx_lane0.capture_data_q[134]$_DFF_P_/CLK``  153.7        328.8    175.4   81.5         302.4    224.9
``rx0_data[133]`` ``u_rx_lane0.capture_data_q[133]$_DFF_P_/CLK``  153.7        328.8    175.3   81.5         302.4    224.9
``rx0_data[132]`` ``u_rx_lane0.capture_data_q[132]$_DFF_P_/CLK``  153.7        328.8    175.4   81.5         302.4    224.9
``rx0_data[131]`` ``u_rx_lane0.capture_data_q[131]$_DFF_P_/CLK``  154.6        330.3    173.8   82.2         303.3    223.8
``rx0_data[130]`` ``u_rx_lane0.capture_data_q[130]$_DFF_P_/CLK``  154.6        330.4    173.7   82.2         303.4    223.8
``rx0_data[129]`` ``u_rx_lane0.capture_data_q[129]$_DFF_P_/CLK``  154.6        330.2    174.0   82.2         303.3    223.9
``rx0_data[128]`` ``u_rx_lane0.capture_data_q[128]$_DFF_P_/CLK``  154.5        330.2    174.0   82.2         303.3    223.9
``rx0_data[127]`` ``u_rx_lane0.capture_data_q[127]$_DFF_P_/CLK``  154.5        329.9    174.2   82.1         303.1    224.1
``rx0_data[126]`` ``u_rx_lane0.capture_data_q[126]$_DFF_P_/CLK``  154.5        329.7    174.4   82.1         303.0    224.1
``rx0_data[125]`` ``u_rx_lane0.capture_data_q[125]$_DFF_P_/CLK``  154.5        330.1    174.1   82.1         303.2    224.0
``rx0_data[124]`` ``u_rx_lane0.capture_data_q[124]$_DFF_P_/CLK``  154.4        330.4    173.8   82.0         303.3    223.9
``rx0_data[123]`` ``u_rx_lane0.capture_data_q[123]$_DFF_P_/CLK``  154.4        330.0    174.2   82.0         303.1    224.1
``rx0_data[122]`` ``u_rx_lane0.capture_data_q[122]$_DFF_P_/CLK``  154.4        330.6    173.7   82.0         303.3    223.9
``rx0_data[121]`` ``u_rx_lane0.capture_data_q[121]$_DFF_P_/CLK``  154.4        330.4    173.9   82.0         303.3    223.9
``rx0_data[120]`` ``u_rx_lane0.capture_data_q[120]$_DFF_P_/CLK``  154.5        330.6    173.7   82.1         303.4    223.9
``rx0_data[119]`` ``u_rx_lane0.capture_data_q[119]$_DFF_P_/CLK``  154.5        330.1    174.0   82.1         303.2    224.0
``rx0_data[118]`` ``u_rx_lane0.capture_data_q[118]$_DFF_P_/CLK``  154.5        330.3    173.9   82.1         303.3    223.9
``rx0_data[117]`` ``u_rx_lane0.capture_data_q[117]$_DFF_P_/CLK``  154.5        330.5    173.7   82.1         303.4    223.8
``rx0_data[116]`` ``u_rx_lane0.capture_data_q[116]$_DFF_P_/CLK``  154.5        330.5    173.7   82.1         303.4    223.8
``rx0_data[115]`` ``u_rx_lane0.capture_data_q[115]$_DFF_P_/CLK``  154.5        330.3    173.9   82.2         303.3    223.9
``rx0_data[114]`` ``u_rx_lane0.capture_data_q[114]$_DFF_P_/CLK``  155.9        331.7    172.2   83.7         304.7    222.1
``rx0_data[113]`` ``u_rx_lane0.capture_data_q[113]$_DFF_P_/CLK``  155.9        331.6    172.2   83.7         304.7    222.1
``rx0_data[112]`` ``u_rx_lane0.capture_data_q[112]$_DFF_P_/CLK``  155.9        331.7    172.3   83.7         304.7    222.1
``rx0_data[111]`` ``u_rx_lane0.capture_data_q[111]$_DFF_P_/CLK``  155.9        331.6    172.3   83.7         304.7    222.2
``rx0_data[110]`` ``u_rx_lane0.capture_data_q[110]$_DFF_P_/CLK``  155.8        331.5    172.4   83.7         304.6    222.2
``rx0_data[109]`` ``u_rx_lane0.capture_data_q[109]$_DFF_P_/CLK``  155.8        331.2    172.7   83.7         304.4    222.4
``rx0_data[108]`` ``u_rx_lane0.capture_data_q[108]$_DFF_P_/CLK``  155.8        331.5    172.4   83.6         304.6    222.3
``rx0_data[107]`` ``u_rx_lane0.capture_data_q[107]$_DFF_P_/CLK``  155.6        331.1    172.8   83.4         304.3    222.6
``rx0_data[106]`` ``u_rx_lane0.capture_data_q[106]$_DFF_P_/CLK``  155.8        331.7    172.3   83.6         304.6    222.2
``rx0_data[105]`` ``u_rx_lane0.capture_data_q[105]$_DFF_P_/CLK``  155.8        331.4    172.5   83.6         304.5    222.3
``rx0_data[104]`` ``u_rx_lane0.capture_data_q[104]$_DFF_P_/CLK``  155.8        331.8    172.2   83.7         304.7    222.1
``rx0_data[103]`` ``u_rx_lane0.capture_data_q[103]$_DFF_P_/CLK``  155.9        331.5    172.4   83.7         304.6    222.2
``rx0_data[102]`` ``u_rx_lane0.capture_data_q[102]$_DFF_P_/CLK``  155.9        331.7    172.2   83.7         304.7    222.1
``rx0_data[101]`` ``u_rx_lane0.capture_data_q[101]$_DFF_P_/CLK``  155.9        331.6    172.3   83.7         304.7    222.1
``rx0_data[100]`` ``u_rx_lane0.capture_data_q[100]$_DFF_P_/CLK``  155.9        331.7    172.2   83.7         304.7    222.1
``rx0_data[99]``  ``u_rx_lane0.capture_data_q[99]$_DFF_P_/CLK``   155.9        331.7    172.2   83.7         304.8    222.1
``rx0_data[98]``  ``u_rx_lane0.capture_data_q[98]$_DFF_P_/CLK``   157.5        333.1    170.4   85.4         306.1    220.3
``rx0_data[97]``  ``u_rx_lane0.capture_data_q[97]$_DFF_P_/CLK``   157.5        333.0    170.4   85.4         306.1    220.3
``rx0_data[96]``  ``u_rx_lane0.capture_data_q[96]$_DFF_P_/CLK``   157.5        333.2    170.3   85.3         306.1    220.3
``rx0_data[95]``  ``u_rx_lane0.capture_data_q[95]$_DFF_P_/CLK``   157.5        333.0    170.5   85.3         306.1    220.4
``rx0_data[94]``  ``u_rx_lane0.capture_data_q[94]$_DFF_P_/CLK``   157.5        333.0    170.5   85.3         306.0    220.4
``rx0_data[93]``  ``u_rx_lane0.capture_data_q[93]$_DFF_P_/CLK``   157.4        333.0    170.5   85.3         306.0    220.4
``rx0_data[92]``  ``u_rx_lane0.capture_data_q[92]$_DFF_P_/CLK``   157.4        333.1    170.4   85.3         306.0    220.4
``rx0_data[91]``  ``u_rx_lane0.capture_data_q[91]$_DFF_P_/CLK``   157.4        333.1    170.4   85.2         306.0    220.4
``rx0_data[90]``  ``u_rx_lane0.capture_data_q[90]$_DFF_P_/CLK``   157.3        332.9    170.6   85.2         305.9    220.6
``rx0_data[89]``  ``u_rx_lane0.capture_data_q[89]$_DFF_P_/CLK``   157.3        332.9    170.7   85.1         305.9    220.6
``rx0_data[88]``  ``u_rx_lane0.capture_data_q[88]$_DFF_P_/CLK``   157.0        332.9    170.8   84.8         305.7    220.8
``rx0_data[87]``  ``u_rx_lane0.capture_data_q[87]$_DFF_P_/CLK``   157.2        332.8    170.7   85.1         305.8    220.7
``rx0_data[86]``  ``u_rx_lane0.capture_data_q[86]$_DFF_P_/CLK``   157.3        333.1    170.5   85.1         305.9    220.6
``rx0_data[85]``  ``u_rx_lane0.capture_data_q[85]$_DFF_P_/CLK``   157.3        332.9    170.7   85.1         305.9    220.6
``rx0_data[84]``  ``u_rx_lane0.capture_data_q[84]$_DFF_P_/CLK``   157.3        333.2    170.4   85.1         306.0    220.5
``rx0_data[83]``  ``u_rx_lane0.capture_data_q[83]$_DFF_P_/CLK``   157.3        333.1    170.5   85.1         306.0    220.5
``rx0_data[82]``  ``u_rx_lane0.capture_data_q[82]$_DFF_P_/CLK``   157.3        333.1    170.5   85.1         306.0    220.5
``rx0_data[81]``  ``u_rx_lane0.capture_data_q[81]$_DFF_P_/CLK``   157.8        333.3    170.2   85.9         306.5    219.9
``rx0_data[80]``  ``u_rx_lane0.capture_data_q[80]$_DFF_P_/CLK``   157.8        333.2    170.2   85.8         306.5    219.9
``rx0_data[79]``  ``u_rx_lane0.capture_data_q[79]$_DFF_P_/CLK``   157.8        333.1    170.3   85.8         306.4    220.0
``rx0_data[78]``  ``u_rx_lane0.capture_data_q[78]$_DFF_P_/CLK``   157.7        333.2    170.2   85.8         306.4    219.9
``rx0_data[77]``  ``u_rx_lane0.capture_data_q[77]$_DFF_P_/CLK``   157.7        333.2    170.2   85.8         306.4    219.9
``rx0_data[76]``  ``u_rx_lane0.capture_data_q[76]$_DFF_P_/CLK``   157.7        333.1    170.3   85.8         306.4    220.0
``rx0_data[75]``  ``u_rx_lane0.capture_data_q[75]$_DFF_P_/CLK``   157.7        333.1    170.3   85.7         306.3    220.0
``rx0_data[74]``  ``u_rx_lane0.capture_data_q[74]$_DFF_P_/CLK``   157.4        333.1    170.5   85.5         306.2    220.3
``rx0_data[73]``  ``u_rx_lane0.capture_data_q[73]$_DFF_P_/CLK``   157.6        333.0    170.5   85.7         306.2    220.1
``rx0_data[72]``  ``u_rx_lane0.capture_data_q[72]$_DFF_P_/CLK``   157.6        333.3    170.2   85.7         306.4    220.0
``rx0_data[71]``  ``u_rx_lane0.capture_data_q[71]$_DFF_P_/CLK``   157.7        333.0    170.4   85.7         306.3    220.1
``rx0_data[70]``  ``u_rx_lane0.capture_data_q[70]$_DFF_P_/CLK``   157.7        333.2    170.2   85.8         306.4    220.0
``rx0_data[69]``  ``u_rx_lane0.capture_data_q[69]$_DFF_P_/CLK``   157.7        333.1    170.3   85.8         306.4    220.0
``rx0_data[68]``  ``u_rx_lane0.capture_data_q[68]$_DFF_P_/CLK``   157.7        333.3    170.1   85.8         306.4    219.9
``rx0_data[67]``  ``u_rx_lane0.capture_data_q[67]$_DFF_P_/CLK``   157.7        333.2    170.3   85.8         306.4    219.9
``rx0_data[66]``  ``u_rx_lane0.capture_data_q[66]$_DFF_P_/CLK``   157.7        333.4    170.1   85.8         306.5    219.9
``rx0_data[65]``  ``u_rx_lane0.capture_data_q[65]$_DFF_P_/CLK``   158.6        333.8    169.4   86.6         307.0    219.2
``rx0_data[64]``  ``u_rx_lane0.capture_data_q[64]$_DFF_P_/CLK``   158.6        334.0    169.2   86.6         307.1    219.1
``rx0_data[63]``  ``u_rx_lane0.capture_data_q[63]$_DFF_P_/CLK``   158.6        333.8    169.4   86.6         307.0    219.2
``rx0_data[62]``  ``u_rx_lane0.capture_data_q[62]$_DFF_P_/CLK``   158.6        334.0    169.2   86.6         307.1    219.1
``rx0_data[61]``  ``u_rx_lane0.capture_data_q[61]$_DFF_P_/CLK``   158.5        333.8    169.4   86.5         307.0    219.2
``rx0_data[60]``  ``u_rx_lane0.capture_data_q[60]$_DFF_P_/CLK``   158.5        333.9    169.3   86.5         307.0    219.2
``rx0_data[59]``  ``u_rx_lane0.capture_data_q[59]$_DFF_P_/CLK``   158.5        333.8    169.5   86.5         306.9    219.3
``rx0_data[58]``  ``u_rx_lane0.capture_data_q[58]$_DFF_P_/CLK``   158.5        333.9    169.4   86.4         307.0    219.3
``rx0_data[57]``  ``u_rx_lane0.capture_data_q[57]$_DFF_P_/CLK``   158.4        333.7    169.5   86.4         306.9    219.4
``rx0_data[56]``  ``u_rx_lane0.capture_data_q[56]$_DFF_P_/CLK``   158.4        333.9    169.4   86.4         306.9    219.3
``rx0_data[55]``  ``u_rx_lane0.capture_data_q[55]$_DFF_P_/CLK``   158.4        333.7    169.5   86.4         306.9    219.4
``rx0_data[54]``  ``u_rx_lane0.capture_data_q[54]$_DFF_P_/CLK``   158.5        333.9    169.3   86.5         307.0    219.3
``rx0_data[53]``  ``u_rx_lane0.capture_data_q[53]$_DFF_P_/CLK``   158.5        333.6    169.5   86.5         306.9    219.3
``rx0_data[52]``  ``u_rx_lane0.capture_data_q[52]$_DFF_P_/CLK``   158.5        333.9    169.3   86.5         307.0    219.2
``rx0_data[51]``  ``u_rx_lane0.capture_data_q[51]$_DFF_P_/CLK``   158.5        333.8    169.4   86.5         307.0    219.2
``rx0_data[50]``  ``u_rx_lane0.capture_data_q[50]$_DFF_P_/CLK``   158.5        333.9    169.3   86.5         307.0    219.2
``rx0_data[49]``  ``u_rx_lane0.capture_data_q[49]$_DFF_P_/CLK``   158.5        333.9    169.3   86.5         307.0    219.2
``rx0_data[48]``  ``u_rx_lane0.capture_data_q[48]$_DFF_P_/CLK``   158.8        333.9    169.2   87.0         307.4    218.7
``rx0_data[47]``  ``u_rx_lane0.capture_data_q[47]$_DFF_P_/CLK``   158.8        334.0    169.1   87.0         307.4    218.7
``rx0_data[46]``  ``u_rx_lane0.capture_data_q[46]$_DFF_P_/CLK``   158.8        334.0    169.1   87.0         307.4    218.7
``rx0_data[45]``  ``u_rx_lane0.capture_data_q[45]$_DFF_P_/CLK``   158.8        334.0    169.1   87.0         307.4    218.7
``rx0_data[44]``  ``u_rx_lane0.capture_data_q[44]$_DFF_P_/CLK``   158.8        333.9    169.2   87.0         307.4    218.7
``rx0_data[43]``  ``u_rx_lane0.capture_data_q[43]$_DFF_P_/CLK``   158.8        333.9    169.3   87.0         307.3    218.8
``rx0_data[42]``  ``u_rx_lane0.capture_data_q[42]$_DFF_P_/CLK``   158.7        333.9    169.2   86.9         307.4    218.8
``rx0_data[41]``  ``u_rx_lane0.capture_data_q[41]$_DFF_P_/CLK``   158.7        333.9    169.3   86.9         307.3    218.9
``rx0_data[40]``  ``u_rx_lane0.capture_data_q[40]$_DFF_P_/CLK``   158.7        334.0    169.2   86.9         307.3    218.8
``rx0_data[39]``  ``u_rx_lane0.capture_data_q[39]$_DFF_P_/CLK``   158.7        333.7    169.4   86.9         307.3    218.9
``rx0_data[38]``  ``u_rx_lane0.capture_data_q[38]$_DFF_P_/CLK``   158.7        334.0    169.1   87.0         307.4    218.8
``rx0_data[37]``  ``u_rx_lane0.capture_data_q[37]$_DFF_P_/CLK``   158.8        333.8    169.3   87.0         307.3    218.8
``rx0_data[36]``  ``u_rx_lane0.capture_data_q[36]$_DFF_P_/CLK``   158.8        334.0    169.2   87.0         307.4    218.7
``rx0_data[35]``  ``u_rx_lane0.capture_data_q[35]$_DFF_P_/CLK``   158.8        333.9    169.2   87.0         307.4    218.7
``rx0_data[34]``  ``u_rx_lane0.capture_data_q[34]$_DFF_P_/CLK``   158.8        334.1    169.0   87.0         307.5    218.7
``rx0_data[33]``  ``u_rx_lane0.capture_data_q[33]$_DFF_P_/CLK``   158.8        333.9    169.2   87.0         307.4    218.7
``rx0_data[32]``  ``u_rx_lane0.capture_data_q[32]$_DFF_P_/CLK``   159.3        334.4    168.5   87.4         307.8    218.3
``rx0_data[31]``  ``u_rx_lane0.capture_data_q[31]$_DFF_P_/CLK``   159.3        334.3    168.7   87.4         307.7    218.3
``rx0_data[30]``  ``u_rx_lane0.capture_data_q[30]$_DFF_P_/CLK``   159.3        334.4    168.6   87.4         307.8    218.3
``rx0_data[29]``  ``u_rx_lane0.capture_data_q[29]$_DFF_P_/CLK``   159.3        334.3    168.7   87.4         307.7    218.4
``rx0_data[28]``  ``u_rx_lane0.capture_data_q[28]$_DFF_P_/CLK``   159.2        334.3    168.6   87.4         307.7    218.4
``rx0_data[27]``  ``u_rx_lane0.capture_data_q[27]$_DFF_P_/CLK``   159.2        334.2    168.8   87.3         307.6    218.5
``rx0_data[26]``  ``u_rx_lane0.capture_data_q[26]$_DFF_P_/CLK``   159.2        334.3    168.7   87.3         307.7    218.4
``rx0_data[25]``  ``u_rx_lane0.capture_data_q[25]$_DFF_P_/CLK``   159.2        334.3    168.7   87.3         307.6    218.5
``rx0_data[24]``  ``u_rx_lane0.capture_data_q[24]$_DFF_P_/CLK``   159.1        334.3    168.8   87.2         307.6    218.5
``rx0_data[23]``  ``u_rx_lane0.capture_data_q[23]$_DFF_P_/CLK``   159.1        334.1    168.9   87.2         307.5    218.6
``rx0_data[22]``  ``u_rx_lane0.capture_data_q[22]$_DFF_P_/CLK``   159.1        334.2    168.8   87.2         307.5    218.6
``rx0_data[21]``  ``u_rx_lane0.capture_data_q[21]$_DFF_P_/CLK``   159.1        334.0    168.9   87.2         307.5    218.6
``rx0_data[20]``  ``u_rx_lane0.capture_data_q[20]$_DFF_P_/CLK``   159.1        334.4    168.7   87.2         307.6    218.5
``rx0_data[19]``  ``u_rx_lane0.capture_data_q[19]$_DFF_P_/CLK``   159.1        334.2    168.8   87.2         307.6    218.5
``rx0_data[18]``  ``u_rx_lane0.capture_data_q[18]$_DFF_P_/CLK``   159.1        334.3    168.7   87.3         307.6    218.5
``rx0_data[17]``  ``u_rx_lane0.capture_data_q[17]$_DFF_P_/CLK``   159.2        334.1    168.9   87.3         307.5    218.5
``rx0_data[16]``  ``u_rx_lane0.capture_data_q[16]$_DFF_P_/CLK``   159.2        334.4    168.6   87.3         307.7    218.4
``rx0_data[15]``  ``u_rx_lane0.capture_data_q[15]$_DFF_P_/CLK``   159.1        334.0    169.0   87.4         307.6    218.5
``rx0_data[14]``  ``u_rx_lane0.capture_data_q[14]$_DFF_P_/CLK``   159.1        334.2    168.8   87.4         307.7    218.4
``rx0_data[13]``  ``u_rx_lane0.capture_data_q[13]$_DFF_P_/CLK``   159.1        334.2    168.8   87.4         307.7    218.4
``rx0_data[12]``  ``u_rx_lane0.capture_data_q[12]$_DFF_P_/CLK``   159.1        334.1    168.9   87.3         307.6    218.5
``rx0_data[11]``  ``u_rx_lane0.capture_data_q[11]$_DFF_P_/CLK``   159.0        334.1    168.9   87.3         307.6    218.5
``rx0_data[10]``  ``u_rx_lane0.capture_data_q[10]$_DFF_P_/CLK``   159.0        334.1    169.0   87.3         307.6    218.5
``rx0_data[9]``   ``u_rx_lane0.capture_data_q[9]$_DFF_P_/CLK``    159.0        334.1    169.0   87.3         307.6    218.6
``rx0_data[8]``   ``u_rx_lane0.capture_data_q[8]$_DFF_P_/CLK``    159.0        334.0    169.0   87.2         307.5    218.6
``rx0_data[7]``   ``u_rx_lane0.capture_data_q[7]$_DFF_P_/CLK``    158.9        333.8    169.2   87.2         307.4    218.8
``rx0_data[6]``   ``u_rx_lane0.capture_data_q[6]$_DFF_P_/CLK``    158.9        334.0    169.0   87.1         307.5    218.7
``rx0_data[5]``   ``u_rx_lane0.capture_data_q[5]$_DFF_P_/CLK``    158.9        333.8    169.2   87.2         307.4    218.7
``rx0_data[4]``   ``u_rx_lane0.capture_data_q[4]$_DFF_P_/CLK``    158.9        334.1    169.0   87.2         307.6    218.6
``rx0_data[3]``   ``u_rx_lane0.capture_data_q[3]$_DFF_P_/CLK``    159.0        333.9    169.2   87.2         307.5    218.7
``rx0_data[2]``   ``u_rx_lane0.capture_data_q[2]$_DFF_P_/CLK``    159.0        334.0    169.0   87.2         307.5    218.6
``rx0_data[1]``   ``u_rx_lane0.capture_data_q[1]$_DFF_P_/CLK``    159.0        333.9    169.1   87.2         307.5    218.6
``rx0_data[0]``   ``u_rx_lane0.capture_data_q[0]$_DFF_P_/CLK``    159.0        334.1    169.0   87.3         307.6    218.6
``rx0_ctrl[7]``   ``u_rx_lane0.capture_ctrl_q[7]$_SDFF_PN0_/CLK`` 159.7        313.0    189.5   87.7         296.0    229.2
``rx0_ctrl[6]``   ``u_rx_lane0.capture_ctrl_q[6]$_SDFF_PN0_/CLK`` 159.7        312.9    189.7   87.7         295.9    229.3
``rx0_ctrl[5]``   ``u_rx_lane0.capture_ctrl_q[5]$_SDFF_PN0_/CLK`` 159.7        313.2    189.3   87.6         296.1    229.1
``rx0_ctrl[4]``   ``u_rx_lane0.capture_ctrl_q[4]$_SDFF_PN0_/CLK`` 159.7        313.0    189.5   87.6         296.0    229.3
``rx0_ctrl[3]``   ``u_rx_lane0.capture_ctrl_q[3]$_SDFF_PN0_/CLK`` 159.7        313.1    189.4   87.6         296.0    229.2
``rx0_ctrl[2]``   ``u_rx_lane0.capture_ctrl_q[2]$_SDFF_PN0_/CLK`` 159.6        312.8    189.7   87.6         295.8    229.4
``rx0_ctrl[1]``   ``u_rx_lane0.capture_ctrl_q[1]$_SDFF_PN0_/CLK`` 159.6        313.3    189.3   87.5         296.1    229.2
``rx0_ctrl[0]``   ``u_rx_lane0.write_enable$_SDFF_PN0_/CLK``      159.6        313.0    189.6   87.5         295.9    229.4
================= =============================================== ============ ======== ======= ============ ======== =======

3.2 RX lane 1
-------------

The capture register, insertion and window slacks of each pin of RX lane 1
are given below in ps.

================= =============================================== ============ ======== ======= ============ ======== =======
Pin               Capture clock pin                               SS insertion SS setup SS hold FF insertion FF setup FF hold
================= =============================================== ============ ======== ======= ============ ======== =======
``rx1_data[255]`` ``u_rx_lane1.capture_data_q[255]$_DFF_P_/CLK``  147.3        323.7    180.4   82.7         303.5    223.0
``rx1_data[254]`` ``u_rx_lane1.capture_data_q[254]$_DFF_P_/CLK``  147.4        323.6    180.4   82.8         303.5    222.9
``rx1_data[253]`` ``u_rx_lane1.capture_data_q[253]$_DFF_P_/CLK``  147.5        323.9    180.1   82.9         303.7    222.7
``rx1_data[252]`` ``u_rx_lane1.capture_data_q[252]$_DFF_P_/CLK``  147.6        323.8    180.3   83.0         303.7    222.7
``rx1_data[251]`` ``u_rx_lane1.capture_data_q[251]$_DFF_P_/CLK``  147.6        324.0    180.1   83.0         303.8    222.6
``rx1_data[250]`` ``u_rx_lane1.capture_data_q[250]$_DFF_P_/CLK``  147.6        323.7    180.3   83.0         303.7    222.7
``rx1_data[249]`` ``u_rx_lane1.capture_data_q[249]$_DFF_P_/CLK``  147.6        324.0    180.0   83.0         303.8    222.6
``rx1_data[248]`` ``u_rx_lane1.capture_data_q[248]$_DFF_P_/CLK``  147.6        323.7    180.3   83.0         303.6    222.7
``rx1_data[247]`` ``u_rx_lane1.capture_data_q[247]$_DFF_P_/CLK``  147.7        323.8    180.2   83.0         303.7    222.7
``rx1_data[246]`` ``u_rx_lane1.capture_data_q[246]$_DFF_P_/CLK``  146.8        322.9    181.2   82.4         303.1    223.4
``rx1_data[245]`` ``u_rx_lane1.capture_data_q[245]$_DFF_P_/CLK``  146.8        322.9    181.3   82.4         303.1    223.5
``rx1_data[244]`` ``u_rx_lane1.capture_data_q[244]$_DFF_P_/CLK``  146.8        322.9    181.3   82.4         303.0    223.5
``rx1_data[243]`` ``u_rx_lane1.capture_data_q[243]$_DFF_P_/CLK``  146.8        322.9    181.3   82.3         303.0    223.5
``rx1_data[242]`` ``u_rx_lane1.capture_data_q[242]$_DFF_P_/CLK``  146.7        322.8    181.4   82.3         303.0    223.6
``rx1_data[241]`` ``u_rx_lane1.capture_data_q[241]$_DFF_P_/CLK``  146.7        323.0    181.2   82.3         303.1    223.5
``rx1_data[240]`` ``u_rx_lane1.capture_data_q[240]$_DFF_P_/CLK``  146.7        322.8    181.4   82.3         303.0    223.6
``rx1_data[239]`` ``u_rx_lane1.capture_data_q[239]$_DFF_P_/CLK``  146.7        322.9    181.4   82.2         303.0    223.6
``rx1_data[238]`` ``u_rx_lane1.capture_data_q[238]$_DFF_P_/CLK``  146.7        322.7    181.5   82.2         302.9    223.7
``rx1_data[237]`` ``u_rx_lane1.capture_data_q[237]$_DFF_P_/CLK``  146.7        323.0    181.2   82.3         303.1    223.5
``rx1_data[236]`` ``u_rx_lane1.capture_data_q[236]$_DFF_P_/CLK``  146.7        322.8    181.4   82.3         303.0    223.6
``rx1_data[235]`` ``u_rx_lane1.capture_data_q[235]$_DFF_P_/CLK``  146.7        322.9    181.3   82.3         303.1    223.5
``rx1_data[234]`` ``u_rx_lane1.capture_data_q[234]$_DFF_P_/CLK``  146.8        322.9    181.3   82.3         303.0    223.5
``rx1_data[233]`` ``u_rx_lane1.capture_data_q[233]$_DFF_P_/CLK``  146.8        323.1    181.2   82.4         303.1    223.4
``rx1_data[232]`` ``u_rx_lane1.capture_data_q[232]$_DFF_P_/CLK``  146.8        322.9    181.3   82.4         303.1    223.5
``rx1_data[231]`` ``u_rx_lane1.capture_data_q[231]$_DFF_P_/CLK``  146.8        323.0    181.2   82.4         303.1    223.4
``rx1_data[230]`` ``u_rx_lane1.capture_data_q[230]$_DFF_P_/CLK``  146.6        322.9    181.3   82.1         302.9    223.7
``rx1_data[229]`` ``u_rx_lane1.capture_data_q[229]$_DFF_P_/CLK``  146.6        323.0    181.2   82.1         302.9    223.7
``rx1_data[228]`` ``u_rx_lane1.capture_data_q[228]$_DFF_P_/CLK``  146.6        322.8    181.4   82.1         302.8    223.7
``rx1_data[227]`` ``u_rx_lane1.capture_data_q[227]$_DFF_P_/CLK``  146.6        322.9    181.3   82.1         302.9    223.7
``rx1_data[226]`` ``u_rx_lane1.capture_data_q[226]$_DFF_P_/CLK``  146.6        322.7    181.5   82.0         302.8    223.8
``rx1_data[225]`` ``u_rx_lane1.capture_data_q[225]$_DFF_P_/CLK``  146.6        322.9    181.3   82.0         302.9    223.7
``rx1_data[224]`` ``u_rx_lane1.capture_data_q[224]$_DFF_P_/CLK``  146.4        322.7    181.6   81.8         302.7    224.0
``rx1_data[223]`` ``u_rx_lane1.capture_data_q[223]$_DFF_P_/CLK``  146.6        322.8    181.4   82.0         302.8    223.8
``rx1_data[222]`` ``u_rx_lane1.capture_data_q[222]$_DFF_P_/CLK``  146.6        322.8    181.4   82.1         302.8    223.7
``rx1_data[221]`` ``u_rx_lane1.capture_data_q[221]$_DFF_P_/CLK``  146.7        322.9    181.3   82.2         302.9    223.6
``rx1_data[220]`` ``u_rx_lane1.capture_data_q[220]$_DFF_P_/CLK``  146.7        322.7    181.4   82.2         302.9    223.7
``rx1_data[219]`` ``u_rx_lane1.capture_data_q[219]$_DFF_P_/CLK``  146.7        323.0    181.2   82.2         303.0    223.5
``rx1_data[218]`` ``u_rx_lane1.capture_data_q[218]$_DFF_P_/CLK``  146.8        322.9    181.2   82.3         303.0    223.5
``rx1_data[217]`` ``u_rx_lane1.capture_data_q[217]$_DFF_P_/CLK``  146.8        323.0    181.2   82.3         303.0    223.5
``rx1_data[216]`` ``u_rx_lane1.capture_data_q[216]$_DFF_P_/CLK``  146.8        323.0    181.2   82.3         303.0    223.5
``rx1_data[215]`` ``u_rx_lane1.capture_data_q[215]$_DFF_P_/CLK``  146.8        323.1    181.0   82.3         303.1    223.4
``rx1_data[214]`` ``u_rx_lane1.capture_data_q[214]$_DFF_P_/CLK``  146.8        323.0    181.1   82.3         303.1    223.4
``rx1_data[213]`` ``u_rx_lane1.capture_data_q[213]$_DFF_P_/CLK``  146.2        322.6    181.7   81.7         302.6    224.0
``rx1_data[212]`` ``u_rx_lane1.capture_data_q[212]$_DFF_P_/CLK``  146.2        322.4    181.9   81.7         302.5    224.1
``rx1_data[211]`` ``u_rx_lane1.capture_data_q[211]$_DFF_P_/CLK``  146.2        322.7    181.7   81.7         302.6    224.0
``rx1_data[210]`` ``u_rx_lane1.capture_data_q[210]$_DFF_P_/CLK``  146.2        322.5    181.9   81.7         302.5    224.1
``rx1_data[209]`` ``u_rx_lane1.capture_data_q[209]$_DFF_P_/CLK``  146.2        322.5    181.9   81.7         302.5    224.1
``rx1_data[208]`` ``u_rx_lane1.capture_data_q[208]$_DFF_P_/CLK``  146.1        322.5    181.8   81.7         302.5    224.1
``rx1_data[207]`` ``u_rx_lane1.capture_data_q[207]$_DFF_P_/CLK``  146.1        322.6    181.8   81.6         302.5    224.1
``rx1_data[206]`` ``u_rx_lane1.capture_data_q[206]$_DFF_P_/CLK``  146.1        322.5    181.9   81.6         302.5    224.2
``rx1_data[205]`` ``u_rx_lane1.capture_data_q[205]$_DFF_P_/CLK``  146.0        322.5    181.9   81.6         302.5    224.2
``rx1_data[204]`` ``u_rx_lane1.capture_data_q[204]$_DFF_P_/CLK``  146.1        322.3    182.0   81.6         302.4    224.2
``rx1_data[203]`` ``u_rx_lane1.capture_data_q[203]$_DFF_P_/CLK``  146.1        322.6    181.8   81.6         302.6    224.1
``rx1_data[202]`` ``u_rx_lane1.capture_data_q[202]$_DFF_P_/CLK``  146.1        322.4    181.9   81.7         302.5    224.1
``rx1_data[201]`` ``u_rx_lane1.capture_data_q[201]$_DFF_P_/CLK``  146.2        322.6    181.7   81.7         302.6    224.0
``rx1_data[200]`` ``u_rx_lane1.capture_data_q[200]$_DFF_P_/CLK``  146.2        322.5    181.9   81.7         302.5    224.1
``rx1_data[199]`` ``u_rx_lane1.capture_data_q[199]$_DFF_P_/CLK``  146.2        322.5    181.8   81.7         302.6    224.1
``rx1_data[198]`` ``u_rx_lane1.capture_data_q[198]$_DFF_P_/CLK``  146.2        322.5    181.8   81.7         302.6    224.0
``rx1_data[197]`` ``u_rx_lane1.capture_data_q[197]$_DFF_P_/CLK``  145.8        322.6    181.9   81.2         302.3    224.4
``rx1_data[196]`` ``u_rx_lane1.capture_data_q[196]$_DFF_P_/CLK``  145.8        322.3    182.1   81.2         302.2    224.5
``rx1_data[195]`` ``u_rx_lane1.capture_data_q[195]$_DFF_P_/CLK``  145.8        322.6    181.9   81.2         302.2    224.5
``rx1_data[194]`` ``u_rx_lane1.capture_data_q[194]$_DFF_P_/CLK``  145.8        322.3    182.1   81.1         302.1    224.5
``rx1_data[193]`` ``u_rx_lane1.capture_data_q[193]$_DFF_P_/CLK``  145.8        322.5    182.0   81.1         302.2    224.5
``rx1_data[192]`` ``u_rx_lane1.capture_data_q[192]$_DFF_P_/CLK``  145.8        322.2    182.2   81.1         302.1    224.6
``rx1_data[191]`` ``u_rx_lane1.capture_data_q[191]$_DFF_P_/CLK``  145.7        322.4    182.0   81.1         302.1    224.6
``rx1_data[190]`` ``u_rx_lane1.capture_data_q[190]$_DFF_P_/CLK``  145.7        322.2    182.2   81.0         302.0    224.7
``rx1_data[189]`` ``u_rx_lane1.capture_data_q[189]$_DFF_P_/CLK``  145.7        322.4    182.2   81.0         302.1    224.7
``rx1_data[188]`` ``u_rx_lane1.capture_data_q[188]$_DFF_P_/CLK``  145.7        322.2    182.3   81.0         302.0    224.7
``rx1_data[187]`` ``u_rx_lane1.capture_data_q[187]$_DFF_P_/CLK``  145.7        322.3    182.2   81.0         302.0    224.7
``rx1_data[186]`` ``u_rx_lane1.capture_data_q[186]$_DFF_P_/CLK``  145.7        322.3    182.2   81.1         302.1    224.6
``rx1_data[185]`` ``u_rx_lane1.capture_data_q[185]$_DFF_P_/CLK``  145.7        322.3    182.1   81.1         302.1    224.6
``rx1_data[184]`` ``u_rx_lane1.capture_data_q[184]$_DFF_P_/CLK``  145.8        322.2    182.2   81.1         302.0    224.6
``rx1_data[183]`` ``u_rx_lane1.capture_data_q[183]$_DFF_P_/CLK``  145.8        322.3    182.1   81.1         302.1    224.6
``rx1_data[182]`` ``u_rx_lane1.capture_data_q[182]$_DFF_P_/CLK``  145.8        322.4    182.1   81.1         302.1    224.5
``rx1_data[181]`` ``u_rx_lane1.capture_data_q[181]$_DFF_P_/CLK``  145.8        322.3    182.2   81.1         302.1    224.6
``rx1_data[180]`` ``u_rx_lane1.capture_data_q[180]$_DFF_P_/CLK``  144.8        321.4    183.3   80.0         301.2    225.8
``rx1_data[179]`` ``u_rx_lane1.capture_data_q[179]$_DFF_P_/CLK``  144.8        321.6    183.1   80.0         301.3    225.7
``rx1_data[178]`` ``u_rx_lane1.capture_data_q[178]$_DFF_P_/CLK``  144.8        321.4    183.4   80.0         301.2    225.8
``rx1_data[177]`` ``u_rx_lane1.capture_data_q[177]$_DFF_P_/CLK``  144.8        321.7    183.1   80.0         301.3    225.7
``rx1_data[176]`` ``u_rx_lane1.capture_data_q[176]$_DFF_P_/CLK``  144.7        321.5    183.3   80.0         301.2    225.8
``rx1_data[175]`` ``u_rx_lane1.capture_data_q[175]$_DFF_P_/CLK``  144.7        321.6    183.2   80.0         301.2    225.8
``rx1_data[174]`` ``u_rx_lane1.capture_data_q[174]$_DFF_P_/CLK``  144.7        321.5    183.3   79.9         301.2    225.8
``rx1_data[173]`` ``u_rx_lane1.capture_data_q[173]$_DFF_P_/CLK``  144.5        321.5    183.3   79.7         301.1    226.0
``rx1_data[172]`` ``u_rx_lane1.capture_data_q[172]$_DFF_P_/CLK``  144.7        321.6    183.2   79.9         301.2    225.8
``rx1_data[171]`` ``u_rx_lane1.capture_data_q[171]$_DFF_P_/CLK``  144.8        321.4    183.3   80.1         301.2    225.8
``rx1_data[170]`` ``u_rx_lane1.capture_data_q[170]$_DFF_P_/CLK``  144.8        321.5    183.2   80.1         301.3    225.7
``rx1_data[169]`` ``u_rx_lane1.capture_data_q[169]$_DFF_P_/CLK``  144.9        321.7    183.1   80.1         301.4    225.6
``rx1_data[168]`` ``u_rx_lane1.capture_data_q[168]$_DFF_P_/CLK``  144.9        321.7    183.1   80.1         301.4    225.6
``rx1_data[167]`` ``u_rx_lane1.capture_data_q[167]$_DFF_P_/CLK``  144.9        321.7    183.0   80.2         301.4    225.5
``rx1_data[166]`` ``u_rx_lane1.capture_data_q[166]$_DFF_P_/CLK``  144.9        321.6    183.1   80.2         301.4    225.6
``rx1_data[165]`` ``u_rx_lane1.capture_data_q[165]$_DFF_P_/CLK``  144.9        321.8    183.0   80.2         301.4    225.5
``rx1_data[164]`` ``u_rx_lane1.capture_data_q[164]$_DFF_P_/CLK``  143.7        320.5    184.5   78.7         300.1    227.2
``rx1_data[163]`` ``u_rx_lane1.capture_data_q[163]$_DFF_P_/CLK``  143.7        320.7    184.3   78.7         300.2    227.1
``rx1_data[162]`` ``u_rx_lane1.capture_data_q[162]$_DFF_P_/CLK``  143.7        320.6    184.4   78.7         300.1    227.1
``rx1_data[161]`` ``u_rx_lane1.capture_data_q[161]$_DFF_P_/CLK``  143.6        320.7    184.3   78.7         300.2    227.1
``rx1_data[160]`` ``u_rx_lane1.capture_data_q[160]$_DFF_P_/CLK``  143.6        320.7    184.3   78.7         300.2    227.1
``rx1_data[159]`` ``u_rx_lane1.capture_data_q[159]$_DFF_P_/CLK``  143.6        320.6    184.4   78.6         300.1    227.2
``rx1_data[158]`` ``u_rx_lane1.capture_data_q[158]$_DFF_P_/CLK``  143.6        320.5    184.5   78.6         300.1    227.3
``rx1_data[157]`` ``u_rx_lane1.capture_data_q[157]$_DFF_P_/CLK``  143.5        320.6    184.5   78.6         300.1    227.3
``rx1_data[156]`` ``u_rx_lane1.capture_data_q[156]$_DFF_P_/CLK``  143.5        320.6    184.5   78.5         300.0    227.3
``rx1_data[155]`` ``u_rx_lane1.capture_data_q[155]$_DFF_P_/CLK``  143.3        320.4    184.7   78.3         299.9    227.5
``rx1_data[154]`` ``u_rx_lane1.capture_data_q[154]$_DFF_P_/CLK``  143.5        320.5    184.6   78.5         300.0    227.3
``rx1_data[153]`` ``u_rx_lane1.capture_data_q[153]$_DFF_P_/CLK``  143.5        320.7    184.4   78.6         300.1    227.2
``rx1_data[152]`` ``u_rx_lane1.capture_data_q[152]$_DFF_P_/CLK``  143.6        320.6    184.4   78.6         300.1    227.2
``rx1_data[151]`` ``u_rx_lane1.capture_data_q[151]$_DFF_P_/CLK``  143.6        320.7    184.3   78.6         300.2    227.2
``rx1_data[150]`` ``u_rx_lane1.capture_data_q[150]$_DFF_P_/CLK``  143.6        320.6    184.4   78.6         300.1    227.2
``rx1_data[149]`` ``u_rx_lane1.capture_data_q[149]$_DFF_P_/CLK``  143.6        320.8    184.2   78.6         300.2    227.1
``rx1_data[148]`` ``u_rx_lane1.capture_data_q[148]$_DFF_P_/CLK``  143.6        320.6    184.4   78.6         300.1    227.2
``rx1_data[147]`` ``u_rx_lane1.capture_data_q[147]$_DFF_P_/CLK``  142.1        319.4    186.0   77.2         299.0    228.7
``rx1_data[146]`` ``u_rx_lane1.capture_data_q[146]$_DFF_P_/CLK``  142.1        319.4    186.0   77.2         299.0    228.7
``rx1_data[145]`` ``u_rx_lane1.capture_data_q[145]$_DFF_P_/CLK``  142.1        319.6    185.9   77.1         299.0    228.7
``rx1_data[144]`` ``u_rx_lane1.capture_data_q[144]$_DFF_P_/CLK``  142.0        319.4    186.0   77.1         298.9    228.7
``rx1_data[143]`` ``u_rx_lane1.capture_data_q[143]$_DFF_P_/CLK``  142.0        319.5    186.0   77.1         299.0    228.7
``rx1_data[142]`` ``u_rx_lane1.capture_data_q[142]$_DFF_P_/CLK``  142.0        319.4    186.0   77.1         298.9    228.8
``rx1_data[141]`` ``u_rx_lane1.capture_data_q[141]$_DFF_P_/CLK``  142.0        319.5    186.0   77.1         298.9    228.8
``rx1_data[140]`` ``u_rx_lane1.capture_data_q[140]$_DFF_P_/CLK``  141.9        319.2    186.2   77.0         298.8    228.9
``rx1_data[139]`` ``u_rx_lane1.capture_data_q[139]$_DFF_P_/CLK``  141.9        319.4    186.1   77.0         298.8    228.9
``rx1_data[138]`` ``u_rx_lane1.capture_data_q[138]$_DFF_P_/CLK``  141.9        319.3    186.2   76.9         298.8    229.0
``rx1_data[137]`` ``u_rx_lane1.capture_data_q[137]$_DFF_P_/CLK``  141.8        319.3    186.2   76.9         298.8    229.0
``rx1_data[136]`` ``u_rx_lane1.capture_data_q[136]$_DFF_P_/CLK``  141.9        319.3    186.2   76.9         298.8    229.0
``rx1_data[135]`` ``u_rx_lane1.capture_data_q[135]$_DFF_P_/CLK``  141.9        319.3    186.2   77.0         298.8    228.9
``rx1_data[134]`` ``u_rx_lane1.capture_data_q[134]$_DFF_P_/CLK``  141.9        319.3    186.2   77.0         298.8    228.9
``rx1_data[133]`` ``u_rx_lane1.capture_data_q[133]$_DFF_P_/CLK``  141.9        319.5    186.0   77.0         298.9    228.8
``rx1_data[132]`` ``u_rx_lane1.capture_data_q[132]$_DFF_P_/CLK``  141.9        319.2    186.2   77.0         298.8    228.9
``rx1_data[131]`` ``u_rx_lane1.capture_data_q[131]$_DFF_P_/CLK``  142.9        320.1    185.1   77.9         299.5    228.0
``rx1_data[130]`` ``u_rx_lane1.capture_data_q[130]$_DFF_P_/CLK``  142.9        320.3    184.9   77.8         299.6    227.9
``rx1_data[129]`` ``u_rx_lane1.capture_data_q[129]$_DFF_P_/CLK``  142.9        320.1    185.1   77.8         299.5    228.0
``rx1_data[128]`` ``u_rx_lane1.capture_data_q[128]$_DFF_P_/CLK``  142.9        320.3    185.0   77.8         299.6    227.9
``rx1_data[127]`` ``u_rx_lane1.capture_data_q[127]$_DFF_P_/CLK``  142.8        320.1    185.1   77.8         299.5    228.0
``rx1_data[126]`` ``u_rx_lane1.capture_data_q[126]$_DFF_P_/CLK``  142.8        320.2    185.0   77.8         299.5    228.0
``rx1_data[125]`` ``u_rx_lane1.capture_data_q[125]$_DFF_P_/CLK``  142.8        320.0    185.2   77.7         299.4    228.1
``rx1_data[124]`` ``u_rx_lane1.capture_data_q[124]$_DFF_P_/CLK``  142.8        320.0    185.2   77.7         299.4    228.1
``rx1_data[123]`` ``u_rx_lane1.capture_data_q[123]$_DFF_P_/CLK``  142.7        320.0    185.3   77.7         299.4    228.2
``rx1_data[122]`` ``u_rx_lane1.capture_data_q[122]$_DFF_P_/CLK``  142.7        320.1    185.2   77.7         299.4    228.1
``rx1_data[121]`` ``u_rx_lane1.capture_data_q[121]$_DFF_P_/CLK``  142.8        319.9    185.3   77.7         299.4    228.1
``rx1_data[120]`` ``u_rx_lane1.capture_data_q[120]$_DFF_P_/CLK``  142.8        320.1    185.1   77.8         299.5    228.0
``rx1_data[119]`` ``u_rx_lane1.capture_data_q[119]$_DFF_P_/CLK``  142.8        320.1    185.1   77.8         299.5    228.0
``rx1_data[118]`` ``u_rx_lane1.capture_data_q[118]$_DFF_P_/CLK``  142.9        320.3    185.0   77.8         299.6    227.9
``rx1_data[117]`` ``u_rx_lane1.capture_data_q[117]$_DFF_P_/CLK``  142.9        320.2    185.1   77.8         299.5    228.0
``rx1_data[116]`` ``u_rx_lane1.capture_data_q[116]$_DFF_P_/CLK``  142.9        320.2    185.1   77.8         299.6    227.9
``rx1_data[115]`` ``u_rx_lane1.capture_data_q[115]$_DFF_P_/CLK``  142.9        320.1    185.1   77.9         299.5    228.0
``rx1_data[114]`` ``u_rx_lane1.capture_data_q[114]$_DFF_P_/CLK``  143.9        320.7    184.2   79.2         300.5    226.7
``rx1_data[113]`` ``u_rx_lane1.capture_data_q[113]$_DFF_P_/CLK``  143.8        320.7    184.2   79.2         300.5    226.7
``rx1_data[112]`` ``u_rx_lane1.capture_data_q[112]$_DFF_P_/CLK``  143.8        320.8    184.1   79.2         300.5    226.7
``rx1_data[111]`` ``u_rx_lane1.capture_data_q[111]$_DFF_P_/CLK``  143.8        320.7    184.2   79.2         300.5    226.7
``rx1_data[110]`` ``u_rx_lane1.capture_data_q[110]$_DFF_P_/CLK``  143.8        320.8    184.1   79.1         300.5    226.7
``rx1_data[109]`` ``u_rx_lane1.capture_data_q[109]$_DFF_P_/CLK``  143.8        320.6    184.3   79.1         300.4    226.8
``rx1_data[108]`` ``u_rx_lane1.capture_data_q[108]$_DFF_P_/CLK``  143.8        320.7    184.2   79.1         300.5    226.8
``rx1_data[107]`` ``u_rx_lane1.capture_data_q[107]$_DFF_P_/CLK``  143.7        320.6    184.4   79.0         300.4    226.8
``rx1_data[106]`` ``u_rx_lane1.capture_data_q[106]$_DFF_P_/CLK``  143.7        320.6    184.4   79.0         300.3    226.9
``rx1_data[105]`` ``u_rx_lane1.capture_data_q[105]$_DFF_P_/CLK``  143.6        320.6    184.4   79.0         300.3    226.9
``rx1_data[104]`` ``u_rx_lane1.capture_data_q[104]$_DFF_P_/CLK``  143.7        320.5    184.4   79.0         300.3    226.9
``rx1_data[103]`` ``u_rx_lane1.capture_data_q[103]$_DFF_P_/CLK``  143.7        320.5    184.5   79.0         300.3    226.9
``rx1_data[102]`` ``u_rx_lane1.capture_data_q[102]$_DFF_P_/CLK``  143.7        320.6    184.4   79.0         300.3    226.9
``rx1_data[101]`` ``u_rx_lane1.capture_data_q[101]$_DFF_P_/CLK``  143.7        320.4    184.5   79.0         300.3    226.9
``rx1_data[100]`` ``u_rx_lane1.capture_data_q[100]$_DFF_P_/CLK``  143.7        320.6    184.4   79.0         300.4    226.9
``rx1_data[99]``  ``u_rx_lane1.capture_data_q[99]$_DFF_P_/CLK``   143.7        320.6    184.3   79.0         300.4    226.8
``rx1_data[98]``  ``u_rx_lane1.capture_data_q[98]$_DFF_P_/CLK``   145.2        321.8    182.7   80.5         301.7    225.2
``rx1_data[97]``  ``u_rx_lane1.capture_data_q[97]$_DFF_P_/CLK``   145.2        321.8    182.8   80.5         301.6    225.2
``rx1_data[96]``  ``u_rx_lane1.capture_data_q[96]$_DFF_P_/CLK``   145.2        321.9    182.6   80.5         301.7    225.1
``rx1_data[95]``  ``u_rx_lane1.capture_data_q[95]$_DFF_P_/CLK``   145.2        321.7    182.8   80.5         301.6    225.2
``rx1_data[94]``  ``u_rx_lane1.capture_data_q[94]$_DFF_P_/CLK``   145.1        321.8    182.8   80.5         301.6    225.2
``rx1_data[93]``  ``u_rx_lane1.capture_data_q[93]$_DFF_P_/CLK``   145.1        321.7    182.9   80.5         301.5    225.3
``rx1_data[92]``  ``u_rx_lane1.capture_data_q[92]$_DFF_P_/CLK``   145.1        321.8    182.8   80.4         301.6    225.3
``rx1_data[91]``  ``u_rx_lane1.capture_data_q[91]$_DFF_P_/CLK``   145.1        321.6    183.0   80.4         301.5    225.4
``rx1_data[90]``  ``u_rx_lane1.capture_data_q[90]$_DFF_P_/CLK``   144.8        321.6    183.1   80.2         301.3    225.6
``rx1_data[89]``  ``u_rx_lane1.capture_data_q[89]$_DFF_P_/CLK``   145.0        321.6    183.0   80.4         301.5    225.4
``rx1_data[88]``  ``u_rx_lane1.capture_data_q[88]$_DFF_P_/CLK``   145.1        321.7    182.9   80.4         301.5    225.3
``rx1_data[87]``  ``u_rx_lane1.capture_data_q[87]$_DFF_P_/CLK``   145.1        321.8    182.8   80.4         301.6    225.3
``rx1_data[86]``  ``u_rx_lane1.capture_data_q[86]$_DFF_P_/CLK``   145.1        321.8    182.8   80.5         301.6    225.2
``rx1_data[85]``  ``u_rx_lane1.capture_data_q[85]$_DFF_P_/CLK``   145.1        321.8    182.8   80.5         301.6    225.2
``rx1_data[84]``  ``u_rx_lane1.capture_data_q[84]$_DFF_P_/CLK``   145.1        321.8    182.8   80.5         301.6    225.2
``rx1_data[83]``  ``u_rx_lane1.capture_data_q[83]$_DFF_P_/CLK``   145.1        321.8    182.8   80.5         301.6    225.2
``rx1_data[82]``  ``u_rx_lane1.capture_data_q[82]$_DFF_P_/CLK``   145.2        321.8    182.7   80.5         301.6    225.2
``rx1_data[81]``  ``u_rx_lane1.capture_data_q[81]$_DFF_P_/CLK``   145.5        321.8    182.6   81.1         301.9    224.8
``rx1_data[80]``  ``u_rx_lane1.capture_data_q[80]$_DFF_P_/CLK``   145.5        322.0    182.5   81.1         302.0    224.8
``rx1_data[79]``  ``u_rx_lane1.capture_data_q[79]$_DFF_P_/CLK``   145.5        321.9    182.6   81.1         301.9    224.8
``rx1_data[78]``  ``u_rx_lane1.capture_data_q[78]$_DFF_P_/CLK``   145.5        322.0    182.5   81.0         302.0    224.8
``rx1_data[77]``  ``u_rx_lane1.capture_data_q[77]$_DFF_P_/CLK``   145.5        321.9    182.6   81.0         301.9    224.8
``rx1_data[76]``  ``u_rx_lane1.capture_data_q[76]$_DFF_P_/CLK``   145.4        322.0    182.5   81.0         302.0    224.8
``rx1_data[75]``  ``u_rx_lane1.capture_data_q[75]$_DFF_P_/CLK``   145.4        321.8    182.7   81.0         301.9    224.9
``rx1_data[74]``  ``u_rx_lane1.capture_data_q[74]$_DFF_P_/CLK``   145.4        321.9    182.7   80.9         301.9    224.9
``rx1_data[73]``  ``u_rx_lane1.capture_data_q[73]$_DFF_P_/CLK``   145.4        321.8    182.7   80.9         301.9    224.9
``rx1_data[72]``  ``u_rx_lane1.capture_data_q[72]$_DFF_P_/CLK``   145.4        321.9    182.6   81.0         301.9    224.9
``rx1_data[71]``  ``u_rx_lane1.capture_data_q[71]$_DFF_P_/CLK``   145.4        321.7    182.7   81.0         301.9    224.9
``rx1_data[70]``  ``u_rx_lane1.capture_data_q[70]$_DFF_P_/CLK``   145.5        322.0    182.5   81.0         302.0    224.8
``rx1_data[69]``  ``u_rx_lane1.capture_data_q[69]$_DFF_P_/CLK``   145.5        321.8    182.7   81.0         301.9    224.9
``rx1_data[68]``  ``u_rx_lane1.capture_data_q[68]$_DFF_P_/CLK``   145.5        322.0    182.5   81.1         302.0    224.8
``rx1_data[67]``  ``u_rx_lane1.capture_data_q[67]$_DFF_P_/CLK``   145.5        321.8    182.7   81.1         301.9    224.8
``rx1_data[66]``  ``u_rx_lane1.capture_data_q[66]$_DFF_P_/CLK``   145.5        321.9    182.6   81.1         302.0    224.8
``rx1_data[65]``  ``u_rx_lane1.capture_data_q[65]$_DFF_P_/CLK``   146.6        322.7    181.4   82.1         302.8    223.7
``rx1_data[64]``  ``u_rx_lane1.capture_data_q[64]$_DFF_P_/CLK``   146.6        322.9    181.3   82.1         302.9    223.6
``rx1_data[63]``  ``u_rx_lane1.capture_data_q[63]$_DFF_P_/CLK``   146.6        322.9    181.3   82.1         302.9    223.6
``rx1_data[62]``  ``u_rx_lane1.capture_data_q[62]$_DFF_P_/CLK``   146.6        322.9    181.3   82.1         302.9    223.6
``rx1_data[61]``  ``u_rx_lane1.capture_data_q[61]$_DFF_P_/CLK``   146.6        322.8    181.3   82.1         302.9    223.7
``rx1_data[60]``  ``u_rx_lane1.capture_data_q[60]$_DFF_P_/CLK``   146.6        322.9    181.3   82.1         302.9    223.7
``rx1_data[59]``  ``u_rx_lane1.capture_data_q[59]$_DFF_P_/CLK``   146.5        322.7    181.5   82.0         302.8    223.8
``rx1_data[58]``  ``u_rx_lane1.capture_data_q[58]$_DFF_P_/CLK``   146.5        322.8    181.4   82.0         302.8    223.8
``rx1_data[57]``  ``u_rx_lane1.capture_data_q[57]$_DFF_P_/CLK``   146.5        322.7    181.5   82.0         302.7    223.8
``rx1_data[56]``  ``u_rx_lane1.capture_data_q[56]$_DFF_P_/CLK``   146.4        322.6    181.6   81.9         302.6    223.9
``rx1_data[55]``  ``u_rx_lane1.capture_data_q[55]$_DFF_P_/CLK``   146.4        322.5    181.7   81.8         302.6    224.0
``rx1_data[54]``  ``u_rx_lane1.capture_data_q[54]$_DFF_P_/CLK``   146.4        322.7    181.6   81.9         302.7    223.9
``rx1_data[53]``  ``u_rx_lane1.capture_data_q[53]$_DFF_P_/CLK``   146.4        322.7    181.5   81.9         302.7    223.9
``rx1_data[52]``  ``u_rx_lane1.capture_data_q[52]$_DFF_P_/CLK``   146.4        322.7    181.5   81.9         302.7    223.9
``rx1_data[51]``  ``u_rx_lane1.capture_data_q[51]$_DFF_P_/CLK``   146.4        322.8    181.5   81.9         302.7    223.8
``rx1_data[50]``  ``u_rx_lane1.capture_data_q[50]$_DFF_P_/CLK``   146.4        322.8    181.4   81.9         302.8    223.8
``rx1_data[49]``  ``u_rx_lane1.capture_data_q[49]$_DFF_P_/CLK``   146.4        322.7    181.5   81.9         302.7    223.8
``rx1_data[48]``  ``u_rx_lane1.capture_data_q[48]$_DFF_P_/CLK``   146.6        322.8    181.4   82.3         303.0    223.6
``rx1_data[47]``  ``u_rx_lane1.capture_data_q[47]$_DFF_P_/CLK``   146.6        322.8    181.4   82.3         303.0    223.6
``rx1_data[46]``  ``u_rx_lane1.capture_data_q[46]$_DFF_P_/CLK``   146.6        322.7    181.5   82.2         303.0    223.6
``rx1_data[45]``  ``u_rx_lane1.capture_data_q[45]$_DFF_P_/CLK``   146.5        322.6    181.6   82.2         302.9    223.7
``rx1_data[44]``  ``u_rx_lane1.capture_data_q[44]$_DFF_P_/CLK``   146.5        322.7    181.5   82.2         303.0    223.6
``rx1_data[43]``  ``u_rx_lane1.capture_data_q[43]$_DFF_P_/CLK``   146.5        322.5    181.6   82.2         302.8    223.7
``rx1_data[42]``  ``u_rx_lane1.capture_data_q[42]$_DFF_P_/CLK``   146.5        322.7    181.5   82.2         302.9    223.7
``rx1_data[41]``  ``u_rx_lane1.capture_data_q[41]$_DFF_P_/CLK``   146.4        322.6    181.6   82.1         302.8    223.7
``rx1_data[40]``  ``u_rx_lane1.capture_data_q[40]$_DFF_P_/CLK``   146.5        322.7    181.5   82.2         302.9    223.7
``rx1_data[39]``  ``u_rx_lane1.capture_data_q[39]$_DFF_P_/CLK``   146.5        322.7    181.5   82.2         302.9    223.6
``rx1_data[38]``  ``u_rx_lane1.capture_data_q[38]$_DFF_P_/CLK``   146.5        322.8    181.5   82.2         303.0    223.6
``rx1_data[37]``  ``u_rx_lane1.capture_data_q[37]$_DFF_P_/CLK``   146.6        322.7    181.5   82.2         302.9    223.6
``rx1_data[36]``  ``u_rx_lane1.capture_data_q[36]$_DFF_P_/CLK``   146.6        322.8    181.4   82.3         303.0    223.5
``rx1_data[35]``  ``u_rx_lane1.capture_data_q[35]$_DFF_P_/CLK``   146.6        322.7    181.4   82.3         303.0    223.6
``rx1_data[34]``  ``u_rx_lane1.capture_data_q[34]$_DFF_P_/CLK``   146.6        322.8    181.4   82.3         303.0    223.5
``rx1_data[33]``  ``u_rx_lane1.capture_data_q[33]$_DFF_P_/CLK``   146.6        322.6    181.5   82.3         302.9    223.6
``rx1_data[32]``  ``u_rx_lane1.capture_data_q[32]$_DFF_P_/CLK``   147.6        323.5    180.4   83.2         303.8    222.5
``rx1_data[31]``  ``u_rx_lane1.capture_data_q[31]$_DFF_P_/CLK``   147.6        323.5    180.4   83.2         303.8    222.5
``rx1_data[30]``  ``u_rx_lane1.capture_data_q[30]$_DFF_P_/CLK``   147.5        323.5    180.4   83.2         303.8    222.5
``rx1_data[29]``  ``u_rx_lane1.capture_data_q[29]$_DFF_P_/CLK``   147.5        323.6    180.3   83.2         303.8    222.5
``rx1_data[28]``  ``u_rx_lane1.capture_data_q[28]$_DFF_P_/CLK``   147.5        323.7    180.3   83.2         303.8    222.5
``rx1_data[27]``  ``u_rx_lane1.capture_data_q[27]$_DFF_P_/CLK``   147.5        323.5    180.4   83.1         303.8    222.6
``rx1_data[26]``  ``u_rx_lane1.capture_data_q[26]$_DFF_P_/CLK``   147.5        323.6    180.3   83.1         303.8    222.5
``rx1_data[25]``  ``u_rx_lane1.capture_data_q[25]$_DFF_P_/CLK``   147.4        323.4    180.6   83.1         303.6    222.7
``rx1_data[24]``  ``u_rx_lane1.capture_data_q[24]$_DFF_P_/CLK``   147.4        323.5    180.5   83.0         303.7    222.7
``rx1_data[23]``  ``u_rx_lane1.capture_data_q[23]$_DFF_P_/CLK``   147.4        323.3    180.6   83.0         303.6    222.8
``rx1_data[22]``  ``u_rx_lane1.capture_data_q[22]$_DFF_P_/CLK``   147.1        323.3    180.8   82.7         303.4    223.0
``rx1_data[21]``  ``u_rx_lane1.capture_data_q[21]$_DFF_P_/CLK``   147.3        323.4    180.6   82.9         303.6    222.8
``rx1_data[20]``  ``u_rx_lane1.capture_data_q[20]$_DFF_P_/CLK``   147.3        323.4    180.6   83.0         303.6    222.7
``rx1_data[19]``  ``u_rx_lane1.capture_data_q[19]$_DFF_P_/CLK``   147.4        323.4    180.6   83.0         303.6    222.7
``rx1_data[18]``  ``u_rx_lane1.capture_data_q[18]$_DFF_P_/CLK``   147.4        323.4    180.5   83.0         303.7    222.7
``rx1_data[17]``  ``u_rx_lane1.capture_data_q[17]$_DFF_P_/CLK``   147.4        323.5    180.5   83.0         303.7    222.7
``rx1_data[16]``  ``u_rx_lane1.capture_data_q[16]$_DFF_P_/CLK``   147.4        323.5    180.5   83.0         303.7    222.7
``rx1_data[15]``  ``u_rx_lane1.capture_data_q[15]$_DFF_P_/CLK``   147.1        323.1    181.0   82.8         303.4    223.0
``rx1_data[14]``  ``u_rx_lane1.capture_data_q[14]$_DFF_P_/CLK``   147.1        323.1    181.0   82.8         303.4    223.0
``rx1_data[13]``  ``u_rx_lane1.capture_data_q[13]$_DFF_P_/CLK``   147.0        323.1    180.9   82.8         303.4    223.0
``rx1_data[12]``  ``u_rx_lane1.capture_data_q[12]$_DFF_P_/CLK``   147.0        323.1    181.0   82.8         303.4    223.1
``rx1_data[11]``  ``u_rx_lane1.capture_data_q[11]$_DFF_P_/CLK``   147.0        323.0    181.1   82.7         303.3    223.1
``rx1_data[10]``  ``u_rx_lane1.capture_data_q[10]$_DFF_P_/CLK``   147.0        323.0    181.0   82.7         303.4    223.1
``rx1_data[9]``   ``u_rx_lane1.capture_data_q[9]$_DFF_P_/CLK``    147.0        323.0    181.1   82.7         303.3    223.2
``rx1_data[8]``   ``u_rx_lane1.capture_data_q[8]$_DFF_P_/CLK``    146.9        323.0    181.1   82.7         303.3    223.2
``rx1_data[7]``   ``u_rx_lane1.capture_data_q[7]$_DFF_P_/CLK``    147.0        322.8    181.2   82.7         303.3    223.2
``rx1_data[6]``   ``u_rx_lane1.capture_data_q[6]$_DFF_P_/CLK``    147.0        323.1    180.9   82.7         303.4    223.1
``rx1_data[5]``   ``u_rx_lane1.capture_data_q[5]$_DFF_P_/CLK``    147.0        322.9    181.1   82.8         303.3    223.1
``rx1_data[4]``   ``u_rx_lane1.capture_data_q[4]$_DFF_P_/CLK``    147.1        323.1    180.9   82.8         303.4    223.0
``rx1_data[3]``   ``u_rx_lane1.capture_data_q[3]$_DFF_P_/CLK``    147.1        323.1    180.9   82.8         303.4    223.0
``rx1_data[2]``   ``u_rx_lane1.capture_data_q[2]$_DFF_P_/CLK``    147.1        323.2    180.9   82.8         303.5    223.0
``rx1_data[1]``   ``u_rx_lane1.capture_data_q[1]$_DFF_P_/CLK``    147.1        323.2    180.9   82.9         303.5    223.0
``rx1_data[0]``   ``u_rx_lane1.capture_data_q[0]$_DFF_P_/CLK``    147.1        323.2    180.8   82.9         303.5    222.9
``rx1_ctrl[7]``   ``u_rx_lane1.capture_ctrl_q[7]$_SDFF_PN0_/CLK`` 147.6        301.8    201.1   83.0         291.8    233.6
``rx1_ctrl[6]``   ``u_rx_lane1.capture_ctrl_q[6]$_SDFF_PN0_/CLK`` 147.6        302.0    200.9   83.0         291.9    233.5
``rx1_ctrl[5]``   ``u_rx_lane1.capture_ctrl_q[5]$_SDFF_PN0_/CLK`` 147.6        301.6    201.3   83.0         291.7    233.8
``rx1_ctrl[4]``   ``u_rx_lane1.capture_ctrl_q[4]$_SDFF_PN0_/CLK`` 147.6        301.4    201.5   83.0         291.6    233.9
``rx1_ctrl[3]``   ``u_rx_lane1.capture_ctrl_q[3]$_SDFF_PN0_/CLK`` 147.6        301.6    201.3   82.9         291.7    233.8
``rx1_ctrl[2]``   ``u_rx_lane1.capture_ctrl_q[2]$_SDFF_PN0_/CLK`` 147.5        301.7    201.2   82.9         291.7    233.8
``rx1_ctrl[1]``   ``u_rx_lane1.capture_ctrl_q[1]$_SDFF_PN0_/CLK`` 147.5        301.7    201.3   82.9         291.7    233.8
``rx1_ctrl[0]``   ``u_rx_lane1.write_enable$_SDFF_PN0_/CLK``      147.3        301.3    201.7   82.7         291.4    234.2
================= =============================================== ============ ======== ======= ============ ======== =======
