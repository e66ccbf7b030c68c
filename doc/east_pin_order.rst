..
   ----------------------------------------------------------------
   east_pin_order.rst: east edge pins of the layout, north to south
   ----------------------------------------------------------------

=============================
Tully-TLP East Edge Pin Order
=============================

The east edge of ``tully_tlp`` carries 1,064 pins, which face the
link controller. They are listed below from north to south as the
layout places them, and checked against the order of the Tully-TLP
Interface Specification, section 1.7. This file and
``doc/east_pin_order.csv`` are written by ``make pin-order`` and are not
edited by hand.

The inputs of the run are listed below.

======== ======================================================
Item     Source
======== ======================================================
Run      W6
Commit   b1d32f0
Layout   run E15
Database ``build/tully_tlp/6_final.odb`` (SHA-256 89f077b4af1a)
Order    Tully-TLP Interface Specification, section 1.7
======== ======================================================

1. Groups
=========

Each group's span and the place of its clock are given below. Positions
are pin centers in um from the south edge of the die.

===== ==== =============== =============== ================== ===================================
Group Pins Northmost       Southmost       y (um)             Clock
===== ==== =============== =============== ================== ===================================
TX0   265  ``tx0_ctrl[7]`` ``tx0_data[0]`` 308.748 to 233.148 ``tx_ck0``, 132 north and 132 south
TX1   265  ``tx1_ctrl[7]`` ``tx1_data[0]`` 232.860 to 157.308 ``tx_ck1``, 132 north and 132 south
Link  2    ``lclk``        ``lrst_n``      157.020 to 156.752
RX0   266  ``rx0_ctrl[7]`` ``rx_rst0_n``   156.444 to 80.592  ``rx_ck0``, 132 north and 132 south
RX1   266  ``rx1_ctrl[7]`` ``rx_rst1_n``   80.316 to 4.432    ``rx_ck1``, 132 north and 132 south
===== ==== =============== =============== ================== ===================================

The pins lie on M4 and M6 at x 239.016 um, and the
pitch from pin to pin is 0.286 um on average.

2. Check
========

Every east pin stands where the interface's order puts it, and each
lane's clock has as many lane pins north of it as south.

3. Pins
=======

Every east pin is listed below from north to south.

