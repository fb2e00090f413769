Forwarded clock skew report, run make signoff at commit cb3b952
===============================================================

This file is written by ``scripts/forwarded_clock.tcl`` (``make skew-report``) and is committed with
its generator. Write it again rather than edit it.

Each channel's 20 data bits (``vidN_data``) are timed against its forwarded clock (``vidN_clk``) at
the block's pins, in mode ``func``, against the specification's window of ±250 ps. The layout is
run ``make signoff`` at commit ``cb3b952``. The constraints and the script were read at commit
``cb3b952`` of the checkout. Each corner was timed in an OpenSTA session of its own, with these
inputs:

- top netlist: ``build/signoff/depkt/layout/final.v``
- partition netlist: ``build/signoff/depkt_channel/layout/final.v``
- top parasitics: ``build/signoff/depkt/parasitics``
- partition parasitics: ``build/signoff/depkt_channel/parasitics``

Result: ``FORWARDED CLOCK PASS``. Every channel is within the window at every corner.

Summary
-------

=======  ======  =============  ======================  ======================  ============  ===========  ======  ======
Channel  Corner  Clock edge     Earliest bit            Latest bit              Early offset  Late offset  Margin  Result
=======  ======  =============  ======================  ======================  ============  ===========  ======  ======
vid0     slow    4.085 / 4.522  vid0_data[14] at 4.030  vid0_data[18] at 4.535  -0.178        +0.135       +0.072  pass
vid1     slow    4.082 / 4.519  vid1_data[13] at 4.040  vid1_data[18] at 4.553  -0.161        +0.152       +0.089  pass
vid2     slow    4.162 / 4.607  vid2_data[14] at 4.126  vid2_data[15] at 4.660  -0.165        +0.182       +0.068  pass
vid3     slow    3.949 / 4.372  vid3_data[13] at 3.881  vid3_data[18] at 4.383  -0.190        +0.133       +0.060  pass
vid0     fast    1.651 / 1.827  vid0_data[17] at 1.628  vid0_data[18] at 1.838  -0.072        +0.060       +0.178  pass
vid1     fast    1.651 / 1.828  vid1_data[17] at 1.632  vid1_data[18] at 1.845  -0.067        +0.065       +0.183  pass
vid2     fast    1.690 / 1.871  vid2_data[14] at 1.663  vid2_data[15] at 1.880  -0.080        +0.061       +0.170  pass
vid3     fast    1.617 / 1.791  vid3_data[13] at 1.591  vid3_data[18] at 1.799  -0.076        +0.058       +0.174  pass
=======  ======  =============  ======================  ======================  ============  ===========  ======  ======

Times are in ns. The clock edge is the rising edge at ``vidN_clk``, early and late. The earliest and
latest bits are the first and last data transition at a pin. These arrivals count from the edge at
the ``clk_video`` port, early with the derate of 0.95 and late with 1.05.

An offset is a data transition minus the forwarded clock's rising edge. It comes from a setup and a
hold check on the same edge, with no output delay or uncertainty, so the clock path that data and
clock share is credited once, and it is not the plain difference of the arrivals above. The late
offset is the latest transition, rise or fall, against the earliest clock edge, and the early offset
is the earliest transition against the latest edge. The margin is the smaller of 0.250 ns less the
late offset and the early offset plus 0.250 ns. A negative margin is outside the window.

