Forwarded clock skew report, run closure at commit 6031ac2
==========================================================

This file is written by ``scripts/forwarded_clock.tcl`` (``make skew-report``) and is committed with
its generator. Write it again rather than edit it.

Each channel's 20 data bits (``vidN_data``) are timed against its forwarded clock (``vidN_clk``) at
the block's pins, in mode ``func``, against the specification's window of ±250 ps. The layout is run
``closure`` at commit ``6031ac2``. The constraints and the script were read at commit ``623c527`` of
the checkout. Each corner was timed in an OpenSTA session of its own, with these inputs:

- top netlist: ``build/signoff/depkt/layout/final.v``
- partition netlist: ``build/signoff/depkt_channel/layout/final.v``
- top parasitics: ``build/signoff/depkt/parasitics``
- partition parasitics: ``build/signoff/depkt_channel/parasitics``

Result: ``FORWARDED CLOCK FAIL``. 1 of the 8 channels and corners fall outside the window.

Summary
-------

=======  ======  =============  ======================  ======================  ============  ===========  ======  ======
Channel  Corner  Clock edge     Earliest bit            Latest bit              Early offset  Late offset  Margin  Result
=======  ======  =============  ======================  ======================  ============  ===========  ======  ======
vid0     slow    3.487 / 3.855  vid0_data[9] at 3.407   vid0_data[12] at 3.957  -0.157        +0.215       +0.035  pass
vid1     slow    3.784 / 4.185  vid1_data[9] at 3.711   vid1_data[10] at 4.326  -0.124        +0.255       -0.005  fail
vid2     slow    3.958 / 4.377  vid2_data[16] at 3.870  vid2_data[6] at 4.478   -0.214        +0.188       +0.036  pass
vid3     slow    3.827 / 4.232  vid3_data[16] at 3.743  vid3_data[7] at 4.339   -0.205        +0.188       +0.045  pass
vid0     fast    1.422 / 1.573  vid0_data[9] at 1.392   vid0_data[12] at 1.613  -0.061        +0.086       +0.164  pass
vid1     fast    1.546 / 1.711  vid1_data[9] at 1.517   vid1_data[10] at 1.763  -0.049        +0.098       +0.152  pass
vid2     fast    1.617 / 1.789  vid2_data[16] at 1.580  vid2_data[7] at 1.824   -0.087        +0.070       +0.163  pass
vid3     fast    1.561 / 1.727  vid3_data[16] at 1.525  vid3_data[8] at 1.765   -0.085        +0.070       +0.165  pass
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
vid0_data[0]   -0.045       +0.169      +0.081        -0.020       +0.065      +0.185
vid0_data[1]   -0.046       +0.169      +0.081        -0.021       +0.065      +0.185
vid0_data[2]   -0.042       +0.173      +0.077        -0.018       +0.068      +0.182
vid0_data[3]   -0.064       +0.149      +0.101        -0.025       +0.060      +0.190
vid0_data[4]   -0.065       +0.148      +0.102        -0.025       +0.060      +0.190
vid0_data[5]   -0.063       +0.150      +0.100        -0.025       +0.061      +0.189
vid0_data[6]   -0.016       +0.157      +0.093        -0.008       +0.061      +0.189
vid0_data[7]   -0.015       +0.159      +0.091        -0.008       +0.062      +0.188
vid0_data[8]   -0.015       +0.159      +0.091        -0.008       +0.062      +0.188
vid0_data[9]   -0.132       -0.024      +0.118        -0.051       -0.006      +0.199
vid0_data[10]  -0.050       +0.215      +0.035        -0.020       +0.085      +0.165
vid0_data[11]  -0.050       +0.215      +0.035        -0.021       +0.085      +0.165
vid0_data[12]  -0.050       +0.215      +0.035        -0.020       +0.086      +0.164
vid0_data[13]  -0.091       +0.170      +0.080        -0.033       +0.071      +0.179
vid0_data[14]  -0.091       +0.170      +0.080        -0.033       +0.072      +0.178
vid0_data[15]  -0.081       +0.181      +0.069        -0.031       +0.074      +0.176
vid0_data[16]  -0.157       +0.079      +0.093        -0.061       +0.034      +0.189
vid0_data[17]  -0.082       +0.180      +0.070        -0.032       +0.073      +0.177
vid0_data[18]  -0.116       +0.142      +0.108        -0.042       +0.062      +0.188
vid0_data[19]  -0.116       +0.142      +0.108        -0.042       +0.062      +0.188
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid1
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid1_data[0]   -0.022       +0.194      +0.056        -0.013       +0.073      +0.177
vid1_data[1]   -0.025       +0.189      +0.061        -0.015       +0.071      +0.179
vid1_data[2]   -0.025       +0.190      +0.060        -0.014       +0.072      +0.178
vid1_data[3]   -0.045       +0.167      +0.083        -0.022       +0.064      +0.186
vid1_data[4]   -0.045       +0.168      +0.082        -0.021       +0.065      +0.185
vid1_data[5]   -0.047       +0.164      +0.086        -0.021       +0.064      +0.186
vid1_data[6]   -0.014       +0.157      +0.093        -0.009       +0.060      +0.190
vid1_data[7]   -0.014       +0.156      +0.094        -0.009       +0.060      +0.190
vid1_data[8]   -0.015       +0.156      +0.094        -0.009       +0.060      +0.190
vid1_data[9]   -0.124       -0.018      +0.126        -0.049       -0.005      +0.201
vid1_data[10]  -0.014       +0.254      -0.004        -0.009       +0.098      +0.152
vid1_data[11]  -0.015       +0.253      -0.003        -0.011       +0.096      +0.154
vid1_data[12]  -0.013       +0.255      -0.005        -0.009       +0.098      +0.152
vid1_data[13]  -0.055       +0.209      +0.041        -0.022       +0.084      +0.166
vid1_data[14]  -0.054       +0.210      +0.040        -0.022       +0.084      +0.166
vid1_data[15]  -0.014       +0.255      -0.005        -0.010       +0.097      +0.153
vid1_data[16]  -0.089       +0.153      +0.097        -0.041       +0.057      +0.193
vid1_data[17]  -0.014       +0.255      -0.005        -0.011       +0.096      +0.154
vid1_data[18]  -0.065       +0.199      +0.051        -0.026       +0.080      +0.170
vid1_data[19]  -0.065       +0.199      +0.051        -0.026       +0.080      +0.170
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid2
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid2_data[0]   -0.052       +0.171      +0.079        -0.025       +0.064      +0.186
vid2_data[1]   -0.052       +0.172      +0.078        -0.025       +0.064      +0.186
vid2_data[2]   -0.052       +0.172      +0.078        -0.025       +0.064      +0.186
vid2_data[3]   -0.037       +0.188      +0.062        -0.020       +0.070      +0.180
vid2_data[4]   -0.037       +0.188      +0.062        -0.020       +0.069      +0.181
vid2_data[5]   -0.038       +0.186      +0.064        -0.020       +0.069      +0.181
vid2_data[6]   -0.005       +0.169      +0.081        -0.008       +0.062      +0.188
vid2_data[7]   -0.005       +0.169      +0.081        -0.007       +0.063      +0.187
vid2_data[8]   -0.005       +0.169      +0.081        -0.007       +0.063      +0.187
vid2_data[9]   -0.112       -0.005      +0.138        -0.045       -0.001      +0.205
vid2_data[10]  -0.131       +0.151      +0.099        -0.053       +0.060      +0.190
vid2_data[11]  -0.132       +0.149      +0.101        -0.054       +0.058      +0.192
vid2_data[12]  -0.131       +0.151      +0.099        -0.053       +0.060      +0.190
vid2_data[13]  -0.174       +0.104      +0.076        -0.066       +0.045      +0.184
vid2_data[14]  -0.174       +0.103      +0.076        -0.067       +0.044      +0.183
vid2_data[15]  -0.139       +0.143      +0.107        -0.057       +0.055      +0.193
vid2_data[16]  -0.214       +0.041      +0.036        -0.087       +0.015      +0.163
vid2_data[17]  -0.138       +0.143      +0.107        -0.056       +0.056      +0.194
vid2_data[18]  -0.168       +0.110      +0.082        -0.066       +0.045      +0.184
vid2_data[19]  -0.168       +0.110      +0.082        -0.066       +0.045      +0.184
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid3
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid3_data[0]   -0.052       +0.165      +0.085        -0.026       +0.062      +0.188
vid3_data[1]   -0.047       +0.171      +0.079        -0.023       +0.064      +0.186
vid3_data[2]   -0.047       +0.171      +0.079        -0.023       +0.064      +0.186
vid3_data[3]   -0.032       +0.187      +0.063        -0.018       +0.070      +0.180
vid3_data[4]   -0.033       +0.187      +0.063        -0.019       +0.069      +0.181
vid3_data[5]   -0.032       +0.188      +0.062        -0.018       +0.070      +0.180
vid3_data[6]   +0.001       +0.174      +0.076        -0.006       +0.064      +0.186
vid3_data[7]   +0.001       +0.175      +0.075        -0.005       +0.065      +0.185
vid3_data[8]   +0.002       +0.175      +0.075        -0.005       +0.065      +0.185
vid3_data[9]   -0.124       -0.018      +0.126        -0.050       -0.005      +0.200
vid3_data[10]  -0.104       +0.169      +0.081        -0.046       +0.063      +0.187
vid3_data[11]  -0.104       +0.169      +0.081        -0.047       +0.062      +0.188
vid3_data[12]  -0.104       +0.169      +0.081        -0.046       +0.063      +0.187
vid3_data[13]  -0.152       +0.116      +0.098        -0.061       +0.047      +0.189
vid3_data[14]  -0.152       +0.117      +0.098        -0.060       +0.047      +0.190
vid3_data[15]  -0.129       +0.142      +0.108        -0.054       +0.055      +0.195
vid3_data[16]  -0.205       +0.040      +0.045        -0.085       +0.014      +0.165
vid3_data[17]  -0.129       +0.142      +0.108        -0.055       +0.054      +0.195
vid3_data[18]  -0.185       +0.080      +0.065        -0.071       +0.035      +0.179
vid3_data[19]  -0.185       +0.079      +0.065        -0.071       +0.035      +0.179
=============  ===========  ==========  ============  ===========  ==========  ============

Offsets and margins are in ns. The rise and fall offsets of every bit and the full paths of each
channel's extremes are in the script's output folder (``CORNER/window.rpt`` and
``CORNER/vidN_paths.rpt``).
