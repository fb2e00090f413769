Forwarded clock skew report, run make signoff at commit 39b7f82
===============================================================

This file is written by ``scripts/forwarded_clock.tcl`` (``make skew-report``) and is committed with
its generator. Write it again rather than edit it.

Each channel's 20 data bits (``vidN_data``) are timed against its forwarded clock (``vidN_clk``) at
the block's pins, in mode ``func``, against the specification's window of ±250 ps. The layout is run
``make signoff`` at commit ``39b7f82``. The constraints and the script were read at commit
``39b7f82`` of the checkout. Each corner was timed in an OpenSTA session of its own, with these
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
vid0     slow    4.088 / 4.526  vid0_data[13] at 4.031  vid0_data[18] at 4.538  -0.179        +0.134       +0.071  pass
vid1     slow    4.123 / 4.564  vid1_data[13] at 4.057  vid1_data[0] at 4.573   -0.188        +0.129       +0.062  pass
vid2     slow    4.046 / 4.479  vid2_data[0] at 4.002   vid2_data[12] at 4.530  -0.149        +0.174       +0.076  pass
vid3     slow    3.937 / 4.358  vid3_data[13] at 3.888  vid3_data[5] at 4.397   -0.170        +0.144       +0.080  pass
vid0     fast    1.652 / 1.829  vid0_data[17] at 1.629  vid0_data[18] at 1.839  -0.072        +0.060       +0.178  pass
vid1     fast    1.665 / 1.844  vid1_data[13] at 1.639  vid1_data[18] at 1.851  -0.076        +0.057       +0.174  pass
vid2     fast    1.644 / 1.820  vid2_data[0] at 1.623   vid2_data[18] at 1.843  -0.060        +0.073       +0.177  pass
vid3     fast    1.612 / 1.784  vid3_data[13] at 1.592  vid3_data[18] at 1.799  -0.069        +0.063       +0.181  pass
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
vid0_data[0]   -0.125       +0.100      +0.125        -0.055       +0.035      +0.195
vid0_data[1]   -0.123       +0.102      +0.127        -0.054       +0.036      +0.196
vid0_data[2]   -0.121       +0.104      +0.129        -0.053       +0.037      +0.197
vid0_data[3]   -0.143       +0.080      +0.107        -0.060       +0.029      +0.190
vid0_data[4]   -0.143       +0.080      +0.107        -0.060       +0.029      +0.190
vid0_data[5]   -0.142       +0.082      +0.108        -0.059       +0.030      +0.191
vid0_data[6]   -0.108       +0.074      +0.142        -0.047       +0.026      +0.203
vid0_data[7]   -0.110       +0.072      +0.140        -0.049       +0.025      +0.201
vid0_data[8]   -0.108       +0.073      +0.142        -0.047       +0.026      +0.203
vid0_data[9]   -0.086       +0.034      +0.164        -0.030       +0.019      +0.220
vid0_data[10]  -0.148       +0.125      +0.102        -0.061       +0.048      +0.189
vid0_data[11]  -0.146       +0.127      +0.104        -0.061       +0.048      +0.189
vid0_data[12]  -0.147       +0.126      +0.103        -0.061       +0.048      +0.189
vid0_data[13]  -0.179       +0.090      +0.071        -0.071       +0.037      +0.179
vid0_data[14]  -0.179       +0.090      +0.071        -0.071       +0.037      +0.179
vid0_data[15]  -0.176       +0.094      +0.074        -0.070       +0.038      +0.180
vid0_data[16]  -0.149       +0.128      +0.101        -0.058       +0.054      +0.192
vid0_data[17]  -0.178       +0.092      +0.072        -0.072       +0.036      +0.178
vid0_data[18]  -0.138       +0.134      +0.112        -0.049       +0.060      +0.190
vid0_data[19]  -0.138       +0.134      +0.112        -0.049       +0.060      +0.190
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid1
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid1_data[0]   -0.119       +0.107      +0.131        -0.053       +0.038      +0.197
vid1_data[1]   -0.124       +0.100      +0.126        -0.054       +0.035      +0.196
vid1_data[2]   -0.124       +0.100      +0.126        -0.054       +0.036      +0.196
vid1_data[3]   -0.144       +0.079      +0.106        -0.061       +0.028      +0.189
vid1_data[4]   -0.143       +0.080      +0.107        -0.060       +0.029      +0.190
vid1_data[5]   -0.146       +0.075      +0.104        -0.061       +0.028      +0.189
vid1_data[6]   -0.100       +0.082      +0.150        -0.045       +0.029      +0.205
vid1_data[7]   -0.100       +0.081      +0.150        -0.045       +0.028      +0.205
vid1_data[8]   -0.100       +0.082      +0.150        -0.045       +0.029      +0.205
vid1_data[9]   -0.082       +0.039      +0.168        -0.029       +0.021      +0.221
vid1_data[10]  -0.149       +0.123      +0.101        -0.063       +0.045      +0.187
vid1_data[11]  -0.150       +0.122      +0.100        -0.065       +0.044      +0.185
vid1_data[12]  -0.148       +0.124      +0.102        -0.063       +0.046      +0.187
vid1_data[13]  -0.188       +0.080      +0.062        -0.075       +0.032      +0.175
vid1_data[14]  -0.188       +0.080      +0.062        -0.075       +0.033      +0.175
vid1_data[15]  -0.187       +0.081      +0.063        -0.075       +0.033      +0.175
vid1_data[16]  -0.129       +0.118      +0.121        -0.048       +0.051      +0.199
vid1_data[17]  -0.187       +0.081      +0.063        -0.076       +0.032      +0.174
vid1_data[18]  -0.142       +0.129      +0.108        -0.052       +0.057      +0.193
vid1_data[19]  -0.142       +0.129      +0.108        -0.052       +0.057      +0.193
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid2
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid2_data[0]   -0.142       +0.079      +0.108        -0.060       +0.029      +0.190
vid2_data[1]   -0.142       +0.079      +0.108        -0.060       +0.028      +0.190
vid2_data[2]   -0.141       +0.080      +0.109        -0.060       +0.029      +0.190
vid2_data[3]   -0.133       +0.088      +0.117        -0.058       +0.031      +0.192
vid2_data[4]   -0.133       +0.088      +0.117        -0.058       +0.031      +0.192
vid2_data[5]   -0.136       +0.085      +0.114        -0.058       +0.030      +0.192
vid2_data[6]   -0.095       +0.086      +0.155        -0.045       +0.029      +0.205
vid2_data[7]   -0.095       +0.086      +0.155        -0.044       +0.029      +0.206
vid2_data[8]   -0.094       +0.087      +0.156        -0.043       +0.030      +0.207
vid2_data[9]   -0.086       +0.033      +0.164        -0.031       +0.019      +0.219
vid2_data[10]  -0.105       +0.173      +0.077        -0.044       +0.066      +0.184
vid2_data[11]  -0.106       +0.172      +0.078        -0.046       +0.065      +0.185
vid2_data[12]  -0.104       +0.174      +0.076        -0.044       +0.067      +0.183
vid2_data[13]  -0.137       +0.137      +0.113        -0.054       +0.056      +0.194
vid2_data[14]  -0.138       +0.136      +0.112        -0.055       +0.055      +0.195
vid2_data[15]  -0.149       +0.124      +0.101        -0.059       +0.051      +0.191
vid2_data[16]  -0.090       +0.161      +0.089        -0.032       +0.069      +0.181
vid2_data[17]  -0.149       +0.124      +0.101        -0.059       +0.051      +0.191
vid2_data[18]  -0.110       +0.165      +0.085        -0.037       +0.073      +0.177
vid2_data[19]  -0.110       +0.165      +0.085        -0.037       +0.073      +0.177
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid3
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid3_data[0]   -0.101       +0.122      +0.128        -0.046       +0.043      +0.204
vid3_data[1]   -0.096       +0.128      +0.122        -0.044       +0.046      +0.204
vid3_data[2]   -0.095       +0.128      +0.122        -0.044       +0.046      +0.204
vid3_data[3]   -0.089       +0.135      +0.115        -0.042       +0.048      +0.202
vid3_data[4]   -0.089       +0.135      +0.115        -0.042       +0.048      +0.202
vid3_data[5]   -0.089       +0.135      +0.115        -0.042       +0.048      +0.202
vid3_data[6]   -0.081       +0.101      +0.149        -0.040       +0.033      +0.210
vid3_data[7]   -0.080       +0.101      +0.149        -0.039       +0.034      +0.211
vid3_data[8]   -0.079       +0.102      +0.148        -0.039       +0.035      +0.211
vid3_data[9]   -0.087       +0.032      +0.163        -0.031       +0.019      +0.219
vid3_data[10]  -0.140       +0.130      +0.110        -0.060       +0.048      +0.190
vid3_data[11]  -0.141       +0.130      +0.109        -0.060       +0.048      +0.190
vid3_data[12]  -0.140       +0.130      +0.110        -0.060       +0.048      +0.190
vid3_data[13]  -0.170       +0.098      +0.080        -0.069       +0.039      +0.181
vid3_data[14]  -0.169       +0.099      +0.081        -0.068       +0.039      +0.182
vid3_data[15]  -0.164       +0.104      +0.086        -0.067       +0.040      +0.183
vid3_data[16]  -0.106       +0.141      +0.109        -0.040       +0.059      +0.191
vid3_data[17]  -0.164       +0.104      +0.086        -0.068       +0.039      +0.182
vid3_data[18]  -0.122       +0.144      +0.106        -0.043       +0.063      +0.187
vid3_data[19]  -0.122       +0.144      +0.106        -0.043       +0.063      +0.187
=============  ===========  ==========  ============  ===========  ==========  ============

Offsets and margins are in ns. The rise and fall offsets of every bit and the full paths of each
channel's extremes are in the script's output folder (``CORNER/window.rpt`` and
``CORNER/vidN_paths.rpt``).
