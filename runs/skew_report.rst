Forwarded clock skew report, run release at commit 7a676fc
==========================================================

This file is written by ``scripts/forwarded_clock.tcl`` (``make skew-report``) and is committed with
its generator. Write it again rather than edit it.

Each channel's 20 data bits (``vidN_data``) are timed against its forwarded clock (``vidN_clk``) at
the block's pins, in mode ``func``, against the specification's window of ±250 ps. The layout is run
``release`` at commit ``7a676fc``. The constraints and the script were read at commit ``32c1382`` of
the checkout. Each corner was timed in an OpenSTA session of its own, with these inputs:

- top netlist: ``/var/cache/depkt-release/build/signoff/depkt/layout/final.v``
- partition netlist: ``/var/cache/depkt-release/build/signoff/depkt_channel/layout/final.v``
- top parasitics: ``/var/cache/depkt-release/build/signoff/depkt/parasitics``
- partition parasitics: ``/var/cache/depkt-release/build/signoff/depkt_channel/parasitics``

Result: ``FORWARDED CLOCK FAIL``. 3 of the 8 channels and corners fall outside the window.

Summary
-------

=======  ======  =============  ======================  ======================  ============  ===========  ======  ======
Channel  Corner  Clock edge     Earliest bit            Latest bit              Early offset  Late offset  Margin  Result
=======  ======  =============  ======================  ======================  ============  ===========  ======  ======
vid0     slow    3.733 / 4.133  vid0_data[9] at 3.573   vid0_data[11] at 4.221  -0.220        +0.218       +0.030  pass
vid1     slow    3.518 / 3.895  vid1_data[9] at 3.360   vid1_data[0] at 3.963   -0.273        +0.165       -0.023  fail
vid2     slow    3.509 / 3.885  vid2_data[16] at 3.309  vid2_data[3] at 3.919   -0.329        +0.133       -0.079  fail
vid3     slow    3.562 / 3.943  vid3_data[16] at 3.401  vid3_data[7] at 3.952   -0.289        +0.097       -0.039  fail
vid0     fast    1.504 / 1.664  vid0_data[9] at 1.438   vid0_data[12] at 1.688  -0.091        +0.076       +0.159  pass
vid1     fast    1.390 / 1.539  vid1_data[9] at 1.325   vid1_data[0] at 1.554   -0.112        +0.055       +0.138  pass
vid2     fast    1.407 / 1.558  vid2_data[16] at 1.323  vid2_data[3] at 1.561   -0.136        +0.043       +0.114  pass
vid3     fast    1.433 / 1.586  vid3_data[16] at 1.364  vid3_data[8] at 1.583   -0.122        +0.031       +0.128  pass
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
vid0_data[0]   -0.140       +0.087      +0.110        -0.064       +0.027      +0.186
vid0_data[1]   -0.138       +0.090      +0.112        -0.063       +0.029      +0.187
vid0_data[2]   -0.137       +0.092      +0.113        -0.062       +0.029      +0.188
vid0_data[3]   -0.141       +0.087      +0.109        -0.063       +0.028      +0.187
vid0_data[4]   -0.143       +0.085      +0.107        -0.064       +0.027      +0.186
vid0_data[5]   -0.142       +0.086      +0.108        -0.064       +0.028      +0.186
vid0_data[6]   -0.104       +0.078      +0.146        -0.048       +0.025      +0.202
vid0_data[7]   -0.106       +0.076      +0.144        -0.050       +0.023      +0.200
vid0_data[8]   -0.105       +0.077      +0.145        -0.048       +0.025      +0.202
vid0_data[9]   -0.220       -0.104      +0.030        -0.091       -0.042      +0.159
vid0_data[10]  -0.080       +0.217      +0.033        -0.043       +0.076      +0.174
vid0_data[11]  -0.079       +0.218      +0.032        -0.043       +0.076      +0.174
vid0_data[12]  -0.079       +0.218      +0.032        -0.043       +0.076      +0.174
vid0_data[13]  -0.142       +0.149      +0.101        -0.063       +0.054      +0.187
vid0_data[14]  -0.142       +0.150      +0.100        -0.062       +0.054      +0.188
vid0_data[15]  -0.113       +0.180      +0.070        -0.056       +0.062      +0.188
vid0_data[16]  -0.191       +0.077      +0.059        -0.087       +0.021      +0.163
vid0_data[17]  -0.116       +0.178      +0.072        -0.058       +0.060      +0.190
vid0_data[18]  -0.163       +0.126      +0.087        -0.071       +0.045      +0.179
vid0_data[19]  -0.162       +0.126      +0.088        -0.071       +0.045      +0.179
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid1
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid1_data[0]   -0.064       +0.165      +0.085        -0.036       +0.055      +0.195
vid1_data[1]   -0.068       +0.159      +0.091        -0.038       +0.053      +0.197
vid1_data[2]   -0.068       +0.159      +0.091        -0.037       +0.054      +0.196
vid1_data[3]   -0.088       +0.137      +0.113        -0.045       +0.045      +0.205
vid1_data[4]   -0.087       +0.138      +0.112        -0.044       +0.046      +0.204
vid1_data[5]   -0.091       +0.133      +0.117        -0.045       +0.045      +0.205
vid1_data[6]   -0.094       +0.085      +0.156        -0.045       +0.028      +0.205
vid1_data[7]   -0.094       +0.085      +0.156        -0.045       +0.027      +0.205
vid1_data[8]   -0.094       +0.085      +0.156        -0.045       +0.028      +0.205
vid1_data[9]   -0.217       -0.102      +0.033        -0.089       -0.041      +0.161
vid1_data[10]  -0.204       +0.061      +0.046        -0.083       +0.023      +0.167
vid1_data[11]  -0.205       +0.060      +0.045        -0.085       +0.021      +0.165
vid1_data[12]  -0.203       +0.061      +0.047        -0.083       +0.023      +0.167
vid1_data[13]  -0.245       +0.016      +0.005        -0.096       +0.009      +0.154
vid1_data[14]  -0.245       +0.016      +0.005        -0.096       +0.009      +0.154
vid1_data[15]  -0.197       +0.068      +0.053        -0.081       +0.025      +0.169
vid1_data[16]  -0.273       -0.034      -0.023        -0.112       -0.015      +0.138
vid1_data[17]  -0.198       +0.067      +0.052        -0.082       +0.024      +0.168
vid1_data[18]  -0.248       +0.012      +0.002        -0.097       +0.008      +0.153
vid1_data[19]  -0.248       +0.012      +0.002        -0.097       +0.008      +0.153
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid2
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid2_data[0]   -0.116       +0.112      +0.134        -0.055       +0.036      +0.195
vid2_data[1]   -0.116       +0.112      +0.134        -0.056       +0.036      +0.194
vid2_data[2]   -0.116       +0.113      +0.134        -0.055       +0.036      +0.195
vid2_data[3]   -0.097       +0.133      +0.117        -0.049       +0.043      +0.201
vid2_data[4]   -0.097       +0.133      +0.117        -0.049       +0.043      +0.201
vid2_data[5]   -0.100       +0.129      +0.121        -0.050       +0.042      +0.200
vid2_data[6]   -0.092       +0.089      +0.158        -0.046       +0.027      +0.204
vid2_data[7]   -0.091       +0.090      +0.159        -0.045       +0.028      +0.205
vid2_data[8]   -0.090       +0.090      +0.160        -0.044       +0.029      +0.206
vid2_data[9]   -0.214       -0.099      +0.036        -0.088       -0.040      +0.162
vid2_data[10]  -0.252       +0.022      -0.002        -0.106       +0.005      +0.144
vid2_data[11]  -0.253       +0.021      -0.003        -0.107       +0.003      +0.143
vid2_data[12]  -0.252       +0.023      -0.002        -0.105       +0.005      +0.145
vid2_data[13]  -0.295       -0.025      -0.045        -0.119       -0.010      +0.131
vid2_data[14]  -0.296       -0.026      -0.046        -0.120       -0.011      +0.130
vid2_data[15]  -0.253       +0.022      -0.003        -0.106       +0.005      +0.144
vid2_data[16]  -0.329       -0.080      -0.079        -0.136       -0.036      +0.114
vid2_data[17]  -0.253       +0.022      -0.003        -0.105       +0.005      +0.145
vid2_data[18]  -0.300       -0.030      -0.050        -0.120       -0.011      +0.130
vid2_data[19]  -0.300       -0.030      -0.050        -0.120       -0.011      +0.130
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid3
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid3_data[0]   -0.148       +0.076      +0.102        -0.066       +0.024      +0.184
vid3_data[1]   -0.143       +0.082      +0.107        -0.064       +0.027      +0.186
vid3_data[2]   -0.143       +0.082      +0.107        -0.064       +0.027      +0.186
vid3_data[3]   -0.139       +0.086      +0.111        -0.063       +0.028      +0.187
vid3_data[4]   -0.140       +0.086      +0.110        -0.063       +0.028      +0.187
vid3_data[5]   -0.139       +0.086      +0.111        -0.062       +0.028      +0.188
vid3_data[6]   -0.097       +0.084      +0.153        -0.047       +0.026      +0.203
vid3_data[7]   -0.096       +0.084      +0.154        -0.046       +0.027      +0.204
vid3_data[8]   -0.096       +0.085      +0.154        -0.046       +0.027      +0.204
vid3_data[9]   -0.209       -0.094      +0.041        -0.087       -0.039      +0.163
vid3_data[10]  -0.185       +0.096      +0.065        -0.083       +0.030      +0.167
vid3_data[11]  -0.185       +0.096      +0.065        -0.083       +0.030      +0.167
vid3_data[12]  -0.185       +0.097      +0.065        -0.082       +0.031      +0.168
vid3_data[13]  -0.237       +0.039      +0.013        -0.098       +0.013      +0.152
vid3_data[14]  -0.237       +0.040      +0.013        -0.098       +0.013      +0.152
vid3_data[15]  -0.214       +0.065      +0.036        -0.091       +0.021      +0.159
vid3_data[16]  -0.289       -0.036      -0.039        -0.122       -0.019      +0.128
vid3_data[17]  -0.213       +0.066      +0.037        -0.092       +0.020      +0.158
vid3_data[18]  -0.269       +0.004      -0.019        -0.108       +0.002      +0.142
vid3_data[19]  -0.269       +0.004      -0.019        -0.108       +0.002      +0.142
=============  ===========  ==========  ============  ===========  ==========  ============

Offsets and margins are in ns. The rise and fall offsets of every bit and the full paths of each
channel's extremes are in the script's output folder (``CORNER/window.rpt`` and
``CORNER/vidN_paths.rpt``).
