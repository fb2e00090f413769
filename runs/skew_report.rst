Forwarded clock skew report, run aim25 at commit 49a88c6
========================================================

This file is written by ``scripts/forwarded_clock.tcl`` (``make skew-report``) and is committed with
its generator. Write it again rather than edit it.

Each channel's 20 data bits (``vidN_data``) are timed against its forwarded clock (``vidN_clk``) at
the block's pins, in mode ``func``, against the specification's window of ±250 ps. The layout is run
``aim25`` at commit ``49a88c6``. The constraints and the script were read at commit ``49a88c6`` of
the checkout. Each corner was timed in an OpenSTA session of its own, with these inputs:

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
vid0     slow    4.057 / 4.490  vid0_data[18] at 4.001  vid0_data[12] at 4.547  -0.180        +0.180       +0.070  pass
vid1     slow    4.020 / 4.450  vid1_data[13] at 3.956  vid1_data[6] at 4.465   -0.187        +0.132       +0.063  pass
vid2     slow    3.980 / 4.406  vid2_data[0] at 3.873   vid2_data[12] at 4.408  -0.213        +0.135       +0.037  pass
vid3     slow    4.015 / 4.444  vid3_data[13] at 3.943  vid3_data[5] at 4.451   -0.195        +0.117       +0.055  pass
vid0     fast    1.595 / 1.766  vid0_data[0] at 1.574   vid0_data[16] at 1.786  -0.071        +0.069       +0.179  pass
vid1     fast    1.579 / 1.748  vid1_data[13] at 1.553  vid1_data[18] at 1.756  -0.074        +0.058       +0.176  pass
vid2     fast    1.597 / 1.768  vid2_data[1] at 1.542   vid2_data[18] at 1.757  -0.099        +0.043       +0.151  pass
vid3     fast    1.595 / 1.766  vid3_data[13] at 1.567  vid3_data[18] at 1.770  -0.078        +0.054       +0.172  pass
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
vid0_data[0]   -0.140       +0.084      +0.110        -0.061       +0.029      +0.189
vid0_data[1]   -0.137       +0.087      +0.113        -0.060       +0.030      +0.190
vid0_data[2]   -0.137       +0.088      +0.113        -0.059       +0.031      +0.191
vid0_data[3]   -0.135       +0.089      +0.115        -0.059       +0.031      +0.191
vid0_data[4]   -0.136       +0.089      +0.114        -0.059       +0.031      +0.191
vid0_data[5]   -0.138       +0.087      +0.112        -0.060       +0.030      +0.190
vid0_data[6]   -0.082       +0.103      +0.147        -0.040       +0.034      +0.210
vid0_data[7]   -0.083       +0.101      +0.149        -0.041       +0.034      +0.209
vid0_data[8]   -0.086       +0.097      +0.153        -0.042       +0.032      +0.208
vid0_data[9]   -0.085       +0.035      +0.165        -0.030       +0.020      +0.220
vid0_data[10]  -0.100       +0.180      +0.070        -0.045       +0.066      +0.184
vid0_data[11]  -0.101       +0.179      +0.071        -0.046       +0.066      +0.184
vid0_data[12]  -0.100       +0.180      +0.070        -0.045       +0.066      +0.184
vid0_data[13]  -0.130       +0.147      +0.103        -0.054       +0.056      +0.194
vid0_data[14]  -0.130       +0.147      +0.103        -0.054       +0.056      +0.194
vid0_data[15]  -0.136       +0.141      +0.109        -0.057       +0.053      +0.193
vid0_data[16]  -0.109       +0.176      +0.074        -0.045       +0.069      +0.181
vid0_data[17]  -0.136       +0.140      +0.110        -0.059       +0.052      +0.191
vid0_data[18]  -0.180       +0.092      +0.070        -0.071       +0.038      +0.179
vid0_data[19]  -0.180       +0.092      +0.070        -0.071       +0.038      +0.179
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid1
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid1_data[0]   -0.145       +0.075      +0.105        -0.061       +0.028      +0.189
vid1_data[1]   -0.141       +0.081      +0.109        -0.060       +0.029      +0.190
vid1_data[2]   -0.140       +0.082      +0.110        -0.059       +0.030      +0.191
vid1_data[3]   -0.130       +0.094      +0.120        -0.057       +0.033      +0.193
vid1_data[4]   -0.129       +0.094      +0.121        -0.056       +0.033      +0.194
vid1_data[5]   -0.132       +0.090      +0.118        -0.056       +0.033      +0.194
vid1_data[6]   -0.090       +0.092      +0.158        -0.042       +0.032      +0.208
vid1_data[7]   -0.091       +0.091      +0.159        -0.042       +0.031      +0.208
vid1_data[8]   -0.094       +0.087      +0.156        -0.043       +0.031      +0.207
vid1_data[9]   -0.086       +0.033      +0.164        -0.030       +0.019      +0.220
vid1_data[10]  -0.148       +0.124      +0.102        -0.063       +0.046      +0.187
vid1_data[11]  -0.149       +0.123      +0.101        -0.064       +0.044      +0.186
vid1_data[12]  -0.148       +0.124      +0.102        -0.063       +0.046      +0.187
vid1_data[13]  -0.187       +0.081      +0.063        -0.074       +0.033      +0.176
vid1_data[14]  -0.186       +0.082      +0.064        -0.074       +0.033      +0.176
vid1_data[15]  -0.181       +0.088      +0.069        -0.073       +0.035      +0.177
vid1_data[16]  -0.123       +0.124      +0.126        -0.046       +0.053      +0.197
vid1_data[17]  -0.182       +0.087      +0.068        -0.074       +0.034      +0.176
vid1_data[18]  -0.140       +0.132      +0.110        -0.051       +0.058      +0.192
vid1_data[19]  -0.140       +0.132      +0.110        -0.051       +0.058      +0.192
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid2
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid2_data[0]   -0.213       +0.017      +0.037        -0.098       -0.005      +0.152
vid2_data[1]   -0.213       +0.017      +0.037        -0.099       -0.005      +0.151
vid2_data[2]   -0.213       +0.017      +0.037        -0.098       -0.005      +0.152
vid2_data[3]   -0.211       +0.020      +0.039        -0.098       -0.004      +0.152
vid2_data[4]   -0.210       +0.020      +0.040        -0.098       -0.004      +0.152
vid2_data[5]   -0.210       +0.021      +0.040        -0.097       -0.004      +0.153
vid2_data[6]   -0.185       +0.002      +0.065        -0.087       -0.010      +0.163
vid2_data[7]   -0.188       -0.002      +0.062        -0.087       -0.011      +0.163
vid2_data[8]   -0.184       +0.003      +0.066        -0.085       -0.009      +0.165
vid2_data[9]   -0.171       -0.043      +0.079        -0.071       -0.018      +0.179
vid2_data[10]  -0.159       +0.135      +0.091        -0.082       +0.036      +0.168
vid2_data[11]  -0.160       +0.134      +0.090        -0.083       +0.034      +0.167
vid2_data[12]  -0.159       +0.135      +0.091        -0.081       +0.036      +0.169
vid2_data[13]  -0.185       +0.106      +0.065        -0.089       +0.027      +0.161
vid2_data[14]  -0.186       +0.105      +0.064        -0.090       +0.026      +0.160
vid2_data[15]  -0.202       +0.086      +0.048        -0.097       +0.018      +0.153
vid2_data[16]  -0.144       +0.123      +0.106        -0.070       +0.037      +0.180
vid2_data[17]  -0.202       +0.086      +0.048        -0.097       +0.019      +0.153
vid2_data[18]  -0.157       +0.131      +0.093        -0.073       +0.043      +0.177
vid2_data[19]  -0.157       +0.131      +0.093        -0.072       +0.043      +0.178
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid3
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid3_data[0]   -0.157       +0.065      +0.093        -0.065       +0.024      +0.185
vid3_data[1]   -0.153       +0.070      +0.097        -0.063       +0.026      +0.187
vid3_data[2]   -0.152       +0.071      +0.098        -0.063       +0.027      +0.187
vid3_data[3]   -0.121       +0.105      +0.129        -0.053       +0.037      +0.197
vid3_data[4]   -0.121       +0.105      +0.129        -0.054       +0.037      +0.196
vid3_data[5]   -0.120       +0.106      +0.130        -0.053       +0.038      +0.197
vid3_data[6]   -0.120       +0.062      +0.130        -0.052       +0.022      +0.198
vid3_data[7]   -0.124       +0.056      +0.126        -0.053       +0.020      +0.197
vid3_data[8]   -0.119       +0.062      +0.131        -0.050       +0.023      +0.200
vid3_data[9]   -0.087       +0.033      +0.163        -0.031       +0.019      +0.219
vid3_data[10]  -0.169       +0.102      +0.081        -0.070       +0.039      +0.180
vid3_data[11]  -0.169       +0.103      +0.081        -0.070       +0.039      +0.180
vid3_data[12]  -0.168       +0.103      +0.082        -0.069       +0.040      +0.181
vid3_data[13]  -0.195       +0.074      +0.055        -0.077       +0.031      +0.173
vid3_data[14]  -0.195       +0.075      +0.055        -0.077       +0.031      +0.173
vid3_data[15]  -0.193       +0.077      +0.057        -0.077       +0.031      +0.173
vid3_data[16]  -0.134       +0.114      +0.116        -0.050       +0.050      +0.200
vid3_data[17]  -0.193       +0.076      +0.057        -0.078       +0.030      +0.172
vid3_data[18]  -0.150       +0.117      +0.100        -0.053       +0.054      +0.196
vid3_data[19]  -0.151       +0.115      +0.099        -0.053       +0.054      +0.196
=============  ===========  ==========  ============  ===========  ==========  ============

Offsets and margins are in ns. The rise and fall offsets of every bit and the full paths of each
channel's extremes are in the script's output folder (``CORNER/window.rpt`` and
``CORNER/vidN_paths.rpt``).
