Forwarded clock skew report, run make signoff at commit 0b664fd
===============================================================

This file is written by ``scripts/forwarded_clock.tcl`` (``make skew-report``) and is committed with
its generator. Write it again rather than edit it.

Each channel's 20 data bits (``vidN_data``) are timed against its forwarded clock (``vidN_clk``) at
the block's pins, in mode ``func``, against the specification's window of ±250 ps. The layout is
run ``make signoff`` at commit ``0b664fd``. The constraints and the script were read at commit
``0b664fd`` of the checkout. Each corner was timed in an OpenSTA session of its own, with these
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
vid0     slow    3.833 / 4.242  vid0_data[9] at 3.745  vid0_data[2] at 4.331   -0.174        +0.197       +0.053  pass
vid1     slow    3.886 / 4.300  vid1_data[9] at 3.797  vid1_data[6] at 4.386   -0.183        +0.194       +0.056  pass
vid2     slow    3.786 / 4.191  vid2_data[9] at 3.698  vid2_data[12] at 4.282  -0.185        +0.205       +0.045  pass
vid3     slow    3.791 / 4.196  vid3_data[9] at 3.701  vid3_data[8] at 4.279   -0.165        +0.197       +0.053  pass
vid0     fast    1.535 / 1.699  vid0_data[9] at 1.498  vid0_data[2] at 1.728   -0.071        +0.075       +0.175  pass
vid1     fast    1.554 / 1.720  vid1_data[9] at 1.518  vid1_data[6] at 1.748   -0.075        +0.073       +0.175  pass
vid2     fast    1.532 / 1.696  vid2_data[9] at 1.496  vid2_data[10] at 1.727  -0.075        +0.076       +0.174  pass
vid3     fast    1.545 / 1.710  vid3_data[9] at 1.508  vid3_data[7] at 1.737   -0.069        +0.074       +0.176  pass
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
vid0_data[0]   -0.045       +0.172      +0.078        -0.025       +0.062      +0.188
vid0_data[1]   -0.043       +0.175      +0.075        -0.023       +0.064      +0.186
vid0_data[2]   -0.039       +0.179      +0.071        -0.022       +0.066      +0.184
vid0_data[3]   -0.060       +0.156      +0.094        -0.028       +0.058      +0.192
vid0_data[4]   -0.062       +0.153      +0.097        -0.029       +0.057      +0.193
vid0_data[5]   -0.061       +0.154      +0.096        -0.028       +0.058      +0.192
vid0_data[6]   -0.028       +0.146      +0.104        -0.016       +0.054      +0.196
vid0_data[7]   -0.030       +0.144      +0.106        -0.018       +0.052      +0.198
vid0_data[8]   -0.029       +0.145      +0.105        -0.016       +0.054      +0.196
vid0_data[9]   -0.141       -0.033      +0.109        -0.059       -0.013      +0.191
vid0_data[10]  -0.068       +0.197      +0.053        -0.031       +0.075      +0.175
vid0_data[11]  -0.068       +0.197      +0.053        -0.031       +0.075      +0.175
vid0_data[12]  -0.070       +0.194      +0.056        -0.032       +0.073      +0.177
vid0_data[13]  -0.108       +0.152      +0.098        -0.044       +0.061      +0.189
vid0_data[14]  -0.108       +0.153      +0.097        -0.043       +0.062      +0.188
vid0_data[15]  -0.098       +0.164      +0.086        -0.040       +0.065      +0.185
vid0_data[16]  -0.174       +0.062      +0.076        -0.071       +0.024      +0.179
vid0_data[17]  -0.099       +0.163      +0.087        -0.041       +0.064      +0.186
vid0_data[18]  -0.146       +0.111      +0.104        -0.055       +0.049      +0.195
vid0_data[19]  -0.146       +0.111      +0.104        -0.055       +0.049      +0.195
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid1
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid1_data[0]   -0.056       +0.161      +0.089        -0.027       +0.060      +0.190
vid1_data[1]   -0.067       +0.148      +0.102        -0.030       +0.056      +0.194
vid1_data[2]   -0.066       +0.148      +0.102        -0.030       +0.056      +0.194
vid1_data[3]   -0.064       +0.151      +0.099        -0.030       +0.056      +0.194
vid1_data[4]   -0.063       +0.152      +0.098        -0.029       +0.057      +0.193
vid1_data[5]   -0.065       +0.148      +0.102        -0.030       +0.056      +0.194
vid1_data[6]   -0.019       +0.155      +0.095        -0.014       +0.057      +0.193
vid1_data[7]   -0.020       +0.154      +0.096        -0.014       +0.056      +0.194
vid1_data[8]   -0.020       +0.154      +0.096        -0.014       +0.057      +0.193
vid1_data[9]   -0.141       -0.033      +0.109        -0.057       -0.012      +0.193
vid1_data[10]  -0.070       +0.194      +0.056        -0.033       +0.073      +0.177
vid1_data[11]  -0.072       +0.193      +0.057        -0.035       +0.071      +0.179
vid1_data[12]  -0.070       +0.194      +0.056        -0.033       +0.073      +0.177
vid1_data[13]  -0.109       +0.151      +0.099        -0.045       +0.060      +0.190
vid1_data[14]  -0.109       +0.152      +0.098        -0.044       +0.060      +0.190
vid1_data[15]  -0.107       +0.153      +0.097        -0.044       +0.060      +0.190
vid1_data[16]  -0.183       +0.052      +0.067        -0.075       +0.020      +0.175
vid1_data[17]  -0.108       +0.153      +0.097        -0.045       +0.060      +0.190
vid1_data[18]  -0.151       +0.105      +0.099        -0.058       +0.046      +0.192
vid1_data[19]  -0.151       +0.105      +0.099        -0.057       +0.046      +0.193
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid2
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid2_data[0]   -0.071       +0.142      +0.108        -0.032       +0.054      +0.196
vid2_data[1]   -0.070       +0.142      +0.108        -0.032       +0.054      +0.196
vid2_data[2]   -0.070       +0.142      +0.108        -0.032       +0.054      +0.196
vid2_data[3]   -0.056       +0.157      +0.093        -0.028       +0.058      +0.192
vid2_data[4]   -0.056       +0.157      +0.093        -0.028       +0.058      +0.192
vid2_data[5]   -0.059       +0.154      +0.096        -0.028       +0.057      +0.193
vid2_data[6]   -0.019       +0.155      +0.095        -0.015       +0.055      +0.195
vid2_data[7]   -0.018       +0.155      +0.095        -0.014       +0.056      +0.194
vid2_data[8]   -0.018       +0.156      +0.094        -0.014       +0.057      +0.193
vid2_data[9]   -0.141       -0.033      +0.109        -0.058       -0.012      +0.192
vid2_data[10]  -0.059       +0.204      +0.046        -0.029       +0.076      +0.174
vid2_data[11]  -0.060       +0.203      +0.047        -0.031       +0.075      +0.175
vid2_data[12]  -0.059       +0.205      +0.045        -0.029       +0.076      +0.174
vid2_data[13]  -0.100       +0.159      +0.091        -0.042       +0.063      +0.187
vid2_data[14]  -0.101       +0.158      +0.092        -0.043       +0.061      +0.189
vid2_data[15]  -0.109       +0.150      +0.100        -0.044       +0.060      +0.190
vid2_data[16]  -0.185       +0.048      +0.065        -0.075       +0.019      +0.175
vid2_data[17]  -0.109       +0.149      +0.101        -0.044       +0.060      +0.190
vid2_data[18]  -0.146       +0.109      +0.104        -0.056       +0.047      +0.194
vid2_data[19]  -0.146       +0.109      +0.104        -0.056       +0.047      +0.194
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid3
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid3_data[0]   -0.061       +0.153      +0.097        -0.030       +0.056      +0.194
vid3_data[1]   -0.056       +0.159      +0.091        -0.027       +0.059      +0.191
vid3_data[2]   -0.055       +0.160      +0.090        -0.027       +0.060      +0.190
vid3_data[3]   -0.075       +0.139      +0.111        -0.033       +0.053      +0.197
vid3_data[4]   -0.075       +0.139      +0.111        -0.033       +0.053      +0.197
vid3_data[5]   -0.074       +0.139      +0.111        -0.033       +0.053      +0.197
vid3_data[6]   -0.023       +0.151      +0.099        -0.016       +0.055      +0.195
vid3_data[7]   -0.022       +0.152      +0.098        -0.015       +0.055      +0.195
vid3_data[8]   -0.022       +0.152      +0.098        -0.015       +0.056      +0.194
vid3_data[9]   -0.142       -0.034      +0.108        -0.059       -0.013      +0.191
vid3_data[10]  -0.068       +0.196      +0.054        -0.032       +0.073      +0.177
vid3_data[11]  -0.068       +0.196      +0.054        -0.033       +0.073      +0.177
vid3_data[12]  -0.068       +0.197      +0.053        -0.032       +0.074      +0.176
vid3_data[13]  -0.109       +0.152      +0.098        -0.044       +0.060      +0.190
vid3_data[14]  -0.108       +0.153      +0.097        -0.044       +0.061      +0.189
vid3_data[15]  -0.089       +0.173      +0.077        -0.039       +0.067      +0.183
vid3_data[16]  -0.165       +0.072      +0.085        -0.069       +0.026      +0.181
vid3_data[17]  -0.089       +0.174      +0.076        -0.040       +0.066      +0.184
vid3_data[18]  -0.145       +0.112      +0.105        -0.056       +0.048      +0.194
vid3_data[19]  -0.145       +0.111      +0.105        -0.056       +0.048      +0.194
=============  ===========  ==========  ============  ===========  ==========  ============

Offsets and margins are in ns. The rise and fall offsets of every bit and the full paths of each
channel's extremes are in the script's output folder (``CORNER/window.rpt`` and
``CORNER/vidN_paths.rpt``).