===== ================= ========= ===== ======= ======= =====
Order Pin               Direction Layer x (um)  y (um)  Group
===== ================= ========= ===== ======= ======= =====
1     ``tx0_ctrl[7]``   output    M4    239.016 308.748 TX0
2     ``tx0_ctrl[6]``   output    M6    239.016 308.432 TX0
3     ``tx0_ctrl[5]``   output    M4    239.016 308.172 TX0
4     ``tx0_ctrl[4]``   output    M6    239.016 307.856 TX0
5     ``tx0_ctrl[3]``   output    M4    239.016 307.596 TX0
6     ``tx0_ctrl[2]``   output    M6    239.016 307.280 TX0
7     ``tx0_ctrl[1]``   output    M4    239.016 307.020 TX0
8     ``tx0_ctrl[0]``   output    M6    239.016 306.704 TX0
9     ``tx0_data[255]`` output    M4    239.016 306.444 TX0
10    ``tx0_data[254]`` output    M6    239.016 306.192 TX0
11    ``tx0_data[253]`` output    M4    239.016 305.868 TX0
12    ``tx0_data[252]`` output    M6    239.016 305.616 TX0
13    ``tx0_data[251]`` output    M4    239.016 305.292 TX0
14    ``tx0_data[250]`` output    M6    239.016 305.040 TX0
15    ``tx0_data[249]`` output    M4    239.016 304.716 TX0
16    ``tx0_data[248]`` output    M6    239.016 304.464 TX0
17    ``tx0_data[247]`` output    M4    239.016 304.140 TX0
18    ``tx0_data[246]`` output    M6    239.016 303.888 TX0
19    ``tx0_data[245]`` output    M4    239.016 303.564 TX0
20    ``tx0_data[244]`` output    M6    239.016 303.312 TX0
21    ``tx0_data[243]`` output    M4    239.016 303.036 TX0
22    ``tx0_data[242]`` output    M6    239.016 302.736 TX0
23    ``tx0_data[241]`` output    M4    239.016 302.460 TX0
24    ``tx0_data[240]`` output    M6    239.016 302.160 TX0
25    ``tx0_data[239]`` output    M4    239.016 301.884 TX0
26    ``tx0_data[238]`` output    M6    239.016 301.584 TX0
27    ``tx0_data[237]`` output    M4    239.016 301.308 TX0
28    ``tx0_data[236]`` output    M6    239.016 301.008 TX0
29    ``tx0_data[235]`` output    M4    239.016 300.732 TX0
30    ``tx0_data[234]`` output    M6    239.016 300.432 TX0
31    ``tx0_data[233]`` output    M4    239.016 300.156 TX0
32    ``tx0_data[232]`` output    M6    239.016 299.856 TX0
33    ``tx0_data[231]`` output    M4    239.016 299.580 TX0
34    ``tx0_data[230]`` output    M6    239.016 299.280 TX0
35    ``tx0_data[229]`` output    M4    239.016 299.004 TX0
36    ``tx0_data[228]`` output    M6    239.016 298.704 TX0
37    ``tx0_data[227]`` output    M4    239.016 298.428 TX0
38    ``tx0_data[226]`` output    M6    239.016 298.128 TX0
39    ``tx0_data[225]`` output    M4    239.016 297.852 TX0
40    ``tx0_data[224]`` output    M6    239.016 297.552 TX0
41    ``tx0_data[223]`` output    M4    239.016 297.276 TX0
42    ``tx0_data[222]`` output    M6    239.016 296.976 TX0
43    ``tx0_data[221]`` output    M4    239.016 296.700 TX0
44    ``tx0_data[220]`` output    M6    239.016 296.400 TX0
45    ``tx0_data[219]`` output    M4    239.016 296.124 TX0
46    ``tx0_data[218]`` output    M6    239.016 295.888 TX0
47    ``tx0_data[217]`` output    M4    239.016 295.548 TX0
48    ``tx0_data[216]`` output    M6    239.016 295.312 TX0
49    ``tx0_data[215]`` output    M4    239.016 295.020 TX0
50    ``tx0_data[214]`` output    M6    239.016 294.736 TX0
51    ``tx0_data[213]`` output    M4    239.016 294.444 TX0
52    ``tx0_data[212]`` output    M6    239.016 294.160 TX0
53    ``tx0_data[211]`` output    M4    239.016 293.868 TX0
54    ``tx0_data[210]`` output    M6    239.016 293.584 TX0
55    ``tx0_data[209]`` output    M4    239.016 293.292 TX0
56    ``tx0_data[208]`` output    M6    239.016 293.008 TX0
57    ``tx0_data[207]`` output    M4    239.016 292.716 TX0
58    ``tx0_data[206]`` output    M6    239.016 292.432 TX0
59    ``tx0_data[205]`` output    M4    239.016 292.140 TX0
60    ``tx0_data[204]`` output    M6    239.016 291.856 TX0
61    ``tx0_data[203]`` output    M4    239.016 291.564 TX0
62    ``tx0_data[202]`` output    M6    239.016 291.280 TX0
63    ``tx0_data[201]`` output    M4    239.016 290.988 TX0
64    ``tx0_data[200]`` output    M6    239.016 290.704 TX0
65    ``tx0_data[199]`` output    M4    239.016 290.412 TX0
66    ``tx0_data[198]`` output    M6    239.016 290.128 TX0
67    ``tx0_data[197]`` output    M4    239.016 289.836 TX0
68    ``tx0_data[196]`` output    M6    239.016 289.552 TX0
69    ``tx0_data[195]`` output    M4    239.016 289.260 TX0
70    ``tx0_data[194]`` output    M6    239.016 288.976 TX0
71    ``tx0_data[193]`` output    M4    239.016 288.684 TX0
72    ``tx0_data[192]`` output    M6    239.016 288.400 TX0
73    ``tx0_data[191]`` output    M4    239.016 288.108 TX0
74    ``tx0_data[190]`` output    M6    239.016 287.824 TX0
75    ``tx0_data[189]`` output    M4    239.016 287.532 TX0
76    ``tx0_data[188]`` output    M6    239.016 287.248 TX0
77    ``tx0_data[187]`` output    M4    239.016 287.004 TX0
78    ``tx0_data[186]`` output    M6    239.016 286.672 TX0
79    ``tx0_data[185]`` output    M4    239.016 286.428 TX0
80    ``tx0_data[184]`` output    M6    239.016 286.096 TX0
81    ``tx0_data[183]`` output    M4    239.016 285.852 TX0
82    ``tx0_data[182]`` output    M6    239.016 285.520 TX0
83    ``tx0_data[181]`` output    M4    239.016 285.276 TX0
84    ``tx0_data[180]`` output    M6    239.016 285.008 TX0
85    ``tx0_data[179]`` output    M4    239.016 284.700 TX0
86    ``tx0_data[178]`` output    M6    239.016 284.432 TX0
87    ``tx0_data[177]`` output    M4    239.016 284.124 TX0
88    ``tx0_data[176]`` output    M6    239.016 283.856 TX0
89    ``tx0_data[175]`` output    M4    239.016 283.548 TX0
90    ``tx0_data[174]`` output    M6    239.016 283.280 TX0
91    ``tx0_data[173]`` output    M4    239.016 282.972 TX0
92    ``tx0_data[172]`` output    M6    239.016 282.704 TX0
93    ``tx0_data[171]`` output    M4    239.016 282.396 TX0
94    ``tx0_data[170]`` output    M6    239.016 282.128 TX0
95    ``tx0_data[169]`` output    M4    239.016 281.820 TX0
96    ``tx0_data[168]`` output    M6    239.016 281.552 TX0
97    ``tx0_data[167]`` output    M4    239.016 281.244 TX0
98    ``tx0_data[166]`` output    M6    239.016 280.976 TX0
99    ``tx0_data[165]`` output    M4    239.016 280.668 TX0
100   ``tx0_data[164]`` output    M6    239.016 280.400 TX0
101   ``tx0_data[163]`` output    M4    239.016 280.092 TX0
102   ``tx0_data[162]`` output    M6    239.016 279.824 TX0
103   ``tx0_data[161]`` output    M4    239.016 279.564 TX0
104   ``tx0_data[160]`` output    M6    239.016 279.248 TX0
105   ``tx0_data[159]`` output    M4    239.016 278.988 TX0
106   ``tx0_data[158]`` output    M6    239.016 278.672 TX0
107   ``tx0_data[157]`` output    M4    239.016 278.412 TX0
108   ``tx0_data[156]`` output    M6    239.016 278.096 TX0
109   ``tx0_data[155]`` output    M4    239.016 277.836 TX0
110   ``tx0_data[154]`` output    M6    239.016 277.520 TX0
111   ``tx0_data[153]`` output    M4    239.016 277.260 TX0
112   ``tx0_data[152]`` output    M6    239.016 276.944 TX0
113   ``tx0_data[151]`` output    M4    239.016 276.684 TX0
114   ``tx0_data[150]`` output    M6    239.016 276.368 TX0
115   ``tx0_data[149]`` output    M4    239.016 276.108 TX0
116   ``tx0_data[148]`` output    M6    239.016 275.792 TX0
117   ``tx0_data[147]`` output    M4    239.016 275.532 TX0
118   ``tx0_data[146]`` output    M6    239.016 275.216 TX0
119   ``tx0_data[145]`` output    M4    239.016 274.956 TX0
120   ``tx0_data[144]`` output    M6    239.016 274.704 TX0
121   ``tx0_data[143]`` output    M4    239.016 274.380 TX0
122   ``tx0_data[142]`` output    M6    239.016 274.128 TX0
123   ``tx0_data[141]`` output    M4    239.016 273.804 TX0
124   ``tx0_data[140]`` output    M6    239.016 273.552 TX0
125   ``tx0_data[139]`` output    M4    239.016 273.228 TX0
126   ``tx0_data[138]`` output    M6    239.016 272.976 TX0
127   ``tx0_data[137]`` output    M4    239.016 272.652 TX0
128   ``tx0_data[136]`` output    M6    239.016 272.400 TX0
129   ``tx0_data[135]`` output    M4    239.016 272.076 TX0
130   ``tx0_data[134]`` output    M6    239.016 271.824 TX0
131   ``tx0_data[133]`` output    M4    239.016 271.548 TX0
132   ``tx0_data[132]`` output    M6    239.016 271.248 TX0
133   ``tx_ck0``        output    M4    239.016 270.972 TX0
134   ``tx0_data[131]`` output    M6    239.016 270.672 TX0
135   ``tx0_data[130]`` output    M4    239.016 270.396 TX0
136   ``tx0_data[129]`` output    M6    239.016 270.096 TX0
137   ``tx0_data[128]`` output    M4    239.016 269.820 TX0
138   ``tx0_data[127]`` output    M6    239.016 269.520 TX0
139   ``tx0_data[126]`` output    M4    239.016 269.244 TX0
140   ``tx0_data[125]`` output    M6    239.016 268.944 TX0
141   ``tx0_data[124]`` output    M4    239.016 268.668 TX0
142   ``tx0_data[123]`` output    M6    239.016 268.368 TX0
143   ``tx0_data[122]`` output    M4    239.016 268.092 TX0
144   ``tx0_data[121]`` output    M6    239.016 267.792 TX0
145   ``tx0_data[120]`` output    M4    239.016 267.516 TX0
146   ``tx0_data[119]`` output    M6    239.016 267.216 TX0
147   ``tx0_data[118]`` output    M4    239.016 266.940 TX0
148   ``tx0_data[117]`` output    M6    239.016 266.640 TX0
149   ``tx0_data[116]`` output    M4    239.016 266.364 TX0
150   ``tx0_data[115]`` output    M6    239.016 266.064 TX0
151   ``tx0_data[114]`` output    M4    239.016 265.788 TX0
152   ``tx0_data[113]`` output    M6    239.016 265.488 TX0
153   ``tx0_data[112]`` output    M4    239.016 265.212 TX0
154   ``tx0_data[111]`` output    M6    239.016 264.912 TX0
155   ``tx0_data[110]`` output    M4    239.016 264.636 TX0
156   ``tx0_data[109]`` output    M6    239.016 264.400 TX0
157   ``tx0_data[108]`` output    M4    239.016 264.060 TX0
158   ``tx0_data[107]`` output    M6    239.016 263.824 TX0
159   ``tx0_data[106]`` output    M4    239.016 263.532 TX0
160   ``tx0_data[105]`` output    M6    239.016 263.248 TX0
161   ``tx0_data[104]`` output    M4    239.016 262.956 TX0
162   ``tx0_data[103]`` output    M6    239.016 262.672 TX0
163   ``tx0_data[102]`` output    M4    239.016 262.380 TX0
164   ``tx0_data[101]`` output    M6    239.016 262.096 TX0
165   ``tx0_data[100]`` output    M4    239.016 261.804 TX0
166   ``tx0_data[99]``  output    M6    239.016 261.520 TX0
167   ``tx0_data[98]``  output    M4    239.016 261.228 TX0
168   ``tx0_data[97]``  output    M6    239.016 260.944 TX0
169   ``tx0_data[96]``  output    M4    239.016 260.652 TX0
170   ``tx0_data[95]``  output    M6    239.016 260.368 TX0
171   ``tx0_data[94]``  output    M4    239.016 260.076 TX0
172   ``tx0_data[93]``  output    M6    239.016 259.792 TX0
173   ``tx0_data[92]``  output    M4    239.016 259.500 TX0
174   ``tx0_data[91]``  output    M6    239.016 259.216 TX0
175   ``tx0_data[90]``  output    M4    239.016 258.924 TX0
176   ``tx0_data[89]``  output    M6    239.016 258.640 TX0
177   ``tx0_data[88]``  output    M4    239.016 258.348 TX0
178   ``tx0_data[87]``  output    M6    239.016 258.064 TX0
179   ``tx0_data[86]``  output    M4    239.016 257.772 TX0
180   ``tx0_data[85]``  output    M6    239.016 257.488 TX0
181   ``tx0_data[84]``  output    M4    239.016 257.196 TX0
182   ``tx0_data[83]``  output    M6    239.016 256.912 TX0
183   ``tx0_data[82]``  output    M4    239.016 256.620 TX0
184   ``tx0_data[81]``  output    M6    239.016 256.336 TX0
185   ``tx0_data[80]``  output    M4    239.016 256.092 TX0
186   ``tx0_data[79]``  output    M6    239.016 255.760 TX0
187   ``tx0_data[78]``  output    M4    239.016 255.516 TX0
188   ``tx0_data[77]``  output    M6    239.016 255.184 TX0
189   ``tx0_data[76]``  output    M4    239.016 254.940 TX0
190   ``tx0_data[75]``  output    M6    239.016 254.608 TX0
191   ``tx0_data[74]``  output    M4    239.016 254.364 TX0
192   ``tx0_data[73]``  output    M6    239.016 254.096 TX0
193   ``tx0_data[72]``  output    M4    239.016 253.788 TX0
194   ``tx0_data[71]``  output    M6    239.016 253.520 TX0
195   ``tx0_data[70]``  output    M4    239.016 253.212 TX0
196   ``tx0_data[69]``  output    M6    239.016 252.944 TX0
197   ``tx0_data[68]``  output    M4    239.016 252.636 TX0
198   ``tx0_data[67]``  output    M6    239.016 252.368 TX0
199   ``tx0_data[66]``  output    M4    239.016 252.060 TX0
200   ``tx0_data[65]``  output    M6    239.016 251.792 TX0
201   ``tx0_data[64]``  output    M4    239.016 251.484 TX0
202   ``tx0_data[63]``  output    M6    239.016 251.216 TX0
203   ``tx0_data[62]``  output    M4    239.016 250.908 TX0
204   ``tx0_data[61]``  output    M6    239.016 250.640 TX0
205   ``tx0_data[60]``  output    M4    239.016 250.332 TX0
206   ``tx0_data[59]``  output    M6    239.016 250.064 TX0
207   ``tx0_data[58]``  output    M4    239.016 249.756 TX0
208   ``tx0_data[57]``  output    M6    239.016 249.488 TX0
209   ``tx0_data[56]``  output    M4    239.016 249.180 TX0
210   ``tx0_data[55]``  output    M6    239.016 248.912 TX0
211   ``tx0_data[54]``  output    M4    239.016 248.604 TX0
212   ``tx0_data[53]``  output    M6    239.016 248.336 TX0
213   ``tx0_data[52]``  output    M4    239.016 248.076 TX0
214   ``tx0_data[51]``  output    M6    239.016 247.760 TX0
215   ``tx0_data[50]``  output    M4    239.016 247.500 TX0
216   ``tx0_data[49]``  output    M6    239.016 247.184 TX0
217   ``tx0_data[48]``  output    M4    239.016 246.924 TX0
218   ``tx0_data[47]``  output    M6    239.016 246.608 TX0
219   ``tx0_data[46]``  output    M4    239.016 246.348 TX0
220   ``tx0_data[45]``  output    M6    239.016 246.032 TX0
221   ``tx0_data[44]``  output    M4    239.016 245.772 TX0
222   ``tx0_data[43]``  output    M6    239.016 245.456 TX0
223   ``tx0_data[42]``  output    M4    239.016 245.196 TX0
224   ``tx0_data[41]``  output    M6    239.016 244.880 TX0
225   ``tx0_data[40]``  output    M4    239.016 244.620 TX0
226   ``tx0_data[39]``  output    M6    239.016 244.304 TX0
227   ``tx0_data[38]``  output    M4    239.016 244.044 TX0
228   ``tx0_data[37]``  output    M6    239.016 243.792 TX0
229   ``tx0_data[36]``  output    M4    239.016 243.468 TX0
230   ``tx0_data[35]``  output    M6    239.016 243.216 TX0
231   ``tx0_data[34]``  output    M4    239.016 242.892 TX0
232   ``tx0_data[33]``  output    M6    239.016 242.640 TX0
233   ``tx0_data[32]``  output    M4    239.016 242.316 TX0
234   ``tx0_data[31]``  output    M6    239.016 242.064 TX0
235   ``tx0_data[30]``  output    M4    239.016 241.740 TX0
236   ``tx0_data[29]``  output    M6    239.016 241.488 TX0
237   ``tx0_data[28]``  output    M4    239.016 241.164 TX0
238   ``tx0_data[27]``  output    M6    239.016 240.912 TX0
239   ``tx0_data[26]``  output    M4    239.016 240.588 TX0
240   ``tx0_data[25]``  output    M6    239.016 240.336 TX0
241   ``tx0_data[24]``  output    M4    239.016 240.060 TX0
242   ``tx0_data[23]``  output    M6    239.016 239.760 TX0
243   ``tx0_data[22]``  output    M4    239.016 239.484 TX0
244   ``tx0_data[21]``  output    M6    239.016 239.184 TX0
245   ``tx0_data[20]``  output    M4    239.016 238.908 TX0
246   ``tx0_data[19]``  output    M6    239.016 238.608 TX0
247   ``tx0_data[18]``  output    M4    239.016 238.332 TX0
248   ``tx0_data[17]``  output    M6    239.016 238.032 TX0
249   ``tx0_data[16]``  output    M4    239.016 237.756 TX0
250   ``tx0_data[15]``  output    M6    239.016 237.456 TX0
251   ``tx0_data[14]``  output    M4    239.016 237.180 TX0
252   ``tx0_data[13]``  output    M6    239.016 236.880 TX0
253   ``tx0_data[12]``  output    M4    239.016 236.604 TX0
254   ``tx0_data[11]``  output    M6    239.016 236.304 TX0
255   ``tx0_data[10]``  output    M4    239.016 236.028 TX0
256   ``tx0_data[9]``   output    M6    239.016 235.728 TX0
257   ``tx0_data[8]``   output    M4    239.016 235.452 TX0
258   ``tx0_data[7]``   output    M6    239.016 235.152 TX0
259   ``tx0_data[6]``   output    M4    239.016 234.876 TX0
260   ``tx0_data[5]``   output    M6    239.016 234.576 TX0
261   ``tx0_data[4]``   output    M4    239.016 234.300 TX0
262   ``tx0_data[3]``   output    M6    239.016 234.000 TX0
263   ``tx0_data[2]``   output    M4    239.016 233.724 TX0
264   ``tx0_data[1]``   output    M6    239.016 233.424 TX0
265   ``tx0_data[0]``   output    M4    239.016 233.148 TX0
266   ``tx1_ctrl[7]``   output    M4    239.016 232.860 TX1
267   ``tx1_ctrl[6]``   output    M6    239.016 232.592 TX1
268   ``tx1_ctrl[5]``   output    M4    239.016 232.332 TX1
269   ``tx1_ctrl[4]``   output    M6    239.016 232.016 TX1
270   ``tx1_ctrl[3]``   output    M4    239.016 231.756 TX1
271   ``tx1_ctrl[2]``   output    M6    239.016 231.440 TX1
272   ``tx1_ctrl[1]``   output    M4    239.016 231.180 TX1
273   ``tx1_ctrl[0]``   output    M6    239.016 230.864 TX1
274   ``tx1_data[255]`` output    M4    239.016 230.604 TX1
275   ``tx1_data[254]`` output    M6    239.016 230.288 TX1
276   ``tx1_data[253]`` output    M4    239.016 230.028 TX1
277   ``tx1_data[252]`` output    M6    239.016 229.712 TX1
278   ``tx1_data[251]`` output    M4    239.016 229.452 TX1
279   ``tx1_data[250]`` output    M6    239.016 229.136 TX1
280   ``tx1_data[249]`` output    M4    239.016 228.876 TX1
281   ``tx1_data[248]`` output    M6    239.016 228.560 TX1
282   ``tx1_data[247]`` output    M4    239.016 228.300 TX1
283   ``tx1_data[246]`` output    M6    239.016 228.048 TX1
284   ``tx1_data[245]`` output    M4    239.016 227.724 TX1
285   ``tx1_data[244]`` output    M6    239.016 227.472 TX1
286   ``tx1_data[243]`` output    M4    239.016 227.148 TX1
287   ``tx1_data[242]`` output    M6    239.016 226.896 TX1
288   ``tx1_data[241]`` output    M4    239.016 226.572 TX1
289   ``tx1_data[240]`` output    M6    239.016 226.320 TX1
290   ``tx1_data[239]`` output    M4    239.016 225.996 TX1
291   ``tx1_data[238]`` output    M6    239.016 225.744 TX1
292   ``tx1_data[237]`` output    M4    239.016 225.420 TX1
293   ``tx1_data[236]`` output    M6    239.016 225.168 TX1
294   ``tx1_data[235]`` output    M4    239.016 224.892 TX1
295   ``tx1_data[234]`` output    M6    239.016 224.592 TX1
296   ``tx1_data[233]`` output    M4    239.016 224.316 TX1
297   ``tx1_data[232]`` output    M6    239.016 224.016 TX1
298   ``tx1_data[231]`` output    M4    239.016 223.740 TX1
299   ``tx1_data[230]`` output    M6    239.016 223.440 TX1
300   ``tx1_data[229]`` output    M4    239.016 223.164 TX1
301   ``tx1_data[228]`` output    M6    239.016 222.864 TX1
302   ``tx1_data[227]`` output    M4    239.016 222.588 TX1
303   ``tx1_data[226]`` output    M6    239.016 222.288 TX1
304   ``tx1_data[225]`` output    M4    239.016 222.012 TX1
305   ``tx1_data[224]`` output    M6    239.016 221.712 TX1
306   ``tx1_data[223]`` output    M4    239.016 221.436 TX1
307   ``tx1_data[222]`` output    M6    239.016 221.136 TX1
308   ``tx1_data[221]`` output    M4    239.016 220.860 TX1
309   ``tx1_data[220]`` output    M6    239.016 220.560 TX1
310   ``tx1_data[219]`` output    M4    239.016 220.284 TX1
311   ``tx1_data[218]`` output    M6    239.016 219.984 TX1
312   ``tx1_data[217]`` output    M4    239.016 219.708 TX1
313   ``tx1_data[216]`` output    M6    239.016 219.408 TX1
314   ``tx1_data[215]`` output    M4    239.016 219.132 TX1
315   ``tx1_data[214]`` output    M6    239.016 218.832 TX1
316   ``tx1_data[213]`` output    M4    239.016 218.556 TX1
317   ``tx1_data[212]`` output    M6    239.016 218.256 TX1
318   ``tx1_data[211]`` output    M4    239.016 217.980 TX1
319   ``tx1_data[210]`` output    M6    239.016 217.744 TX1
320   ``tx1_data[209]`` output    M4    239.016 217.404 TX1
321   ``tx1_data[208]`` output    M6    239.016 217.168 TX1
322   ``tx1_data[207]`` output    M4    239.016 216.876 TX1
323   ``tx1_data[206]`` output    M6    239.016 216.592 TX1
324   ``tx1_data[205]`` output    M4    239.016 216.300 TX1
325   ``tx1_data[204]`` output    M6    239.016 216.016 TX1
326   ``tx1_data[203]`` output    M4    239.016 215.724 TX1
327   ``tx1_data[202]`` output    M6    239.016 215.440 TX1
328   ``tx1_data[201]`` output    M4    239.016 215.148 TX1
329   ``tx1_data[200]`` output    M6    239.016 214.864 TX1
330   ``tx1_data[199]`` output    M4    239.016 214.572 TX1
331   ``tx1_data[198]`` output    M6    239.016 214.288 TX1
332   ``tx1_data[197]`` output    M4    239.016 213.996 TX1
333   ``tx1_data[196]`` output    M6    239.016 213.712 TX1
334   ``tx1_data[195]`` output    M4    239.016 213.420 TX1
335   ``tx1_data[194]`` output    M6    239.016 213.136 TX1
336   ``tx1_data[193]`` output    M4    239.016 212.844 TX1
337   ``tx1_data[192]`` output    M6    239.016 212.560 TX1
338   ``tx1_data[191]`` output    M4    239.016 212.268 TX1
339   ``tx1_data[190]`` output    M6    239.016 211.984 TX1
340   ``tx1_data[189]`` output    M4    239.016 211.692 TX1
341   ``tx1_data[188]`` output    M6    239.016 211.408 TX1
342   ``tx1_data[187]`` output    M4    239.016 211.116 TX1
343   ``tx1_data[186]`` output    M6    239.016 210.832 TX1
344   ``tx1_data[185]`` output    M4    239.016 210.540 TX1
345   ``tx1_data[184]`` output    M6    239.016 210.256 TX1
346   ``tx1_data[183]`` output    M4    239.016 209.964 TX1
347   ``tx1_data[182]`` output    M6    239.016 209.680 TX1
348   ``tx1_data[181]`` output    M4    239.016 209.388 TX1
349   ``tx1_data[180]`` output    M6    239.016 209.104 TX1
350   ``tx1_data[179]`` output    M4    239.016 208.860 TX1
351   ``tx1_data[178]`` output    M6    239.016 208.528 TX1
352   ``tx1_data[177]`` output    M4    239.016 208.284 TX1
353   ``tx1_data[176]`` output    M6    239.016 207.952 TX1
354   ``tx1_data[175]`` output    M4    239.016 207.708 TX1
355   ``tx1_data[174]`` output    M6    239.016 207.376 TX1
356   ``tx1_data[173]`` output    M4    239.016 207.132 TX1
357   ``tx1_data[172]`` output    M6    239.016 206.864 TX1
358   ``tx1_data[171]`` output    M4    239.016 206.556 TX1
359   ``tx1_data[170]`` output    M6    239.016 206.288 TX1
360   ``tx1_data[169]`` output    M4    239.016 205.980 TX1
361   ``tx1_data[168]`` output    M6    239.016 205.712 TX1
362   ``tx1_data[167]`` output    M4    239.016 205.404 TX1
363   ``tx1_data[166]`` output    M6    239.016 205.136 TX1
364   ``tx1_data[165]`` output    M4    239.016 204.828 TX1
365   ``tx1_data[164]`` output    M6    239.016 204.560 TX1
366   ``tx1_data[163]`` output    M4    239.016 204.252 TX1
367   ``tx1_data[162]`` output    M6    239.016 203.984 TX1
368   ``tx1_data[161]`` output    M4    239.016 203.676 TX1
369   ``tx1_data[160]`` output    M6    239.016 203.408 TX1
370   ``tx1_data[159]`` output    M4    239.016 203.100 TX1
371   ``tx1_data[158]`` output    M6    239.016 202.832 TX1
372   ``tx1_data[157]`` output    M4    239.016 202.524 TX1
373   ``tx1_data[156]`` output    M6    239.016 202.256 TX1
374   ``tx1_data[155]`` output    M4    239.016 201.948 TX1
375   ``tx1_data[154]`` output    M6    239.016 201.680 TX1
376   ``tx1_data[153]`` output    M4    239.016 201.420 TX1
377   ``tx1_data[152]`` output    M6    239.016 201.104 TX1
378   ``tx1_data[151]`` output    M4    239.016 200.844 TX1
379   ``tx1_data[150]`` output    M6    239.016 200.528 TX1
380   ``tx1_data[149]`` output    M4    239.016 200.268 TX1
381   ``tx1_data[148]`` output    M6    239.016 199.952 TX1
382   ``tx1_data[147]`` output    M4    239.016 199.692 TX1
383   ``tx1_data[146]`` output    M6    239.016 199.376 TX1
384   ``tx1_data[145]`` output    M4    239.016 199.116 TX1
385   ``tx1_data[144]`` output    M6    239.016 198.800 TX1
386   ``tx1_data[143]`` output    M4    239.016 198.540 TX1
387   ``tx1_data[142]`` output    M6    239.016 198.224 TX1
388   ``tx1_data[141]`` output    M4    239.016 197.964 TX1
389   ``tx1_data[140]`` output    M6    239.016 197.648 TX1
390   ``tx1_data[139]`` output    M4    239.016 197.388 TX1
391   ``tx1_data[138]`` output    M6    239.016 197.072 TX1
392   ``tx1_data[137]`` output    M4    239.016 196.812 TX1
393   ``tx1_data[136]`` output    M6    239.016 196.560 TX1
394   ``tx1_data[135]`` output    M4    239.016 196.236 TX1
395   ``tx1_data[134]`` output    M6    239.016 195.984 TX1
396   ``tx1_data[133]`` output    M4    239.016 195.660 TX1
397   ``tx1_data[132]`` output    M6    239.016 195.408 TX1
398   ``tx_ck1``        output    M4    239.016 195.084 TX1
399   ``tx1_data[131]`` output    M6    239.016 194.832 TX1
400   ``tx1_data[130]`` output    M4    239.016 194.508 TX1
401   ``tx1_data[129]`` output    M6    239.016 194.256 TX1
402   ``tx1_data[128]`` output    M4    239.016 193.932 TX1
403   ``tx1_data[127]`` output    M6    239.016 193.680 TX1
404   ``tx1_data[126]`` output    M4    239.016 193.404 TX1
405   ``tx1_data[125]`` output    M6    239.016 193.104 TX1
406   ``tx1_data[124]`` output    M4    239.016 192.828 TX1
407   ``tx1_data[123]`` output    M6    239.016 192.528 TX1
408   ``tx1_data[122]`` output    M4    239.016 192.252 TX1
409   ``tx1_data[121]`` output    M6    239.016 191.952 TX1
410   ``tx1_data[120]`` output    M4    239.016 191.676 TX1
411   ``tx1_data[119]`` output    M6    239.016 191.376 TX1
412   ``tx1_data[118]`` output    M4    239.016 191.100 TX1
413   ``tx1_data[117]`` output    M6    239.016 190.800 TX1
414   ``tx1_data[116]`` output    M4    239.016 190.524 TX1
415   ``tx1_data[115]`` output    M6    239.016 190.224 TX1
416   ``tx1_data[114]`` output    M4    239.016 189.948 TX1
417   ``tx1_data[113]`` output    M6    239.016 189.648 TX1
418   ``tx1_data[112]`` output    M4    239.016 189.372 TX1
419   ``tx1_data[111]`` output    M6    239.016 189.072 TX1
420   ``tx1_data[110]`` output    M4    239.016 188.796 TX1
421   ``tx1_data[109]`` output    M6    239.016 188.496 TX1
422   ``tx1_data[108]`` output    M4    239.016 188.220 TX1
423   ``tx1_data[107]`` output    M6    239.016 187.920 TX1
424   ``tx1_data[106]`` output    M4    239.016 187.644 TX1
425   ``tx1_data[105]`` output    M6    239.016 187.344 TX1
426   ``tx1_data[104]`` output    M4    239.016 187.068 TX1
427   ``tx1_data[103]`` output    M6    239.016 186.768 TX1
428   ``tx1_data[102]`` output    M4    239.016 186.492 TX1
429   ``tx1_data[101]`` output    M6    239.016 186.256 TX1
430   ``tx1_data[100]`` output    M4    239.016 185.916 TX1
431   ``tx1_data[99]``  output    M6    239.016 185.680 TX1
432   ``tx1_data[98]``  output    M4    239.016 185.388 TX1
433   ``tx1_data[97]``  output    M6    239.016 185.104 TX1
434   ``tx1_data[96]``  output    M4    239.016 184.812 TX1
435   ``tx1_data[95]``  output    M6    239.016 184.528 TX1
436   ``tx1_data[94]``  output    M4    239.016 184.236 TX1
437   ``tx1_data[93]``  output    M6    239.016 183.952 TX1
438   ``tx1_data[92]``  output    M4    239.016 183.660 TX1
439   ``tx1_data[91]``  output    M6    239.016 183.376 TX1
440   ``tx1_data[90]``  output    M4    239.016 183.084 TX1
441   ``tx1_data[89]``  output    M6    239.016 182.800 TX1
442   ``tx1_data[88]``  output    M4    239.016 182.508 TX1
443   ``tx1_data[87]``  output    M6    239.016 182.224 TX1
444   ``tx1_data[86]``  output    M4    239.016 181.932 TX1
445   ``tx1_data[85]``  output    M6    239.016 181.648 TX1
446   ``tx1_data[84]``  output    M4    239.016 181.356 TX1
447   ``tx1_data[83]``  output    M6    239.016 181.072 TX1
448   ``tx1_data[82]``  output    M4    239.016 180.780 TX1
449   ``tx1_data[81]``  output    M6    239.016 180.496 TX1
450   ``tx1_data[80]``  output    M4    239.016 180.204 TX1
451   ``tx1_data[79]``  output    M6    239.016 179.920 TX1
452   ``tx1_data[78]``  output    M4    239.016 179.628 TX1
453   ``tx1_data[77]``  output    M6    239.016 179.344 TX1
454   ``tx1_data[76]``  output    M4    239.016 179.052 TX1
455   ``tx1_data[75]``  output    M6    239.016 178.768 TX1
456   ``tx1_data[74]``  output    M4    239.016 178.476 TX1
457   ``tx1_data[73]``  output    M6    239.016 178.192 TX1
458   ``tx1_data[72]``  output    M4    239.016 177.948 TX1
459   ``tx1_data[71]``  output    M6    239.016 177.616 TX1
460   ``tx1_data[70]``  output    M4    239.016 177.372 TX1
461   ``tx1_data[69]``  output    M6    239.016 177.040 TX1
462   ``tx1_data[68]``  output    M4    239.016 176.796 TX1
463   ``tx1_data[67]``  output    M6    239.016 176.464 TX1
464   ``tx1_data[66]``  output    M4    239.016 176.220 TX1
465   ``tx1_data[65]``  output    M6    239.016 175.952 TX1
466   ``tx1_data[64]``  output    M4    239.016 175.644 TX1
467   ``tx1_data[63]``  output    M6    239.016 175.376 TX1
468   ``tx1_data[62]``  output    M4    239.016 175.068 TX1
469   ``tx1_data[61]``  output    M6    239.016 174.800 TX1
470   ``tx1_data[60]``  output    M4    239.016 174.492 TX1
471   ``tx1_data[59]``  output    M6    239.016 174.224 TX1
472   ``tx1_data[58]``  output    M4    239.016 173.916 TX1
473   ``tx1_data[57]``  output    M6    239.016 173.648 TX1
474   ``tx1_data[56]``  output    M4    239.016 173.340 TX1
475   ``tx1_data[55]``  output    M6    239.016 173.072 TX1
476   ``tx1_data[54]``  output    M4    239.016 172.764 TX1
477   ``tx1_data[53]``  output    M6    239.016 172.496 TX1
478   ``tx1_data[52]``  output    M4    239.016 172.188 TX1
479   ``tx1_data[51]``  output    M6    239.016 171.920 TX1
480   ``tx1_data[50]``  output    M4    239.016 171.612 TX1
481   ``tx1_data[49]``  output    M6    239.016 171.344 TX1
482   ``tx1_data[48]``  output    M4    239.016 171.036 TX1
483   ``tx1_data[47]``  output    M6    239.016 170.768 TX1
484   ``tx1_data[46]``  output    M4    239.016 170.460 TX1
485   ``tx1_data[45]``  output    M6    239.016 170.192 TX1
486   ``tx1_data[44]``  output    M4    239.016 169.932 TX1
487   ``tx1_data[43]``  output    M6    239.016 169.616 TX1
488   ``tx1_data[42]``  output    M4    239.016 169.356 TX1
489   ``tx1_data[41]``  output    M6    239.016 169.040 TX1
490   ``tx1_data[40]``  output    M4    239.016 168.780 TX1
491   ``tx1_data[39]``  output    M6    239.016 168.464 TX1
492   ``tx1_data[38]``  output    M4    239.016 168.204 TX1
493   ``tx1_data[37]``  output    M6    239.016 167.888 TX1
494   ``tx1_data[36]``  output    M4    239.016 167.628 TX1
495   ``tx1_data[35]``  output    M6    239.016 167.312 TX1
496   ``tx1_data[34]``  output    M4    239.016 167.052 TX1
497   ``tx1_data[33]``  output    M6    239.016 166.736 TX1
498   ``tx1_data[32]``  output    M4    239.016 166.476 TX1
499   ``tx1_data[31]``  output    M6    239.016 166.160 TX1
500   ``tx1_data[30]``  output    M4    239.016 165.900 TX1
501   ``tx1_data[29]``  output    M6    239.016 165.648 TX1
502   ``tx1_data[28]``  output    M4    239.016 165.324 TX1
503   ``tx1_data[27]``  output    M6    239.016 165.072 TX1
504   ``tx1_data[26]``  output    M4    239.016 164.748 TX1
505   ``tx1_data[25]``  output    M6    239.016 164.496 TX1
506   ``tx1_data[24]``  output    M4    239.016 164.172 TX1
507   ``tx1_data[23]``  output    M6    239.016 163.920 TX1
508   ``tx1_data[22]``  output    M4    239.016 163.596 TX1
509   ``tx1_data[21]``  output    M6    239.016 163.344 TX1
510   ``tx1_data[20]``  output    M4    239.016 163.020 TX1
511   ``tx1_data[19]``  output    M6    239.016 162.768 TX1
512   ``tx1_data[18]``  output    M4    239.016 162.444 TX1
513   ``tx1_data[17]``  output    M6    239.016 162.192 TX1
514   ``tx1_data[16]``  output    M4    239.016 161.916 TX1
515   ``tx1_data[15]``  output    M6    239.016 161.616 TX1
516   ``tx1_data[14]``  output    M4    239.016 161.340 TX1
517   ``tx1_data[13]``  output    M6    239.016 161.040 TX1
518   ``tx1_data[12]``  output    M4    239.016 160.764 TX1
519   ``tx1_data[11]``  output    M6    239.016 160.464 TX1
520   ``tx1_data[10]``  output    M4    239.016 160.188 TX1
521   ``tx1_data[9]``   output    M6    239.016 159.888 TX1
522   ``tx1_data[8]``   output    M4    239.016 159.612 TX1
523   ``tx1_data[7]``   output    M6    239.016 159.312 TX1
524   ``tx1_data[6]``   output    M4    239.016 159.036 TX1
525   ``tx1_data[5]``   output    M6    239.016 158.736 TX1
526   ``tx1_data[4]``   output    M4    239.016 158.460 TX1
527   ``tx1_data[3]``   output    M6    239.016 158.160 TX1
528   ``tx1_data[2]``   output    M4    239.016 157.884 TX1
529   ``tx1_data[1]``   output    M6    239.016 157.584 TX1
530   ``tx1_data[0]``   output    M4    239.016 157.308 TX1
531   ``lclk``          input     M4    239.016 157.020 Link
532   ``lrst_n``        input     M6    239.016 156.752 Link
533   ``rx0_ctrl[7]``   input     M4    239.016 156.444 RX0
534   ``rx0_ctrl[6]``   input     M6    239.016 156.176 RX0
535   ``rx0_ctrl[5]``   input     M4    239.016 155.868 RX0
536   ``rx0_ctrl[4]``   input     M6    239.016 155.600 RX0
537   ``rx0_ctrl[3]``   input     M4    239.016 155.292 RX0
538   ``rx0_ctrl[2]``   input     M6    239.016 155.024 RX0
539   ``rx0_ctrl[1]``   input     M4    239.016 154.716 RX0
540   ``rx0_ctrl[0]``   input     M6    239.016 154.448 RX0
541   ``rx0_data[255]`` input     M4    239.016 154.188 RX0
542   ``rx0_data[254]`` input     M6    239.016 153.872 RX0
543   ``rx0_data[253]`` input     M4    239.016 153.612 RX0
544   ``rx0_data[252]`` input     M6    239.016 153.296 RX0
545   ``rx0_data[251]`` input     M4    239.016 153.036 RX0
546   ``rx0_data[250]`` input     M6    239.016 152.720 RX0
547   ``rx0_data[249]`` input     M4    239.016 152.460 RX0
548   ``rx0_data[248]`` input     M6    239.016 152.144 RX0
549   ``rx0_data[247]`` input     M4    239.016 151.884 RX0
550   ``rx0_data[246]`` input     M6    239.016 151.568 RX0
551   ``rx0_data[245]`` input     M4    239.016 151.308 RX0
552   ``rx0_data[244]`` input     M6    239.016 150.992 RX0
553   ``rx0_data[243]`` input     M4    239.016 150.732 RX0
554   ``rx0_data[242]`` input     M6    239.016 150.416 RX0
555   ``rx0_data[241]`` input     M4    239.016 150.156 RX0
556   ``rx0_data[240]`` input     M6    239.016 149.904 RX0
557   ``rx0_data[239]`` input     M4    239.016 149.580 RX0
558   ``rx0_data[238]`` input     M6    239.016 149.328 RX0
559   ``rx0_data[237]`` input     M4    239.016 149.004 RX0
560   ``rx0_data[236]`` input     M6    239.016 148.752 RX0
561   ``rx0_data[235]`` input     M4    239.016 148.428 RX0
562   ``rx0_data[234]`` input     M6    239.016 148.176 RX0
563   ``rx0_data[233]`` input     M4    239.016 147.852 RX0
564   ``rx0_data[232]`` input     M6    239.016 147.600 RX0
565   ``rx0_data[231]`` input     M4    239.016 147.276 RX0
566   ``rx0_data[230]`` input     M6    239.016 147.024 RX0
567   ``rx0_data[229]`` input     M4    239.016 146.748 RX0
568   ``rx0_data[228]`` input     M6    239.016 146.448 RX0
569   ``rx0_data[227]`` input     M4    239.016 146.172 RX0
570   ``rx0_data[226]`` input     M6    239.016 145.872 RX0
571   ``rx0_data[225]`` input     M4    239.016 145.596 RX0
572   ``rx0_data[224]`` input     M6    239.016 145.296 RX0
573   ``rx0_data[223]`` input     M4    239.016 145.020 RX0
574   ``rx0_data[222]`` input     M6    239.016 144.720 RX0
575   ``rx0_data[221]`` input     M4    239.016 144.444 RX0
576   ``rx0_data[220]`` input     M6    239.016 144.144 RX0
577   ``rx0_data[219]`` input     M4    239.016 143.868 RX0
578   ``rx0_data[218]`` input     M6    239.016 143.568 RX0
579   ``rx0_data[217]`` input     M4    239.016 143.292 RX0
580   ``rx0_data[216]`` input     M6    239.016 142.992 RX0
581   ``rx0_data[215]`` input     M4    239.016 142.716 RX0
582   ``rx0_data[214]`` input     M6    239.016 142.416 RX0
583   ``rx0_data[213]`` input     M4    239.016 142.140 RX0
584   ``rx0_data[212]`` input     M6    239.016 141.840 RX0
585   ``rx0_data[211]`` input     M4    239.016 141.564 RX0
586   ``rx0_data[210]`` input     M6    239.016 141.264 RX0
587   ``rx0_data[209]`` input     M4    239.016 140.988 RX0
588   ``rx0_data[208]`` input     M6    239.016 140.688 RX0
589   ``rx0_data[207]`` input     M4    239.016 140.412 RX0
590   ``rx0_data[206]`` input     M6    239.016 140.112 RX0
591   ``rx0_data[205]`` input     M4    239.016 139.836 RX0
592   ``rx0_data[204]`` input     M6    239.016 139.600 RX0
593   ``rx0_data[203]`` input     M4    239.016 139.260 RX0
594   ``rx0_data[202]`` input     M6    239.016 139.024 RX0
595   ``rx0_data[201]`` input     M4    239.016 138.732 RX0
596   ``rx0_data[200]`` input     M6    239.016 138.448 RX0
597   ``rx0_data[199]`` input     M4    239.016 138.156 RX0
598   ``rx0_data[198]`` input     M6    239.016 137.872 RX0
599   ``rx0_data[197]`` input     M4    239.016 137.580 RX0
600   ``rx0_data[196]`` input     M6    239.016 137.296 RX0
601   ``rx0_data[195]`` input     M4    239.016 137.004 RX0
602   ``rx0_data[194]`` input     M6    239.016 136.720 RX0
603   ``rx0_data[193]`` input     M4    239.016 136.428 RX0
604   ``rx0_data[192]`` input     M6    239.016 136.144 RX0
605   ``rx0_data[191]`` input     M4    239.016 135.852 RX0
606   ``rx0_data[190]`` input     M6    239.016 135.568 RX0
607   ``rx0_data[189]`` input     M4    239.016 135.276 RX0
608   ``rx0_data[188]`` input     M6    239.016 134.992 RX0
609   ``rx0_data[187]`` input     M4    239.016 134.700 RX0
610   ``rx0_data[186]`` input     M6    239.016 134.416 RX0
611   ``rx0_data[185]`` input     M4    239.016 134.124 RX0
612   ``rx0_data[184]`` input     M6    239.016 133.840 RX0
613   ``rx0_data[183]`` input     M4    239.016 133.548 RX0
614   ``rx0_data[182]`` input     M6    239.016 133.264 RX0
615   ``rx0_data[181]`` input     M4    239.016 132.972 RX0
616   ``rx0_data[180]`` input     M6    239.016 132.688 RX0
617   ``rx0_data[179]`` input     M4    239.016 132.396 RX0
618   ``rx0_data[178]`` input     M6    239.016 132.112 RX0
619   ``rx0_data[177]`` input     M4    239.016 131.820 RX0
620   ``rx0_data[176]`` input     M6    239.016 131.536 RX0
621   ``rx0_data[175]`` input     M4    239.016 131.244 RX0
622   ``rx0_data[174]`` input     M6    239.016 130.960 RX0
623   ``rx0_data[173]`` input     M4    239.016 130.716 RX0
624   ``rx0_data[172]`` input     M6    239.016 130.384 RX0
625   ``rx0_data[171]`` input     M4    239.016 130.140 RX0
626   ``rx0_data[170]`` input     M6    239.016 129.808 RX0
627   ``rx0_data[169]`` input     M4    239.016 129.564 RX0
628   ``rx0_data[168]`` input     M6    239.016 129.296 RX0
629   ``rx0_data[167]`` input     M4    239.016 128.988 RX0
630   ``rx0_data[166]`` input     M6    239.016 128.720 RX0
631   ``rx0_data[165]`` input     M4    239.016 128.412 RX0
632   ``rx0_data[164]`` input     M6    239.016 128.144 RX0
633   ``rx0_data[163]`` input     M4    239.016 127.836 RX0
634   ``rx0_data[162]`` input     M6    239.016 127.568 RX0
635   ``rx0_data[161]`` input     M4    239.016 127.260 RX0
636   ``rx0_data[160]`` input     M6    239.016 126.992 RX0
637   ``rx0_data[159]`` input     M4    239.016 126.684 RX0
638   ``rx0_data[158]`` input     M6    239.016 126.416 RX0
639   ``rx0_data[157]`` input     M4    239.016 126.108 RX0
640   ``rx0_data[156]`` input     M6    239.016 125.840 RX0
641   ``rx0_data[155]`` input     M4    239.016 125.532 RX0
642   ``rx0_data[154]`` input     M6    239.016 125.264 RX0
643   ``rx0_data[153]`` input     M4    239.016 124.956 RX0
644   ``rx0_data[152]`` input     M6    239.016 124.688 RX0
645   ``rx0_data[151]`` input     M4    239.016 124.380 RX0
646   ``rx0_data[150]`` input     M6    239.016 124.112 RX0
647   ``rx0_data[149]`` input     M4    239.016 123.804 RX0
648   ``rx0_data[148]`` input     M6    239.016 123.536 RX0
649   ``rx0_data[147]`` input     M4    239.016 123.276 RX0
650   ``rx0_data[146]`` input     M6    239.016 122.960 RX0
651   ``rx0_data[145]`` input     M4    239.016 122.700 RX0
652   ``rx0_data[144]`` input     M6    239.016 122.384 RX0
653   ``rx0_data[143]`` input     M4    239.016 122.124 RX0
654   ``rx0_data[142]`` input     M6    239.016 121.808 RX0
655   ``rx0_data[141]`` input     M4    239.016 121.548 RX0
656   ``rx0_data[140]`` input     M6    239.016 121.232 RX0
657   ``rx0_data[139]`` input     M4    239.016 120.972 RX0
658   ``rx0_data[138]`` input     M6    239.016 120.656 RX0
659   ``rx0_data[137]`` input     M4    239.016 120.396 RX0
660   ``rx0_data[136]`` input     M6    239.016 120.080 RX0
661   ``rx0_data[135]`` input     M4    239.016 119.820 RX0
662   ``rx0_data[134]`` input     M6    239.016 119.504 RX0
663   ``rx0_data[133]`` input     M4    239.016 119.244 RX0
664   ``rx0_data[132]`` input     M6    239.016 118.928 RX0
665   ``rx_ck0``        input     M4    239.016 118.668 RX0
666   ``rx0_data[131]`` input     M6    239.016 118.416 RX0
667   ``rx0_data[130]`` input     M4    239.016 118.092 RX0
668   ``rx0_data[129]`` input     M6    239.016 117.840 RX0
669   ``rx0_data[128]`` input     M4    239.016 117.516 RX0
670   ``rx0_data[127]`` input     M6    239.016 117.264 RX0
671   ``rx0_data[126]`` input     M4    239.016 116.940 RX0
672   ``rx0_data[125]`` input     M6    239.016 116.688 RX0
673   ``rx0_data[124]`` input     M4    239.016 116.364 RX0
674   ``rx0_data[123]`` input     M6    239.016 116.112 RX0
675   ``rx0_data[122]`` input     M4    239.016 115.788 RX0
676   ``rx0_data[121]`` input     M6    239.016 115.536 RX0
677   ``rx0_data[120]`` input     M4    239.016 115.260 RX0
678   ``rx0_data[119]`` input     M6    239.016 114.960 RX0
679   ``rx0_data[118]`` input     M4    239.016 114.684 RX0
680   ``rx0_data[117]`` input     M6    239.016 114.384 RX0
681   ``rx0_data[116]`` input     M4    239.016 114.108 RX0
682   ``rx0_data[115]`` input     M6    239.016 113.808 RX0
683   ``rx0_data[114]`` input     M4    239.016 113.532 RX0
684   ``rx0_data[113]`` input     M6    239.016 113.232 RX0
685   ``rx0_data[112]`` input     M4    239.016 112.956 RX0
686   ``rx0_data[111]`` input     M6    239.016 112.656 RX0
687   ``rx0_data[110]`` input     M4    239.016 112.380 RX0
688   ``rx0_data[109]`` input     M6    239.016 112.080 RX0
689   ``rx0_data[108]`` input     M4    239.016 111.804 RX0
690   ``rx0_data[107]`` input     M6    239.016 111.504 RX0
691   ``rx0_data[106]`` input     M4    239.016 111.228 RX0
692   ``rx0_data[105]`` input     M6    239.016 110.928 RX0
693   ``rx0_data[104]`` input     M4    239.016 110.652 RX0
694   ``rx0_data[103]`` input     M6    239.016 110.352 RX0
695   ``rx0_data[102]`` input     M4    239.016 110.076 RX0
696   ``rx0_data[101]`` input     M6    239.016 109.776 RX0
697   ``rx0_data[100]`` input     M4    239.016 109.500 RX0
698   ``rx0_data[99]``  input     M6    239.016 109.200 RX0
699   ``rx0_data[98]``  input     M4    239.016 108.924 RX0
700   ``rx0_data[97]``  input     M6    239.016 108.624 RX0
701   ``rx0_data[96]``  input     M4    239.016 108.348 RX0
702   ``rx0_data[95]``  input     M6    239.016 108.112 RX0
703   ``rx0_data[94]``  input     M4    239.016 107.772 RX0
704   ``rx0_data[93]``  input     M6    239.016 107.536 RX0
705   ``rx0_data[92]``  input     M4    239.016 107.244 RX0
706   ``rx0_data[91]``  input     M6    239.016 106.960 RX0
707   ``rx0_data[90]``  input     M4    239.016 106.668 RX0
708   ``rx0_data[89]``  input     M6    239.016 106.384 RX0
709   ``rx0_data[88]``  input     M4    239.016 106.092 RX0
710   ``rx0_data[87]``  input     M6    239.016 105.808 RX0
711   ``rx0_data[86]``  input     M4    239.016 105.516 RX0
712   ``rx0_data[85]``  input     M6    239.016 105.232 RX0
713   ``rx0_data[84]``  input     M4    239.016 104.940 RX0
714   ``rx0_data[83]``  input     M6    239.016 104.656 RX0
715   ``rx0_data[82]``  input     M4    239.016 104.364 RX0
716   ``rx0_data[81]``  input     M6    239.016 104.080 RX0
717   ``rx0_data[80]``  input     M4    239.016 103.788 RX0
718   ``rx0_data[79]``  input     M6    239.016 103.504 RX0
719   ``rx0_data[78]``  input     M4    239.016 103.212 RX0
720   ``rx0_data[77]``  input     M6    239.016 102.928 RX0
721   ``rx0_data[76]``  input     M4    239.016 102.636 RX0
722   ``rx0_data[75]``  input     M6    239.016 102.352 RX0
723   ``rx0_data[74]``  input     M4    239.016 102.060 RX0
724   ``rx0_data[73]``  input     M6    239.016 101.776 RX0
725   ``rx0_data[72]``  input     M4    239.016 101.484 RX0
726   ``rx0_data[71]``  input     M6    239.016 101.200 RX0
727   ``rx0_data[70]``  input     M4    239.016 100.908 RX0
728   ``rx0_data[69]``  input     M6    239.016 100.624 RX0
729   ``rx0_data[68]``  input     M4    239.016 100.332 RX0
730   ``rx0_data[67]``  input     M6    239.016 100.048 RX0
731   ``rx0_data[66]``  input     M4    239.016 99.804  RX0
732   ``rx0_data[65]``  input     M6    239.016 99.472  RX0
733   ``rx0_data[64]``  input     M4    239.016 99.228  RX0
734   ``rx0_data[63]``  input     M6    239.016 98.896  RX0
735   ``rx0_data[62]``  input     M4    239.016 98.652  RX0
736   ``rx0_data[61]``  input     M6    239.016 98.320  RX0
737   ``rx0_data[60]``  input     M4    239.016 98.076  RX0
738   ``rx0_data[59]``  input     M6    239.016 97.808  RX0
739   ``rx0_data[58]``  input     M4    239.016 97.500  RX0
740   ``rx0_data[57]``  input     M6    239.016 97.232  RX0
741   ``rx0_data[56]``  input     M4    239.016 96.924  RX0
742   ``rx0_data[55]``  input     M6    239.016 96.656  RX0
743   ``rx0_data[54]``  input     M4    239.016 96.348  RX0
744   ``rx0_data[53]``  input     M6    239.016 96.080  RX0
745   ``rx0_data[52]``  input     M4    239.016 95.772  RX0
746   ``rx0_data[51]``  input     M6    239.016 95.504  RX0
747   ``rx0_data[50]``  input     M4    239.016 95.196  RX0
748   ``rx0_data[49]``  input     M6    239.016 94.928  RX0
749   ``rx0_data[48]``  input     M4    239.016 94.620  RX0
750   ``rx0_data[47]``  input     M6    239.016 94.352  RX0
751   ``rx0_data[46]``  input     M4    239.016 94.044  RX0
752   ``rx0_data[45]``  input     M6    239.016 93.776  RX0
753   ``rx0_data[44]``  input     M4    239.016 93.468  RX0
754   ``rx0_data[43]``  input     M6    239.016 93.200  RX0
755   ``rx0_data[42]``  input     M4    239.016 92.892  RX0
756   ``rx0_data[41]``  input     M6    239.016 92.624  RX0
757   ``rx0_data[40]``  input     M4    239.016 92.316  RX0
758   ``rx0_data[39]``  input     M6    239.016 92.048  RX0
759   ``rx0_data[38]``  input     M4    239.016 91.788  RX0
760   ``rx0_data[37]``  input     M6    239.016 91.472  RX0
761   ``rx0_data[36]``  input     M4    239.016 91.212  RX0
762   ``rx0_data[35]``  input     M6    239.016 90.896  RX0
763   ``rx0_data[34]``  input     M4    239.016 90.636  RX0
764   ``rx0_data[33]``  input     M6    239.016 90.320  RX0
765   ``rx0_data[32]``  input     M4    239.016 90.060  RX0
766   ``rx0_data[31]``  input     M6    239.016 89.744  RX0
767   ``rx0_data[30]``  input     M4    239.016 89.484  RX0
768   ``rx0_data[29]``  input     M6    239.016 89.168  RX0
769   ``rx0_data[28]``  input     M4    239.016 88.908  RX0
770   ``rx0_data[27]``  input     M6    239.016 88.592  RX0
771   ``rx0_data[26]``  input     M4    239.016 88.332  RX0
772   ``rx0_data[25]``  input     M6    239.016 88.016  RX0
773   ``rx0_data[24]``  input     M4    239.016 87.756  RX0
774   ``rx0_data[23]``  input     M6    239.016 87.504  RX0
775   ``rx0_data[22]``  input     M4    239.016 87.180  RX0
776   ``rx0_data[21]``  input     M6    239.016 86.928  RX0
777   ``rx0_data[20]``  input     M4    239.016 86.604  RX0
778   ``rx0_data[19]``  input     M6    239.016 86.352  RX0
779   ``rx0_data[18]``  input     M4    239.016 86.028  RX0
780   ``rx0_data[17]``  input     M6    239.016 85.776  RX0
781   ``rx0_data[16]``  input     M4    239.016 85.452  RX0
782   ``rx0_data[15]``  input     M6    239.016 85.200  RX0
783   ``rx0_data[14]``  input     M4    239.016 84.876  RX0
784   ``rx0_data[13]``  input     M6    239.016 84.624  RX0
785   ``rx0_data[12]``  input     M4    239.016 84.348  RX0
786   ``rx0_data[11]``  input     M6    239.016 84.048  RX0
787   ``rx0_data[10]``  input     M4    239.016 83.772  RX0
788   ``rx0_data[9]``   input     M6    239.016 83.472  RX0
789   ``rx0_data[8]``   input     M4    239.016 83.196  RX0
790   ``rx0_data[7]``   input     M6    239.016 82.896  RX0
791   ``rx0_data[6]``   input     M4    239.016 82.620  RX0
792   ``rx0_data[5]``   input     M6    239.016 82.320  RX0
793   ``rx0_data[4]``   input     M4    239.016 82.044  RX0
794   ``rx0_data[3]``   input     M6    239.016 81.744  RX0
795   ``rx0_data[2]``   input     M4    239.016 81.468  RX0
796   ``rx0_data[1]``   input     M6    239.016 81.168  RX0
797   ``rx0_data[0]``   input     M4    239.016 80.892  RX0
798   ``rx_rst0_n``     input     M6    239.016 80.592  RX0
799   ``rx1_ctrl[7]``   input     M4    239.016 80.316  RX1
800   ``rx1_ctrl[6]``   input     M6    239.016 80.016  RX1
801   ``rx1_ctrl[5]``   input     M4    239.016 79.740  RX1
802   ``rx1_ctrl[4]``   input     M6    239.016 79.440  RX1
803   ``rx1_ctrl[3]``   input     M4    239.016 79.164  RX1
804   ``rx1_ctrl[2]``   input     M6    239.016 78.864  RX1
805   ``rx1_ctrl[1]``   input     M4    239.016 78.588  RX1
806   ``rx1_ctrl[0]``   input     M6    239.016 78.288  RX1
807   ``rx1_data[255]`` input     M4    239.016 78.012  RX1
808   ``rx1_data[254]`` input     M6    239.016 77.712  RX1
809   ``rx1_data[253]`` input     M4    239.016 77.436  RX1
810   ``rx1_data[252]`` input     M6    239.016 77.200  RX1
811   ``rx1_data[251]`` input     M4    239.016 76.860  RX1
812   ``rx1_data[250]`` input     M6    239.016 76.624  RX1
813   ``rx1_data[249]`` input     M4    239.016 76.332  RX1
814   ``rx1_data[248]`` input     M6    239.016 76.048  RX1
815   ``rx1_data[247]`` input     M4    239.016 75.756  RX1
816   ``rx1_data[246]`` input     M6    239.016 75.472  RX1
817   ``rx1_data[245]`` input     M4    239.016 75.180  RX1
818   ``rx1_data[244]`` input     M6    239.016 74.896  RX1
819   ``rx1_data[243]`` input     M4    239.016 74.604  RX1
820   ``rx1_data[242]`` input     M6    239.016 74.320  RX1
821   ``rx1_data[241]`` input     M4    239.016 74.028  RX1
822   ``rx1_data[240]`` input     M6    239.016 73.744  RX1
823   ``rx1_data[239]`` input     M4    239.016 73.452  RX1
824   ``rx1_data[238]`` input     M6    239.016 73.168  RX1
825   ``rx1_data[237]`` input     M4    239.016 72.876  RX1
826   ``rx1_data[236]`` input     M6    239.016 72.592  RX1
827   ``rx1_data[235]`` input     M4    239.016 72.300  RX1
828   ``rx1_data[234]`` input     M6    239.016 72.016  RX1
829   ``rx1_data[233]`` input     M4    239.016 71.724  RX1
830   ``rx1_data[232]`` input     M6    239.016 71.440  RX1
831   ``rx1_data[231]`` input     M4    239.016 71.148  RX1
832   ``rx1_data[230]`` input     M6    239.016 70.864  RX1
833   ``rx1_data[229]`` input     M4    239.016 70.572  RX1
834   ``rx1_data[228]`` input     M6    239.016 70.288  RX1
835   ``rx1_data[227]`` input     M4    239.016 69.996  RX1
836   ``rx1_data[226]`` input     M6    239.016 69.712  RX1
837   ``rx1_data[225]`` input     M4    239.016 69.420  RX1
838   ``rx1_data[224]`` input     M6    239.016 69.136  RX1
839   ``rx1_data[223]`` input     M4    239.016 68.844  RX1
840   ``rx1_data[222]`` input     M6    239.016 68.560  RX1
841   ``rx1_data[221]`` input     M4    239.016 68.316  RX1
842   ``rx1_data[220]`` input     M6    239.016 67.984  RX1
843   ``rx1_data[219]`` input     M4    239.016 67.740  RX1
844   ``rx1_data[218]`` input     M6    239.016 67.408  RX1
845   ``rx1_data[217]`` input     M4    239.016 67.164  RX1
846   ``rx1_data[216]`` input     M6    239.016 66.832  RX1
847   ``rx1_data[215]`` input     M4    239.016 66.588  RX1
848   ``rx1_data[214]`` input     M6    239.016 66.320  RX1
849   ``rx1_data[213]`` input     M4    239.016 66.012  RX1
850   ``rx1_data[212]`` input     M6    239.016 65.744  RX1
851   ``rx1_data[211]`` input     M4    239.016 65.436  RX1
852   ``rx1_data[210]`` input     M6    239.016 65.168  RX1
853   ``rx1_data[209]`` input     M4    239.016 64.860  RX1
854   ``rx1_data[208]`` input     M6    239.016 64.592  RX1
855   ``rx1_data[207]`` input     M4    239.016 64.284  RX1
856   ``rx1_data[206]`` input     M6    239.016 64.016  RX1
857   ``rx1_data[205]`` input     M4    239.016 63.708  RX1
858   ``rx1_data[204]`` input     M6    239.016 63.440  RX1
859   ``rx1_data[203]`` input     M4    239.016 63.132  RX1
860   ``rx1_data[202]`` input     M6    239.016 62.864  RX1
861   ``rx1_data[201]`` input     M4    239.016 62.556  RX1
862   ``rx1_data[200]`` input     M6    239.016 62.288  RX1
863   ``rx1_data[199]`` input     M4    239.016 61.980  RX1
864   ``rx1_data[198]`` input     M6    239.016 61.712  RX1
865   ``rx1_data[197]`` input     M4    239.016 61.404  RX1
866   ``rx1_data[196]`` input     M6    239.016 61.136  RX1
867   ``rx1_data[195]`` input     M4    239.016 60.876  RX1
868   ``rx1_data[194]`` input     M6    239.016 60.560  RX1
869   ``rx1_data[193]`` input     M4    239.016 60.300  RX1
870   ``rx1_data[192]`` input     M6    239.016 59.984  RX1
871   ``rx1_data[191]`` input     M4    239.016 59.724  RX1
872   ``rx1_data[190]`` input     M6    239.016 59.408  RX1
873   ``rx1_data[189]`` input     M4    239.016 59.148  RX1
874   ``rx1_data[188]`` input     M6    239.016 58.832  RX1
875   ``rx1_data[187]`` input     M4    239.016 58.572  RX1
876   ``rx1_data[186]`` input     M6    239.016 58.256  RX1
877   ``rx1_data[185]`` input     M4    239.016 57.996  RX1
878   ``rx1_data[184]`` input     M6    239.016 57.680  RX1
879   ``rx1_data[183]`` input     M4    239.016 57.420  RX1
880   ``rx1_data[182]`` input     M6    239.016 57.104  RX1
881   ``rx1_data[181]`` input     M4    239.016 56.844  RX1
882   ``rx1_data[180]`` input     M6    239.016 56.528  RX1
883   ``rx1_data[179]`` input     M4    239.016 56.268  RX1
884   ``rx1_data[178]`` input     M6    239.016 56.016  RX1
885   ``rx1_data[177]`` input     M4    239.016 55.692  RX1
886   ``rx1_data[176]`` input     M6    239.016 55.440  RX1
887   ``rx1_data[175]`` input     M4    239.016 55.116  RX1
888   ``rx1_data[174]`` input     M6    239.016 54.864  RX1
889   ``rx1_data[173]`` input     M4    239.016 54.540  RX1
890   ``rx1_data[172]`` input     M6    239.016 54.288  RX1
891   ``rx1_data[171]`` input     M4    239.016 53.964  RX1
892   ``rx1_data[170]`` input     M6    239.016 53.712  RX1
893   ``rx1_data[169]`` input     M4    239.016 53.388  RX1
894   ``rx1_data[168]`` input     M6    239.016 53.136  RX1
895   ``rx1_data[167]`` input     M4    239.016 52.860  RX1
896   ``rx1_data[166]`` input     M6    239.016 52.560  RX1
897   ``rx1_data[165]`` input     M4    239.016 52.284  RX1
898   ``rx1_data[164]`` input     M6    239.016 51.984  RX1
899   ``rx1_data[163]`` input     M4    239.016 51.708  RX1
900   ``rx1_data[162]`` input     M6    239.016 51.408  RX1
901   ``rx1_data[161]`` input     M4    239.016 51.132  RX1
902   ``rx1_data[160]`` input     M6    239.016 50.832  RX1
903   ``rx1_data[159]`` input     M4    239.016 50.556  RX1
904   ``rx1_data[158]`` input     M6    239.016 50.256  RX1
905   ``rx1_data[157]`` input     M4    239.016 49.980  RX1
906   ``rx1_data[156]`` input     M6    239.016 49.680  RX1
907   ``rx1_data[155]`` input     M4    239.016 49.404  RX1
908   ``rx1_data[154]`` input     M6    239.016 49.104  RX1
909   ``rx1_data[153]`` input     M4    239.016 48.828  RX1
910   ``rx1_data[152]`` input     M6    239.016 48.528  RX1
911   ``rx1_data[151]`` input     M4    239.016 48.252  RX1
912   ``rx1_data[150]`` input     M6    239.016 47.952  RX1
913   ``rx1_data[149]`` input     M4    239.016 47.676  RX1
914   ``rx1_data[148]`` input     M6    239.016 47.376  RX1
915   ``rx1_data[147]`` input     M4    239.016 47.100  RX1
916   ``rx1_data[146]`` input     M6    239.016 46.800  RX1
917   ``rx1_data[145]`` input     M4    239.016 46.524  RX1
918   ``rx1_data[144]`` input     M6    239.016 46.224  RX1
919   ``rx1_data[143]`` input     M4    239.016 45.948  RX1
920   ``rx1_data[142]`` input     M6    239.016 45.712  RX1
921   ``rx1_data[141]`` input     M4    239.016 45.372  RX1
922   ``rx1_data[140]`` input     M6    239.016 45.136  RX1
923   ``rx1_data[139]`` input     M4    239.016 44.844  RX1
924   ``rx1_data[138]`` input     M6    239.016 44.560  RX1
925   ``rx1_data[137]`` input     M4    239.016 44.268  RX1
926   ``rx1_data[136]`` input     M6    239.016 43.984  RX1
927   ``rx1_data[135]`` input     M4    239.016 43.692  RX1
928   ``rx1_data[134]`` input     M6    239.016 43.408  RX1
929   ``rx1_data[133]`` input     M4    239.016 43.116  RX1
930   ``rx1_data[132]`` input     M6    239.016 42.832  RX1
931   ``rx_ck1``        input     M4    239.016 42.540  RX1
932   ``rx1_data[131]`` input     M6    239.016 42.256  RX1
933   ``rx1_data[130]`` input     M4    239.016 41.964  RX1
934   ``rx1_data[129]`` input     M6    239.016 41.680  RX1
935   ``rx1_data[128]`` input     M4    239.016 41.388  RX1
936   ``rx1_data[127]`` input     M6    239.016 41.104  RX1
937   ``rx1_data[126]`` input     M4    239.016 40.812  RX1
938   ``rx1_data[125]`` input     M6    239.016 40.528  RX1
939   ``rx1_data[124]`` input     M4    239.016 40.236  RX1
940   ``rx1_data[123]`` input     M6    239.016 39.952  RX1
941   ``rx1_data[122]`` input     M4    239.016 39.660  RX1
942   ``rx1_data[121]`` input     M6    239.016 39.376  RX1
943   ``rx1_data[120]`` input     M4    239.016 39.084  RX1
944   ``rx1_data[119]`` input     M6    239.016 38.800  RX1
945   ``rx1_data[118]`` input     M4    239.016 38.508  RX1
946   ``rx1_data[117]`` input     M6    239.016 38.224  RX1
947   ``rx1_data[116]`` input     M4    239.016 37.932  RX1
948   ``rx1_data[115]`` input     M6    239.016 37.648  RX1
949   ``rx1_data[114]`` input     M4    239.016 37.404  RX1
950   ``rx1_data[113]`` input     M6    239.016 37.072  RX1
951   ``rx1_data[112]`` input     M4    239.016 36.828  RX1
952   ``rx1_data[111]`` input     M6    239.016 36.496  RX1
953   ``rx1_data[110]`` input     M4    239.016 36.252  RX1
954   ``rx1_data[109]`` input     M6    239.016 35.920  RX1
955   ``rx1_data[108]`` input     M4    239.016 35.676  RX1
956   ``rx1_data[107]`` input     M6    239.016 35.408  RX1
957   ``rx1_data[106]`` input     M4    239.016 35.100  RX1
958   ``rx1_data[105]`` input     M6    239.016 34.832  RX1
959   ``rx1_data[104]`` input     M4    239.016 34.524  RX1
960   ``rx1_data[103]`` input     M6    239.016 34.256  RX1
961   ``rx1_data[102]`` input     M4    239.016 33.948  RX1
962   ``rx1_data[101]`` input     M6    239.016 33.680  RX1
963   ``rx1_data[100]`` input     M4    239.016 33.372  RX1
964   ``rx1_data[99]``  input     M6    239.016 33.104  RX1
965   ``rx1_data[98]``  input     M4    239.016 32.796  RX1
966   ``rx1_data[97]``  input     M6    239.016 32.528  RX1
967   ``rx1_data[96]``  input     M4    239.016 32.220  RX1
968   ``rx1_data[95]``  input     M6    239.016 31.952  RX1
969   ``rx1_data[94]``  input     M4    239.016 31.644  RX1
970   ``rx1_data[93]``  input     M6    239.016 31.376  RX1
971   ``rx1_data[92]``  input     M4    239.016 31.068  RX1
972   ``rx1_data[91]``  input     M6    239.016 30.800  RX1
973   ``rx1_data[90]``  input     M4    239.016 30.492  RX1
974   ``rx1_data[89]``  input     M6    239.016 30.224  RX1
975   ``rx1_data[88]``  input     M4    239.016 29.916  RX1
976   ``rx1_data[87]``  input     M6    239.016 29.648  RX1
977   ``rx1_data[86]``  input     M4    239.016 29.388  RX1
978   ``rx1_data[85]``  input     M6    239.016 29.072  RX1
979   ``rx1_data[84]``  input     M4    239.016 28.812  RX1
980   ``rx1_data[83]``  input     M6    239.016 28.496  RX1
981   ``rx1_data[82]``  input     M4    239.016 28.236  RX1
982   ``rx1_data[81]``  input     M6    239.016 27.920  RX1
983   ``rx1_data[80]``  input     M4    239.016 27.660  RX1
984   ``rx1_data[79]``  input     M6    239.016 27.344  RX1
985   ``rx1_data[78]``  input     M4    239.016 27.084  RX1
986   ``rx1_data[77]``  input     M6    239.016 26.768  RX1
987   ``rx1_data[76]``  input     M4    239.016 26.508  RX1
988   ``rx1_data[75]``  input     M6    239.016 26.192  RX1
989   ``rx1_data[74]``  input     M4    239.016 25.932  RX1
990   ``rx1_data[73]``  input     M6    239.016 25.616  RX1
991   ``rx1_data[72]``  input     M4    239.016 25.356  RX1
992   ``rx1_data[71]``  input     M6    239.016 25.104  RX1
993   ``rx1_data[70]``  input     M4    239.016 24.780  RX1
994   ``rx1_data[69]``  input     M6    239.016 24.528  RX1
995   ``rx1_data[68]``  input     M4    239.016 24.204  RX1
996   ``rx1_data[67]``  input     M6    239.016 23.952  RX1
997   ``rx1_data[66]``  input     M4    239.016 23.628  RX1
998   ``rx1_data[65]``  input     M6    239.016 23.376  RX1
999   ``rx1_data[64]``  input     M4    239.016 23.052  RX1
1000  ``rx1_data[63]``  input     M6    239.016 22.800  RX1
1001  ``rx1_data[62]``  input     M4    239.016 22.476  RX1
1002  ``rx1_data[61]``  input     M6    239.016 22.224  RX1
1003  ``rx1_data[60]``  input     M4    239.016 21.900  RX1
1004  ``rx1_data[59]``  input     M6    239.016 21.648  RX1
1005  ``rx1_data[58]``  input     M4    239.016 21.372  RX1
1006  ``rx1_data[57]``  input     M6    239.016 21.072  RX1
1007  ``rx1_data[56]``  input     M4    239.016 20.796  RX1
1008  ``rx1_data[55]``  input     M6    239.016 20.496  RX1
1009  ``rx1_data[54]``  input     M4    239.016 20.220  RX1
1010  ``rx1_data[53]``  input     M6    239.016 19.920  RX1
1011  ``rx1_data[52]``  input     M4    239.016 19.644  RX1
1012  ``rx1_data[51]``  input     M6    239.016 19.344  RX1
1013  ``rx1_data[50]``  input     M4    239.016 19.068  RX1
1014  ``rx1_data[49]``  input     M6    239.016 18.768  RX1
1015  ``rx1_data[48]``  input     M4    239.016 18.492  RX1
1016  ``rx1_data[47]``  input     M6    239.016 18.192  RX1
1017  ``rx1_data[46]``  input     M4    239.016 17.916  RX1
1018  ``rx1_data[45]``  input     M6    239.016 17.616  RX1
1019  ``rx1_data[44]``  input     M4    239.016 17.340  RX1
1020  ``rx1_data[43]``  input     M6    239.016 17.040  RX1
1021  ``rx1_data[42]``  input     M4    239.016 16.764  RX1
1022  ``rx1_data[41]``  input     M6    239.016 16.464  RX1
1023  ``rx1_data[40]``  input     M4    239.016 16.188  RX1
1024  ``rx1_data[39]``  input     M6    239.016 15.888  RX1
1025  ``rx1_data[38]``  input     M4    239.016 15.612  RX1
1026  ``rx1_data[37]``  input     M6    239.016 15.312  RX1
1027  ``rx1_data[36]``  input     M4    239.016 15.036  RX1
1028  ``rx1_data[35]``  input     M6    239.016 14.736  RX1
1029  ``rx1_data[34]``  input     M4    239.016 14.460  RX1
1030  ``rx1_data[33]``  input     M6    239.016 14.224  RX1
1031  ``rx1_data[32]``  input     M4    239.016 13.932  RX1
1032  ``rx1_data[31]``  input     M6    239.016 13.648  RX1
1033  ``rx1_data[30]``  input     M4    239.016 13.356  RX1
1034  ``rx1_data[29]``  input     M6    239.016 13.072  RX1
1035  ``rx1_data[28]``  input     M4    239.016 12.780  RX1
1036  ``rx1_data[27]``  input     M6    239.016 12.496  RX1
1037  ``rx1_data[26]``  input     M4    239.016 12.204  RX1
1038  ``rx1_data[25]``  input     M6    239.016 11.920  RX1
1039  ``rx1_data[24]``  input     M4    239.016 11.628  RX1
1040  ``rx1_data[23]``  input     M6    239.016 11.344  RX1
1041  ``rx1_data[22]``  input     M4    239.016 11.052  RX1
1042  ``rx1_data[21]``  input     M6    239.016 10.768  RX1
1043  ``rx1_data[20]``  input     M4    239.016 10.476  RX1
1044  ``rx1_data[19]``  input     M6    239.016 10.192  RX1
1045  ``rx1_data[18]``  input     M4    239.016 9.900   RX1
1046  ``rx1_data[17]``  input     M6    239.016 9.616   RX1
1047  ``rx1_data[16]``  input     M4    239.016 9.324   RX1
1048  ``rx1_data[15]``  input     M6    239.016 9.040   RX1
1049  ``rx1_data[14]``  input     M4    239.016 8.748   RX1
1050  ``rx1_data[13]``  input     M6    239.016 8.464   RX1
1051  ``rx1_data[12]``  input     M4    239.016 8.172   RX1
1052  ``rx1_data[11]``  input     M6    239.016 7.888   RX1
1053  ``rx1_data[10]``  input     M4    239.016 7.596   RX1
1054  ``rx1_data[9]``   input     M6    239.016 7.312   RX1
1055  ``rx1_data[8]``   input     M4    239.016 7.020   RX1
1056  ``rx1_data[7]``   input     M6    239.016 6.736   RX1
1057  ``rx1_data[6]``   input     M4    239.016 6.444   RX1
1058  ``rx1_data[5]``   input     M6    239.016 6.160   RX1
1059  ``rx1_data[4]``   input     M4    239.016 5.916   RX1
1060  ``rx1_data[3]``   input     M6    239.016 5.584   RX1
1061  ``rx1_data[2]``   input     M4    239.016 5.340   RX1
1062  ``rx1_data[1]``   input     M6    239.016 5.008   RX1
1063  ``rx1_data[0]``   input     M4    239.016 4.764   RX1
1064  ``rx_rst1_n``     input     M6    239.016 4.432   RX1
===== ================= ========= ===== ======= ======= =====