Channel vid0
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid0_data[0]   -0.134       +0.089      +0.116        -0.058       +0.031      +0.192
vid0_data[1]   -0.132       +0.092      +0.118        -0.057       +0.033      +0.193
vid0_data[2]   -0.131       +0.093      +0.119        -0.056       +0.034      +0.194
vid0_data[3]   -0.135       +0.088      +0.115        -0.058       +0.032      +0.192
vid0_data[4]   -0.137       +0.087      +0.113        -0.058       +0.031      +0.192
vid0_data[5]   -0.136       +0.088      +0.114        -0.058       +0.032      +0.192
vid0_data[6]   -0.108       +0.074      +0.142        -0.047       +0.026      +0.203
vid0_data[7]   -0.111       +0.071      +0.139        -0.049       +0.024      +0.201
vid0_data[8]   -0.109       +0.072      +0.141        -0.047       +0.026      +0.203
vid0_data[9]   -0.086       +0.034      +0.164        -0.030       +0.019      +0.220
vid0_data[10]  -0.148       +0.125      +0.102        -0.061       +0.048      +0.189
vid0_data[11]  -0.147       +0.126      +0.103        -0.061       +0.048      +0.189
vid0_data[12]  -0.147       +0.126      +0.103        -0.061       +0.048      +0.189
vid0_data[13]  -0.177       +0.092      +0.073        -0.071       +0.036      +0.179
vid0_data[14]  -0.177       +0.092      +0.073        -0.070       +0.038      +0.180
vid0_data[15]  -0.176       +0.093      +0.074        -0.070       +0.038      +0.180
vid0_data[16]  -0.155       +0.093      +0.095        -0.061       +0.039      +0.189
vid0_data[17]  -0.178       +0.092      +0.072        -0.072       +0.036      +0.178
vid0_data[18]  -0.137       +0.135      +0.113        -0.049       +0.060      +0.190
vid0_data[19]  -0.137       +0.135      +0.113        -0.049       +0.060      +0.190
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid1
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid1_data[0]   -0.102       +0.120      +0.130        -0.048       +0.042      +0.202
vid1_data[1]   -0.107       +0.113      +0.137        -0.049       +0.039      +0.201
vid1_data[2]   -0.107       +0.113      +0.137        -0.049       +0.040      +0.201
vid1_data[3]   -0.118       +0.102      +0.132        -0.053       +0.035      +0.197
vid1_data[4]   -0.117       +0.102      +0.133        -0.052       +0.036      +0.198
vid1_data[5]   -0.120       +0.098      +0.130        -0.053       +0.035      +0.197
vid1_data[6]   -0.101       +0.078      +0.149        -0.045       +0.027      +0.205
vid1_data[7]   -0.101       +0.078      +0.149        -0.046       +0.027      +0.204
vid1_data[8]   -0.101       +0.078      +0.149        -0.045       +0.027      +0.205
vid1_data[9]   -0.082       +0.039      +0.168        -0.029       +0.021      +0.221
vid1_data[10]  -0.123       +0.144      +0.106        -0.055       +0.052      +0.195
vid1_data[11]  -0.125       +0.143      +0.107        -0.056       +0.051      +0.194
vid1_data[12]  -0.123       +0.144      +0.106        -0.055       +0.053      +0.195
vid1_data[13]  -0.161       +0.102      +0.089        -0.066       +0.040      +0.184
vid1_data[14]  -0.161       +0.102      +0.089        -0.066       +0.040      +0.184
vid1_data[15]  -0.161       +0.103      +0.089        -0.066       +0.040      +0.184
vid1_data[16]  -0.133       +0.139      +0.111        -0.053       +0.057      +0.193
vid1_data[17]  -0.161       +0.102      +0.089        -0.067       +0.039      +0.183
vid1_data[18]  -0.115       +0.152      +0.098        -0.042       +0.065      +0.185
vid1_data[19]  -0.115       +0.152      +0.098        -0.042       +0.065      +0.185
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid2
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid2_data[0]   -0.102       +0.135      +0.115        -0.052       +0.043      +0.198
vid2_data[1]   -0.102       +0.136      +0.114        -0.052       +0.043      +0.198
vid2_data[2]   -0.101       +0.137      +0.113        -0.051       +0.044      +0.199
vid2_data[3]   -0.104       +0.134      +0.116        -0.052       +0.043      +0.198
vid2_data[4]   -0.121       +0.112      +0.129        -0.057       +0.036      +0.193
vid2_data[5]   -0.122       +0.110      +0.128        -0.057       +0.036      +0.193
vid2_data[6]   -0.081       +0.112      +0.138        -0.044       +0.034      +0.206
vid2_data[7]   -0.082       +0.111      +0.139        -0.043       +0.035      +0.207
vid2_data[8]   -0.084       +0.108      +0.142        -0.044       +0.034      +0.206
vid2_data[9]   -0.068       +0.075      +0.175        -0.028       +0.032      +0.218
vid2_data[10]  -0.120       +0.169      +0.081        -0.066       +0.050      +0.184
vid2_data[11]  -0.121       +0.168      +0.082        -0.067       +0.048      +0.183
vid2_data[12]  -0.120       +0.170      +0.080        -0.066       +0.050      +0.184
vid2_data[13]  -0.164       +0.121      +0.086        -0.079       +0.035      +0.171
vid2_data[14]  -0.165       +0.120      +0.085        -0.080       +0.034      +0.170
vid2_data[15]  -0.108       +0.182      +0.068        -0.055       +0.061      +0.189
vid2_data[16]  -0.137       +0.123      +0.113        -0.064       +0.041      +0.186
vid2_data[17]  -0.112       +0.177      +0.073        -0.056       +0.059      +0.191
vid2_data[18]  -0.138       +0.144      +0.106        -0.063       +0.050      +0.187
vid2_data[19]  -0.134       +0.149      +0.101        -0.061       +0.052      +0.189
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid3
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid3_data[0]   -0.145       +0.077      +0.105        -0.062       +0.027      +0.188
vid3_data[1]   -0.140       +0.083      +0.110        -0.059       +0.030      +0.191
vid3_data[2]   -0.139       +0.083      +0.111        -0.059       +0.030      +0.191
vid3_data[3]   -0.132       +0.091      +0.118        -0.057       +0.033      +0.193
vid3_data[4]   -0.133       +0.090      +0.117        -0.057       +0.032      +0.193
vid3_data[5]   -0.132       +0.091      +0.118        -0.056       +0.033      +0.194
vid3_data[6]   -0.100       +0.081      +0.150        -0.046       +0.028      +0.204
vid3_data[7]   -0.100       +0.082      +0.150        -0.045       +0.028      +0.205
vid3_data[8]   -0.099       +0.083      +0.151        -0.044       +0.029      +0.206
vid3_data[9]   -0.087       +0.032      +0.163        -0.031       +0.019      +0.219
vid3_data[10]  -0.152       +0.119      +0.098        -0.065       +0.044      +0.185
vid3_data[11]  -0.152       +0.119      +0.098        -0.065       +0.043      +0.185
vid3_data[12]  -0.152       +0.120      +0.098        -0.065       +0.044      +0.185
vid3_data[13]  -0.190       +0.077      +0.060        -0.076       +0.031      +0.174
vid3_data[14]  -0.190       +0.077      +0.060        -0.076       +0.032      +0.174
vid3_data[15]  -0.167       +0.103      +0.083        -0.069       +0.039      +0.181
vid3_data[16]  -0.144       +0.104      +0.106        -0.059       +0.041      +0.191
vid3_data[17]  -0.166       +0.104      +0.084        -0.070       +0.039      +0.180
vid3_data[18]  -0.139       +0.133      +0.111        -0.051       +0.058      +0.192
vid3_data[19]  -0.139       +0.132      +0.111        -0.051       +0.058      +0.192
=============  ===========  ==========  ============  ===========  ==========  ============

Offsets and margins are in ns. The rise and fall offsets of every bit and the full paths of each
channel's extremes are in the script's output folder (``CORNER/window.rpt`` and
``CORNER/vidN_paths.rpt``).
