Forwarded clock skew report, run make signoff at commit fc3b680
===============================================================

This file is written by ``scripts/forwarded_clock.tcl`` (``make skew-report``) and is committed with
its generator. Write it again rather than edit it.

Each channel's 20 data bits (``vidN_data``) are timed against its forwarded clock (``vidN_clk``) at
the block's pins, in mode ``func``, against the specification's window of ±250 ps. The layout is run
``make signoff`` at commit ``fc3b680``. The constraints and the script were read at commit
``fc3b680`` of the checkout. Each corner was timed in an OpenSTA session of its own, with these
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
vid0     slow    4.145 / 4.588  vid0_data[13] at 4.088  vid0_data[12] at 4.603  -0.179        +0.138       +0.071  pass
vid1     slow    4.159 / 4.604  vid1_data[7] at 4.133   vid1_data[13] at 4.665  -0.140        +0.183       +0.067  pass
vid2     slow    4.146 / 4.589  vid2_data[14] at 4.112  vid2_data[10] at 4.628  -0.160        +0.165       +0.085  pass
vid3     slow    4.119 / 4.559  vid3_data[13] at 4.057  vid3_data[7] at 4.585   -0.183        +0.143       +0.067  pass
vid0     fast    1.673 / 1.851  vid0_data[17] at 1.650  vid0_data[18] at 1.862  -0.072        +0.060       +0.178  pass
vid1     fast    1.679 / 1.858  vid1_data[7] at 1.664   vid1_data[13] at 1.884  -0.061        +0.074       +0.176  pass
vid2     fast    1.683 / 1.863  vid2_data[0] at 1.666   vid2_data[16] at 1.877  -0.066        +0.065       +0.184  pass
vid3     fast    1.687 / 1.866  vid3_data[13] at 1.662  vid3_data[18] at 1.879  -0.073        +0.061       +0.177  pass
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
vid0_data[0]   -0.145       +0.078      +0.105        -0.061       +0.028      +0.189
vid0_data[1]   -0.142       +0.081      +0.108        -0.060       +0.029      +0.190
vid0_data[2]   -0.141       +0.082      +0.109        -0.059       +0.030      +0.191
vid0_data[3]   -0.136       +0.087      +0.114        -0.058       +0.032      +0.192
vid0_data[4]   -0.138       +0.085      +0.112        -0.059       +0.031      +0.191
vid0_data[5]   -0.136       +0.088      +0.114        -0.058       +0.032      +0.192
vid0_data[6]   -0.108       +0.074      +0.142        -0.047       +0.026      +0.203
vid0_data[7]   -0.110       +0.071      +0.140        -0.049       +0.024      +0.201
vid0_data[8]   -0.108       +0.073      +0.142        -0.047       +0.026      +0.203
vid0_data[9]   -0.086       +0.034      +0.164        -0.030       +0.019      +0.220
vid0_data[10]  -0.136       +0.137      +0.113        -0.058       +0.051      +0.192
vid0_data[11]  -0.137       +0.137      +0.113        -0.058       +0.051      +0.192
vid0_data[12]  -0.136       +0.138      +0.112        -0.058       +0.051      +0.192
vid0_data[13]  -0.179       +0.090      +0.071        -0.071       +0.037      +0.179
vid0_data[14]  -0.179       +0.091      +0.071        -0.071       +0.037      +0.179
vid0_data[15]  -0.177       +0.093      +0.073        -0.070       +0.038      +0.180
vid0_data[16]  -0.150       +0.128      +0.100        -0.058       +0.054      +0.192
vid0_data[17]  -0.178       +0.091      +0.072        -0.072       +0.036      +0.178
vid0_data[18]  -0.137       +0.135      +0.113        -0.049       +0.060      +0.190
vid0_data[19]  -0.138       +0.135      +0.112        -0.049       +0.060      +0.190
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid1
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid1_data[0]   -0.076       +0.151      +0.099        -0.038       +0.053      +0.197
vid1_data[1]   -0.084       +0.141      +0.109        -0.041       +0.050      +0.200
vid1_data[2]   -0.084       +0.141      +0.109        -0.040       +0.050      +0.200
vid1_data[3]   -0.092       +0.132      +0.118        -0.044       +0.047      +0.203
vid1_data[4]   -0.091       +0.133      +0.117        -0.043       +0.048      +0.202
vid1_data[5]   -0.094       +0.129      +0.121        -0.043       +0.047      +0.203
vid1_data[6]   -0.102       +0.078      +0.148        -0.046       +0.027      +0.204
vid1_data[7]   -0.102       +0.077      +0.148        -0.046       +0.027      +0.204
vid1_data[8]   -0.102       +0.078      +0.148        -0.045       +0.027      +0.205
vid1_data[9]   -0.082       +0.039      +0.168        -0.029       +0.021      +0.221
vid1_data[10]  -0.138       +0.132      +0.112        -0.059       +0.049      +0.191
vid1_data[11]  -0.140       +0.131      +0.110        -0.061       +0.048      +0.189
vid1_data[12]  -0.138       +0.132      +0.112        -0.059       +0.049      +0.191
vid1_data[13]  -0.092       +0.183      +0.067        -0.035       +0.074      +0.176
vid1_data[14]  -0.096       +0.177      +0.073        -0.036       +0.073      +0.177
vid1_data[15]  -0.094       +0.179      +0.071        -0.036       +0.073      +0.177
vid1_data[16]  -0.119       +0.126      +0.124        -0.044       +0.055      +0.195
vid1_data[17]  -0.095       +0.179      +0.071        -0.037       +0.072      +0.178
vid1_data[18]  -0.118       +0.150      +0.100        -0.042       +0.065      +0.185
vid1_data[19]  -0.127       +0.138      +0.112        -0.045       +0.062      +0.188
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid2
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid2_data[0]   -0.123       +0.099      +0.127        -0.056       +0.033      +0.194
vid2_data[1]   -0.123       +0.099      +0.127        -0.057       +0.033      +0.193
vid2_data[2]   -0.122       +0.099      +0.128        -0.056       +0.033      +0.194
vid2_data[3]   -0.111       +0.112      +0.138        -0.053       +0.037      +0.197
vid2_data[4]   -0.111       +0.112      +0.138        -0.053       +0.037      +0.197
vid2_data[5]   -0.114       +0.108      +0.136        -0.053       +0.036      +0.197
vid2_data[6]   -0.097       +0.082      +0.153        -0.046       +0.027      +0.204
vid2_data[7]   -0.097       +0.082      +0.153        -0.045       +0.028      +0.205
vid2_data[8]   -0.096       +0.083      +0.154        -0.044       +0.028      +0.206
vid2_data[9]   -0.086       +0.033      +0.164        -0.031       +0.019      +0.219
vid2_data[10]  -0.118       +0.164      +0.086        -0.053       +0.060      +0.190
vid2_data[11]  -0.119       +0.163      +0.087        -0.054       +0.059      +0.191
vid2_data[12]  -0.117       +0.165      +0.085        -0.052       +0.061      +0.189
vid2_data[13]  -0.160       +0.118      +0.090        -0.065       +0.047      +0.185
vid2_data[14]  -0.160       +0.118      +0.090        -0.066       +0.046      +0.184
vid2_data[15]  -0.151       +0.127      +0.099        -0.064       +0.048      +0.186
vid2_data[16]  -0.124       +0.163      +0.087        -0.051       +0.065      +0.185
vid2_data[17]  -0.151       +0.127      +0.099        -0.063       +0.049      +0.187
vid2_data[18]  -0.128       +0.151      +0.099        -0.047       +0.065      +0.185
vid2_data[19]  -0.128       +0.151      +0.099        -0.047       +0.065      +0.185
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid3
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid3_data[0]   -0.147       +0.073      +0.103        -0.062       +0.027      +0.188
vid3_data[1]   -0.142       +0.079      +0.108        -0.060       +0.029      +0.190
vid3_data[2]   -0.142       +0.080      +0.108        -0.059       +0.030      +0.191
vid3_data[3]   -0.124       +0.099      +0.126        -0.054       +0.035      +0.196
vid3_data[4]   -0.124       +0.099      +0.126        -0.054       +0.035      +0.196
vid3_data[5]   -0.123       +0.100      +0.127        -0.054       +0.036      +0.196
vid3_data[6]   -0.081       +0.102      +0.148        -0.040       +0.034      +0.210
vid3_data[7]   -0.081       +0.103      +0.147        -0.039       +0.035      +0.211
vid3_data[8]   -0.080       +0.103      +0.147        -0.038       +0.036      +0.212
vid3_data[9]   -0.087       +0.032      +0.163        -0.031       +0.019      +0.219
vid3_data[10]  -0.144       +0.126      +0.106        -0.062       +0.046      +0.188
vid3_data[11]  -0.144       +0.126      +0.106        -0.062       +0.046      +0.188
vid3_data[12]  -0.144       +0.127      +0.106        -0.062       +0.047      +0.188
vid3_data[13]  -0.183       +0.084      +0.067        -0.073       +0.034      +0.177
vid3_data[14]  -0.183       +0.084      +0.067        -0.073       +0.034      +0.177
vid3_data[15]  -0.161       +0.108      +0.089        -0.067       +0.041      +0.183
vid3_data[16]  -0.139       +0.109      +0.111        -0.057       +0.043      +0.193
vid3_data[17]  -0.161       +0.109      +0.089        -0.068       +0.040      +0.182
vid3_data[18]  -0.128       +0.143      +0.107        -0.047       +0.061      +0.189
vid3_data[19]  -0.129       +0.143      +0.107        -0.047       +0.061      +0.189
=============  ===========  ==========  ============  ===========  ==========  ============

Offsets and margins are in ns. The rise and fall offsets of every bit and the full paths of each
channel's extremes are in the script's output folder (``CORNER/window.rpt`` and
``CORNER/vidN_paths.rpt``).
