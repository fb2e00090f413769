Forwarded clock skew report, run capture at commit f6047d9
==========================================================

This file is written by ``scripts/forwarded_clock.tcl`` (``make skew-report``) and is committed with
its generator. Write it again rather than edit it.

Each channel's 20 data bits (``vidN_data``) are timed against its forwarded clock (``vidN_clk``) at
the block's pins, in mode ``func``, against the specification's window of ±250 ps. The layout is
run ``capture`` at commit ``f6047d9``. The constraints and the script were read at commit
``f6047d9`` of the checkout. Each corner was timed in an OpenSTA session of its own, with these
inputs:

- top netlist: ``build/signoff/depkt/layout/final.v``
- partition netlist: ``build/signoff/depkt_channel/layout/final.v``
- top parasitics: ``build/signoff/depkt/parasitics``
- partition parasitics: ``build/signoff/depkt_channel/parasitics``

Result: ``FORWARDED CLOCK PASS``. Every channel is within the window at every corner.

Summary
-------

=======  ======  =============  =====================  ======================  ============  ===========  ======  ======
Channel  Corner  Clock edge     Earliest bit           Latest bit              Early offset  Late offset  Margin  Result
=======  ======  =============  =====================  ======================  ============  ===========  ======  ======
vid0     slow    3.918 / 4.338  vid0_data[9] at 3.829  vid0_data[12] at 4.434  -0.172        +0.211       +0.039  pass
vid1     slow    3.954 / 4.377  vid1_data[9] at 3.865  vid1_data[6] at 4.463   -0.188        +0.190       +0.060  pass
vid2     slow    3.907 / 4.325  vid2_data[9] at 3.818  vid2_data[10] at 4.457  -0.146        +0.247       +0.003  pass
vid3     slow    3.811 / 4.220  vid3_data[9] at 3.722  vid3_data[10] at 4.303  -0.163        +0.198       +0.052  pass
vid0     fast    1.560 / 1.727  vid0_data[9] at 1.524  vid0_data[12] at 1.761  -0.070        +0.080       +0.170  pass
vid1     fast    1.573 / 1.742  vid1_data[9] at 1.538  vid1_data[6] at 1.770   -0.077        +0.071       +0.173  pass
vid2     fast    1.557 / 1.724  vid2_data[9] at 1.521  vid2_data[10] at 1.773  -0.059        +0.095       +0.155  pass
vid3     fast    1.534 / 1.699  vid3_data[9] at 1.497  vid3_data[10] at 1.727  -0.069        +0.074       +0.176  pass
=======  ======  =============  =====================  ======================  ============  ===========  ======  ======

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
vid0_data[0]   -0.065       +0.150      +0.100        -0.031       +0.056      +0.194
vid0_data[1]   -0.062       +0.153      +0.097        -0.029       +0.057      +0.193
vid0_data[2]   -0.061       +0.154      +0.096        -0.029       +0.058      +0.192
vid0_data[3]   -0.056       +0.160      +0.090        -0.027       +0.060      +0.190
vid0_data[4]   -0.057       +0.159      +0.091        -0.027       +0.059      +0.191
vid0_data[5]   -0.055       +0.161      +0.089        -0.026       +0.060      +0.190
vid0_data[6]   -0.029       +0.145      +0.105        -0.016       +0.054      +0.196
vid0_data[7]   -0.030       +0.143      +0.107        -0.018       +0.052      +0.198
vid0_data[8]   -0.029       +0.145      +0.105        -0.016       +0.054      +0.196
vid0_data[9]   -0.141       -0.033      +0.109        -0.059       -0.013      +0.191
vid0_data[10]  -0.056       +0.210      +0.040        -0.027       +0.079      +0.171
vid0_data[11]  -0.056       +0.210      +0.040        -0.027       +0.079      +0.171
vid0_data[12]  -0.055       +0.211      +0.039        -0.027       +0.080      +0.170
vid0_data[13]  -0.099       +0.163      +0.087        -0.040       +0.065      +0.185
vid0_data[14]  -0.098       +0.164      +0.086        -0.040       +0.065      +0.185
vid0_data[15]  -0.096       +0.166      +0.084        -0.039       +0.066      +0.184
vid0_data[16]  -0.172       +0.064      +0.078        -0.070       +0.025      +0.180
vid0_data[17]  -0.098       +0.164      +0.086        -0.041       +0.064      +0.186
vid0_data[18]  -0.145       +0.112      +0.105        -0.055       +0.049      +0.195
vid0_data[19]  -0.145       +0.112      +0.105        -0.054       +0.049      +0.196
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid1
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid1_data[0]   -0.056       +0.162      +0.088        -0.027       +0.060      +0.190
vid1_data[1]   -0.067       +0.147      +0.103        -0.030       +0.056      +0.194
vid1_data[2]   -0.067       +0.148      +0.102        -0.030       +0.056      +0.194
vid1_data[3]   -0.064       +0.151      +0.099        -0.030       +0.056      +0.194
vid1_data[4]   -0.063       +0.152      +0.098        -0.029       +0.057      +0.193
vid1_data[5]   -0.066       +0.148      +0.102        -0.030       +0.056      +0.194
vid1_data[6]   -0.019       +0.155      +0.095        -0.014       +0.057      +0.193
vid1_data[7]   -0.020       +0.154      +0.096        -0.014       +0.056      +0.194
vid1_data[8]   -0.020       +0.154      +0.096        -0.014       +0.057      +0.193
vid1_data[9]   -0.141       -0.033      +0.109        -0.057       -0.012      +0.193
vid1_data[10]  -0.074       +0.190      +0.060        -0.035       +0.071      +0.179
vid1_data[11]  -0.075       +0.188      +0.062        -0.036       +0.069      +0.181
vid1_data[12]  -0.074       +0.190      +0.060        -0.034       +0.071      +0.179
vid1_data[13]  -0.113       +0.147      +0.103        -0.046       +0.059      +0.191
vid1_data[14]  -0.112       +0.147      +0.103        -0.046       +0.059      +0.191
vid1_data[15]  -0.112       +0.147      +0.103        -0.046       +0.058      +0.192
vid1_data[16]  -0.188       +0.046      +0.062        -0.077       +0.018      +0.173
vid1_data[17]  -0.113       +0.147      +0.103        -0.047       +0.057      +0.193
vid1_data[18]  -0.153       +0.102      +0.097        -0.059       +0.044      +0.191
vid1_data[19]  -0.153       +0.102      +0.097        -0.059       +0.045      +0.191
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid2
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid2_data[0]   -0.052       +0.161      +0.089        -0.027       +0.059      +0.191
vid2_data[1]   -0.052       +0.162      +0.088        -0.026       +0.060      +0.190
vid2_data[2]   -0.051       +0.163      +0.087        -0.026       +0.060      +0.190
vid2_data[3]   -0.052       +0.162      +0.088        -0.026       +0.060      +0.190
vid2_data[4]   -0.052       +0.162      +0.088        -0.026       +0.059      +0.191
vid2_data[5]   -0.054       +0.159      +0.091        -0.027       +0.059      +0.191
vid2_data[6]   -0.017       +0.157      +0.093        -0.014       +0.056      +0.194
vid2_data[7]   -0.017       +0.157      +0.093        -0.013       +0.057      +0.193
vid2_data[8]   -0.016       +0.157      +0.093        -0.013       +0.057      +0.193
vid2_data[9]   -0.141       -0.033      +0.109        -0.058       -0.012      +0.192
vid2_data[10]  -0.023       +0.246      +0.004        -0.013       +0.095      +0.155
vid2_data[11]  -0.024       +0.246      +0.004        -0.014       +0.094      +0.156
vid2_data[12]  -0.022       +0.247      +0.003        -0.012       +0.095      +0.155
vid2_data[13]  -0.057       +0.209      +0.041        -0.023       +0.084      +0.166
vid2_data[14]  -0.057       +0.209      +0.041        -0.024       +0.083      +0.167
vid2_data[15]  -0.070       +0.194      +0.056        -0.028       +0.078      +0.172
vid2_data[16]  -0.146       +0.092      +0.104        -0.059       +0.038      +0.191
vid2_data[17]  -0.071       +0.194      +0.056        -0.028       +0.078      +0.172
vid2_data[18]  -0.111       +0.149      +0.101        -0.041       +0.064      +0.186
vid2_data[19]  -0.111       +0.149      +0.101        -0.041       +0.064      +0.186
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid3
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid3_data[0]   -0.068       +0.145      +0.105        -0.032       +0.054      +0.196
vid3_data[1]   -0.063       +0.152      +0.098        -0.029       +0.057      +0.193
vid3_data[2]   -0.063       +0.152      +0.098        -0.029       +0.057      +0.193
vid3_data[3]   -0.086       +0.126      +0.124        -0.036       +0.050      +0.200
vid3_data[4]   -0.085       +0.127      +0.123        -0.036       +0.050      +0.200
vid3_data[5]   -0.085       +0.127      +0.123        -0.036       +0.050      +0.200
vid3_data[6]   -0.044       +0.128      +0.122        -0.022       +0.048      +0.202
vid3_data[7]   -0.043       +0.129      +0.121        -0.021       +0.049      +0.201
vid3_data[8]   -0.042       +0.129      +0.121        -0.021       +0.049      +0.201
vid3_data[9]   -0.142       -0.034      +0.108        -0.059       -0.013      +0.191
vid3_data[10]  -0.066       +0.198      +0.052        -0.032       +0.074      +0.176
vid3_data[11]  -0.067       +0.198      +0.052        -0.032       +0.074      +0.176
vid3_data[12]  -0.066       +0.198      +0.052        -0.032       +0.074      +0.176
vid3_data[13]  -0.106       +0.154      +0.096        -0.044       +0.061      +0.189
vid3_data[14]  -0.105       +0.155      +0.095        -0.043       +0.061      +0.189
vid3_data[15]  -0.087       +0.175      +0.075        -0.038       +0.067      +0.183
vid3_data[16]  -0.163       +0.074      +0.087        -0.069       +0.027      +0.181
vid3_data[17]  -0.087       +0.176      +0.074        -0.039       +0.066      +0.184
vid3_data[18]  -0.143       +0.113      +0.107        -0.055       +0.048      +0.195
vid3_data[19]  -0.144       +0.113      +0.106        -0.055       +0.048      +0.195
=============  ===========  ==========  ============  ===========  ==========  ============

Offsets and margins are in ns. The rise and fall offsets of every bit and the full paths of each
channel's extremes are in the script's output folder (``CORNER/window.rpt`` and
``CORNER/vidN_paths.rpt``).
