Forwarded clock skew report, run split at commit 916c0d8
========================================================

This file is written by ``scripts/forwarded_clock.tcl`` (``make skew-report``) and is committed with
its generator. Write it again rather than edit it.

Each channel's 20 data bits (``vidN_data``) are timed against its forwarded clock (``vidN_clk``) at
the block's pins, in mode ``func``, against the specification's window of ±250 ps. The layout is run
``split`` at commit ``916c0d8``. The constraints and the script were read at commit ``916c0d8`` of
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
vid0     slow    4.043 / 4.476  vid0_data[5] at 4.010   vid0_data[18] at 4.540  -0.136        +0.188       +0.062  pass
vid1     slow    4.017 / 4.446  vid1_data[13] at 3.949  vid1_data[6] at 4.460   -0.190        +0.128       +0.060  pass
vid2     slow    4.007 / 4.436  vid2_data[9] at 3.905   vid2_data[10] at 4.441  -0.199        +0.136       +0.051  pass
vid3     slow    4.031 / 4.462  vid3_data[13] at 3.950  vid3_data[18] at 4.458  -0.204        +0.119       +0.046  pass
vid0     fast    1.591 / 1.762  vid0_data[5] at 1.573   vid0_data[18] at 1.789  -0.059        +0.077       +0.173  pass
vid1     fast    1.578 / 1.747  vid1_data[13] at 1.551  vid1_data[18] at 1.753  -0.077        +0.056       +0.173  pass
vid2     fast    1.616 / 1.789  vid2_data[6] at 1.566   vid2_data[10] at 1.779  -0.087        +0.043       +0.163  pass
vid3     fast    1.601 / 1.772  vid3_data[13] at 1.570  vid3_data[18] at 1.776  -0.080        +0.054       +0.170  pass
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
vid0_data[0]   -0.126       +0.099      +0.124        -0.057       +0.033      +0.193
vid0_data[1]   -0.123       +0.103      +0.127        -0.055       +0.035      +0.195
vid0_data[2]   -0.123       +0.102      +0.127        -0.055       +0.036      +0.195
vid0_data[3]   -0.130       +0.096      +0.120        -0.057       +0.033      +0.193
vid0_data[4]   -0.130       +0.095      +0.120        -0.057       +0.033      +0.193
vid0_data[5]   -0.132       +0.093      +0.118        -0.058       +0.032      +0.192
vid0_data[6]   -0.082       +0.103      +0.147        -0.040       +0.034      +0.210
vid0_data[7]   -0.083       +0.101      +0.149        -0.041       +0.034      +0.209
vid0_data[8]   -0.086       +0.097      +0.153        -0.042       +0.032      +0.208
vid0_data[9]   -0.085       +0.035      +0.165        -0.030       +0.020      +0.220
vid0_data[10]  -0.100       +0.180      +0.070        -0.045       +0.066      +0.184
vid0_data[11]  -0.101       +0.179      +0.071        -0.046       +0.066      +0.184
vid0_data[12]  -0.100       +0.180      +0.070        -0.045       +0.066      +0.184
vid0_data[13]  -0.130       +0.147      +0.103        -0.054       +0.056      +0.194
vid0_data[14]  -0.130       +0.147      +0.103        -0.054       +0.056      +0.194
vid0_data[15]  -0.135       +0.141      +0.109        -0.057       +0.053      +0.193
vid0_data[16]  -0.108       +0.176      +0.074        -0.045       +0.069      +0.181
vid0_data[17]  -0.136       +0.140      +0.110        -0.059       +0.052      +0.191
vid0_data[18]  -0.092       +0.188      +0.062        -0.035       +0.077      +0.173
vid0_data[19]  -0.092       +0.188      +0.062        -0.035       +0.077      +0.173
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid1
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid1_data[0]   -0.136       +0.087      +0.114        -0.058       +0.031      +0.192
vid1_data[1]   -0.132       +0.092      +0.118        -0.057       +0.033      +0.193
vid1_data[2]   -0.131       +0.092      +0.119        -0.056       +0.033      +0.194
vid1_data[3]   -0.131       +0.093      +0.119        -0.057       +0.032      +0.193
vid1_data[4]   -0.131       +0.093      +0.119        -0.056       +0.033      +0.194
vid1_data[5]   -0.134       +0.089      +0.116        -0.057       +0.032      +0.193
vid1_data[6]   -0.091       +0.091      +0.159        -0.042       +0.031      +0.208
vid1_data[7]   -0.092       +0.091      +0.158        -0.043       +0.031      +0.207
vid1_data[8]   -0.095       +0.087      +0.155        -0.043       +0.030      +0.207
vid1_data[9]   -0.086       +0.033      +0.164        -0.030       +0.019      +0.220
vid1_data[10]  -0.154       +0.118      +0.096        -0.066       +0.043      +0.184
vid1_data[11]  -0.155       +0.117      +0.095        -0.067       +0.042      +0.183
vid1_data[12]  -0.153       +0.119      +0.097        -0.066       +0.043      +0.184
vid1_data[13]  -0.190       +0.078      +0.060        -0.077       +0.031      +0.173
vid1_data[14]  -0.190       +0.079      +0.060        -0.076       +0.031      +0.174
vid1_data[15]  -0.185       +0.084      +0.065        -0.075       +0.033      +0.175
vid1_data[16]  -0.127       +0.120      +0.123        -0.048       +0.051      +0.199
vid1_data[17]  -0.186       +0.083      +0.064        -0.077       +0.031      +0.173
vid1_data[18]  -0.144       +0.128      +0.106        -0.053       +0.056      +0.194
vid1_data[19]  -0.144       +0.128      +0.106        -0.053       +0.056      +0.194
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid2
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid2_data[0]   -0.183       +0.047      +0.067        -0.087       +0.007      +0.163
vid2_data[1]   -0.183       +0.047      +0.067        -0.087       +0.006      +0.163
vid2_data[2]   -0.183       +0.047      +0.067        -0.087       +0.007      +0.163
vid2_data[3]   -0.178       +0.053      +0.072        -0.085       +0.009      +0.165
vid2_data[4]   -0.178       +0.053      +0.072        -0.085       +0.009      +0.165
vid2_data[5]   -0.178       +0.053      +0.072        -0.084       +0.009      +0.166
vid2_data[6]   -0.177       +0.010      +0.073        -0.085       -0.008      +0.165
vid2_data[7]   -0.180       +0.006      +0.070        -0.085       -0.009      +0.165
vid2_data[8]   -0.176       +0.012      +0.074        -0.083       -0.006      +0.167
vid2_data[9]   -0.171       -0.043      +0.079        -0.071       -0.018      +0.179
vid2_data[10]  -0.153       +0.135      +0.097        -0.073       +0.043      +0.177
vid2_data[11]  -0.154       +0.134      +0.096        -0.074       +0.041      +0.176
vid2_data[12]  -0.153       +0.136      +0.097        -0.073       +0.043      +0.177
vid2_data[13]  -0.179       +0.107      +0.071        -0.081       +0.034      +0.169
vid2_data[14]  -0.180       +0.106      +0.070        -0.082       +0.033      +0.168
vid2_data[15]  -0.162       +0.126      +0.088        -0.074       +0.041      +0.176
vid2_data[16]  -0.140       +0.126      +0.110        -0.065       +0.043      +0.185
vid2_data[17]  -0.162       +0.126      +0.088        -0.074       +0.041      +0.176
vid2_data[18]  -0.199       +0.084      +0.051        -0.085       +0.029      +0.165
vid2_data[19]  -0.199       +0.084      +0.051        -0.085       +0.029      +0.165
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid3
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid3_data[0]   -0.163       +0.058      +0.087        -0.067       +0.022      +0.183
vid3_data[1]   -0.159       +0.064      +0.091        -0.065       +0.024      +0.185
vid3_data[2]   -0.158       +0.065      +0.092        -0.065       +0.025      +0.185
vid3_data[3]   -0.161       +0.061      +0.089        -0.066       +0.024      +0.184
vid3_data[4]   -0.161       +0.061      +0.089        -0.066       +0.024      +0.184
vid3_data[5]   -0.161       +0.062      +0.089        -0.065       +0.024      +0.185
vid3_data[6]   -0.115       +0.067      +0.135        -0.050       +0.023      +0.200
vid3_data[7]   -0.119       +0.061      +0.131        -0.052       +0.021      +0.198
vid3_data[8]   -0.114       +0.068      +0.136        -0.049       +0.024      +0.201
vid3_data[9]   -0.087       +0.033      +0.163        -0.031       +0.019      +0.219
vid3_data[10]  -0.159       +0.114      +0.091        -0.066       +0.042      +0.184
vid3_data[11]  -0.159       +0.114      +0.091        -0.067       +0.042      +0.183
vid3_data[12]  -0.159       +0.114      +0.091        -0.066       +0.043      +0.184
vid3_data[13]  -0.204       +0.064      +0.046        -0.080       +0.028      +0.170
vid3_data[14]  -0.204       +0.064      +0.046        -0.080       +0.028      +0.170
vid3_data[15]  -0.189       +0.081      +0.061        -0.076       +0.032      +0.174
vid3_data[16]  -0.161       +0.117      +0.089        -0.063       +0.049      +0.187
vid3_data[17]  -0.189       +0.081      +0.061        -0.077       +0.032      +0.173
vid3_data[18]  -0.153       +0.119      +0.097        -0.055       +0.054      +0.195
vid3_data[19]  -0.153       +0.119      +0.097        -0.055       +0.054      +0.195
=============  ===========  ==========  ============  ===========  ==========  ============

Offsets and margins are in ns. The rise and fall offsets of every bit and the full paths of each
channel's extremes are in the script's output folder (``CORNER/window.rpt`` and
``CORNER/vidN_paths.rpt``).
