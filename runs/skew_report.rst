Forwarded clock skew report, run make signoff at commit 5012664
===============================================================

This file is written by ``scripts/forwarded_clock.tcl`` (``make skew-report``) and is committed with
its generator. Write it again rather than edit it.

Each channel's 20 data bits (``vidN_data``) are timed against its forwarded clock (``vidN_clk``) at
the block's pins, in mode ``func``, against the specification's window of ±250 ps. The layout is
run ``make signoff`` at commit ``5012664``. The constraints and the script were read at commit
``5012664`` of the checkout. Each corner was timed in an OpenSTA session of its own, with these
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
vid0     slow    4.034 / 4.466  vid0_data[13] at 3.976  vid0_data[18] at 4.480  -0.181        +0.136       +0.069  pass
vid1     slow    4.070 / 4.506  vid1_data[17] at 3.999  vid1_data[6] at 4.511   -0.193        +0.125       +0.057  pass
vid2     slow    4.023 / 4.454  vid2_data[5] at 3.986   vid2_data[12] at 4.520  -0.148        +0.188       +0.062  pass
vid3     slow    3.930 / 4.351  vid3_data[13] at 3.864  vid3_data[16] at 4.368  -0.188        +0.140       +0.062  pass
vid0     fast    1.617 / 1.790  vid0_data[0] at 1.595   vid0_data[18] at 1.801  -0.071        +0.060       +0.179  pass
vid1     fast    1.630 / 1.804  vid1_data[17] at 1.601  vid1_data[18] at 1.811  -0.078        +0.055       +0.172  pass
vid2     fast    1.614 / 1.787  vid2_data[0] at 1.596   vid2_data[18] at 1.817  -0.059        +0.080       +0.170  pass
vid3     fast    1.592 / 1.762  vid3_data[13] at 1.566  vid3_data[18] at 1.772  -0.075        +0.059       +0.175  pass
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
vid0_data[0]   -0.144       +0.078      +0.106        -0.061       +0.028      +0.189
vid0_data[1]   -0.142       +0.081      +0.108        -0.060       +0.029      +0.190
vid0_data[2]   -0.140       +0.083      +0.110        -0.059       +0.030      +0.191
vid0_data[3]   -0.142       +0.081      +0.108        -0.060       +0.030      +0.190
vid0_data[4]   -0.144       +0.079      +0.106        -0.060       +0.029      +0.190
vid0_data[5]   -0.142       +0.081      +0.108        -0.060       +0.030      +0.190
vid0_data[6]   -0.107       +0.075      +0.143        -0.047       +0.027      +0.203
vid0_data[7]   -0.109       +0.073      +0.141        -0.048       +0.025      +0.202
vid0_data[8]   -0.107       +0.074      +0.143        -0.047       +0.027      +0.203
vid0_data[9]   -0.086       +0.034      +0.164        -0.030       +0.019      +0.220
vid0_data[10]  -0.149       +0.123      +0.101        -0.062       +0.047      +0.188
vid0_data[11]  -0.148       +0.124      +0.102        -0.062       +0.047      +0.188
vid0_data[12]  -0.148       +0.124      +0.102        -0.062       +0.047      +0.188
vid0_data[13]  -0.181       +0.089      +0.069        -0.071       +0.036      +0.179
vid0_data[14]  -0.181       +0.089      +0.069        -0.071       +0.037      +0.179
vid0_data[15]  -0.167       +0.103      +0.083        -0.067       +0.041      +0.183
vid0_data[16]  -0.144       +0.105      +0.106        -0.057       +0.043      +0.193
vid0_data[17]  -0.170       +0.100      +0.080        -0.069       +0.039      +0.181
vid0_data[18]  -0.137       +0.136      +0.113        -0.049       +0.060      +0.190
vid0_data[19]  -0.136       +0.136      +0.114        -0.049       +0.060      +0.190
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid1
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid1_data[0]   -0.129       +0.096      +0.121        -0.056       +0.034      +0.194
vid1_data[1]   -0.134       +0.089      +0.116        -0.058       +0.032      +0.192
vid1_data[2]   -0.134       +0.089      +0.116        -0.057       +0.032      +0.193
vid1_data[3]   -0.145       +0.078      +0.105        -0.061       +0.028      +0.189
vid1_data[4]   -0.144       +0.078      +0.106        -0.060       +0.029      +0.190
vid1_data[5]   -0.147       +0.074      +0.103        -0.061       +0.028      +0.189
vid1_data[6]   -0.100       +0.082      +0.150        -0.045       +0.029      +0.205
vid1_data[7]   -0.100       +0.081      +0.150        -0.045       +0.028      +0.205
vid1_data[8]   -0.100       +0.082      +0.150        -0.045       +0.029      +0.205
vid1_data[9]   -0.082       +0.039      +0.168        -0.029       +0.021      +0.221
vid1_data[10]  -0.156       +0.115      +0.094        -0.066       +0.043      +0.184
vid1_data[11]  -0.157       +0.114      +0.093        -0.067       +0.041      +0.183
vid1_data[12]  -0.155       +0.116      +0.095        -0.066       +0.043      +0.184
vid1_data[13]  -0.193       +0.075      +0.057        -0.077       +0.031      +0.173
vid1_data[14]  -0.193       +0.075      +0.057        -0.077       +0.031      +0.173
vid1_data[15]  -0.193       +0.075      +0.057        -0.077       +0.030      +0.173
vid1_data[16]  -0.135       +0.111      +0.115        -0.050       +0.049      +0.200
vid1_data[17]  -0.193       +0.074      +0.057        -0.078       +0.029      +0.172
vid1_data[18]  -0.146       +0.125      +0.104        -0.053       +0.055      +0.195
vid1_data[19]  -0.146       +0.125      +0.104        -0.053       +0.055      +0.195
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid2
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid2_data[0]   -0.130       +0.090      +0.120        -0.057       +0.031      +0.193
vid2_data[1]   -0.130       +0.091      +0.120        -0.057       +0.032      +0.193
vid2_data[2]   -0.129       +0.092      +0.121        -0.056       +0.033      +0.194
vid2_data[3]   -0.132       +0.089      +0.118        -0.057       +0.032      +0.193
vid2_data[4]   -0.132       +0.089      +0.118        -0.057       +0.032      +0.193
vid2_data[5]   -0.134       +0.086      +0.116        -0.058       +0.031      +0.192
vid2_data[6]   -0.096       +0.085      +0.154        -0.045       +0.028      +0.205
vid2_data[7]   -0.095       +0.086      +0.155        -0.044       +0.029      +0.206
vid2_data[8]   -0.095       +0.086      +0.155        -0.044       +0.030      +0.206
vid2_data[9]   -0.086       +0.033      +0.164        -0.031       +0.019      +0.219
vid2_data[10]  -0.090       +0.188      +0.062        -0.040       +0.071      +0.179
vid2_data[11]  -0.091       +0.187      +0.063        -0.041       +0.070      +0.180
vid2_data[12]  -0.089       +0.188      +0.062        -0.040       +0.072      +0.178
vid2_data[13]  -0.134       +0.140      +0.110        -0.053       +0.057      +0.193
vid2_data[14]  -0.134       +0.139      +0.111        -0.054       +0.056      +0.194
vid2_data[15]  -0.148       +0.124      +0.102        -0.059       +0.051      +0.191
vid2_data[16]  -0.090       +0.160      +0.090        -0.032       +0.069      +0.181
vid2_data[17]  -0.148       +0.124      +0.102        -0.058       +0.051      +0.192
vid2_data[18]  -0.088       +0.185      +0.065        -0.029       +0.080      +0.170
vid2_data[19]  -0.089       +0.184      +0.066        -0.029       +0.080      +0.170
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid3
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid3_data[0]   -0.138       +0.084      +0.112        -0.059       +0.030      +0.191
vid3_data[1]   -0.133       +0.090      +0.117        -0.057       +0.032      +0.193
vid3_data[2]   -0.133       +0.090      +0.117        -0.057       +0.033      +0.193
vid3_data[3]   -0.130       +0.094      +0.120        -0.056       +0.034      +0.194
vid3_data[4]   -0.130       +0.093      +0.120        -0.056       +0.033      +0.194
vid3_data[5]   -0.129       +0.095      +0.121        -0.056       +0.034      +0.194
vid3_data[6]   -0.129       +0.050      +0.121        -0.054       +0.018      +0.196
vid3_data[7]   -0.128       +0.051      +0.122        -0.053       +0.019      +0.197
vid3_data[8]   -0.128       +0.051      +0.122        -0.053       +0.020      +0.197
vid3_data[9]   -0.087       +0.032      +0.163        -0.031       +0.019      +0.219
vid3_data[10]  -0.147       +0.125      +0.103        -0.063       +0.046      +0.187
vid3_data[11]  -0.147       +0.125      +0.103        -0.063       +0.046      +0.187
vid3_data[12]  -0.147       +0.125      +0.103        -0.063       +0.046      +0.187
vid3_data[13]  -0.188       +0.080      +0.062        -0.075       +0.032      +0.175
vid3_data[14]  -0.188       +0.080      +0.062        -0.075       +0.033      +0.175
vid3_data[15]  -0.166       +0.104      +0.084        -0.069       +0.040      +0.181
vid3_data[16]  -0.139       +0.140      +0.110        -0.056       +0.056      +0.194
vid3_data[17]  -0.166       +0.104      +0.084        -0.069       +0.039      +0.181
vid3_data[18]  -0.135       +0.137      +0.113        -0.050       +0.059      +0.191
vid3_data[19]  -0.136       +0.136      +0.114        -0.050       +0.059      +0.191
=============  ===========  ==========  ============  ===========  ==========  ============

Offsets and margins are in ns. The rise and fall offsets of every bit and the full paths of each
channel's extremes are in the script's output folder (``CORNER/window.rpt`` and
``CORNER/vidN_paths.rpt``).
