Forwarded clock skew report, run rebuild at commit 6c46821
==========================================================

This file is written by ``scripts/forwarded_clock.tcl`` (``make skew-report``) and is committed with
its generator. Write it again rather than edit it.

Each channel's 20 data bits (``vidN_data``) are timed against its forwarded clock (``vidN_clk``) at
the block's pins, in mode ``func``, against the specification's window of ±250 ps. The layout is run
``rebuild`` at commit ``6c46821``. The constraints and the script were read at commit ``6c46821`` of
the checkout. Each corner was timed in an OpenSTA session of its own, with these inputs:

- top netlist: ``build/signoff/depkt/layout/final.v``
- partition netlist: ``build/signoff/depkt_channel/layout/final.v``
- top parasitics: ``build/signoff/depkt/parasitics``
- partition parasitics: ``build/signoff/depkt_channel/parasitics``

Result: ``FORWARDED CLOCK FAIL``. 2 of the 8 channels and corners fall outside the window.

Summary
-------

=======  ======  =============  ======================  ======================  ============  ===========  ======  ======
Channel  Corner  Clock edge     Earliest bit            Latest bit              Early offset  Late offset  Margin  Result
=======  ======  =============  ======================  ======================  ============  ===========  ======  ======
vid0     slow    3.719 / 4.111  vid0_data[9] at 3.653   vid0_data[12] at 4.294  -0.115        +0.291       -0.041  fail
vid1     slow    3.779 / 4.178  vid1_data[9] at 3.700   vid1_data[10] at 4.299  -0.130        +0.236       +0.014  pass
vid2     slow    3.831 / 4.235  vid2_data[9] at 3.769   vid2_data[10] at 4.399  -0.120        +0.286       -0.036  fail
vid3     slow    3.758 / 4.155  vid3_data[16] at 3.674  vid3_data[8] at 4.251   -0.205        +0.164       +0.045  pass
vid0     fast    1.497 / 1.655  vid0_data[9] at 1.470   vid0_data[10] at 1.716  -0.048        +0.105       +0.145  pass
vid1     fast    1.473 / 1.629  vid1_data[9] at 1.444   vid1_data[10] at 1.675  -0.054        +0.092       +0.158  pass
vid2     fast    1.501 / 1.659  vid2_data[9] at 1.476   vid2_data[10] at 1.716  -0.055        +0.106       +0.144  pass
vid3     fast    1.491 / 1.648  vid3_data[16] at 1.455  vid3_data[7] at 1.682   -0.085        +0.062       +0.165  pass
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
vid0_data[0]   -0.020       +0.188      +0.062        -0.014       +0.070      +0.180
vid0_data[1]   -0.017       +0.192      +0.058        -0.012       +0.072      +0.178
vid0_data[2]   -0.017       +0.191      +0.059        -0.012       +0.072      +0.178
vid0_data[3]   -0.002       +0.208      +0.042        -0.008       +0.077      +0.173
vid0_data[4]   -0.003       +0.207      +0.043        -0.008       +0.076      +0.174
vid0_data[5]   -0.002       +0.208      +0.042        -0.008       +0.077      +0.173
vid0_data[6]   +0.002       +0.170      +0.080        -0.006       +0.063      +0.187
vid0_data[7]   +0.007       +0.177      +0.073        -0.003       +0.066      +0.184
vid0_data[8]   +0.006       +0.175      +0.075        -0.003       +0.066      +0.184
vid0_data[9]   -0.115       -0.010      +0.135        -0.048       -0.003      +0.202
vid0_data[10]  +0.029       +0.290      -0.040        +0.000       +0.104      +0.146
vid0_data[11]  +0.029       +0.290      -0.040        +0.000       +0.104      +0.146
vid0_data[12]  +0.030       +0.291      -0.041        +0.001       +0.105      +0.145
vid0_data[13]  -0.017       +0.239      +0.011        -0.014       +0.089      +0.161
vid0_data[14]  -0.017       +0.240      +0.010        -0.014       +0.089      +0.161
vid0_data[15]  +0.007       +0.266      -0.016        -0.005       +0.099      +0.151
vid0_data[16]  -0.068       +0.165      +0.085        -0.036       +0.058      +0.192
vid0_data[17]  +0.006       +0.265      -0.015        -0.006       +0.097      +0.153
vid0_data[18]  -0.025       +0.231      +0.019        -0.014       +0.088      +0.162
vid0_data[19]  -0.025       +0.231      +0.019        -0.014       +0.089      +0.161
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid1
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid1_data[0]   -0.020       +0.200      +0.050        -0.013       +0.075      +0.175
vid1_data[1]   -0.029       +0.187      +0.063        -0.016       +0.071      +0.179
vid1_data[2]   -0.029       +0.187      +0.063        -0.015       +0.071      +0.179
vid1_data[3]   -0.013       +0.204      +0.046        -0.011       +0.076      +0.174
vid1_data[4]   -0.013       +0.205      +0.045        -0.011       +0.076      +0.174
vid1_data[5]   -0.016       +0.201      +0.049        -0.011       +0.076      +0.174
vid1_data[6]   -0.012       +0.160      +0.090        -0.008       +0.061      +0.189
vid1_data[7]   -0.013       +0.160      +0.090        -0.009       +0.061      +0.189
vid1_data[8]   -0.012       +0.160      +0.090        -0.008       +0.061      +0.189
vid1_data[9]   -0.130       -0.024      +0.120        -0.051       -0.006      +0.199
vid1_data[10]  -0.033       +0.235      +0.015        -0.016       +0.092      +0.158
vid1_data[11]  -0.034       +0.234      +0.016        -0.017       +0.090      +0.160
vid1_data[12]  -0.032       +0.236      +0.014        -0.015       +0.092      +0.158
vid1_data[13]  -0.082       +0.181      +0.069        -0.031       +0.075      +0.175
vid1_data[14]  -0.082       +0.181      +0.069        -0.031       +0.075      +0.175
vid1_data[15]  -0.054       +0.212      +0.038        -0.023       +0.083      +0.167
vid1_data[16]  -0.130       +0.110      +0.120        -0.054       +0.043      +0.196
vid1_data[17]  -0.055       +0.211      +0.039        -0.024       +0.082      +0.168
vid1_data[18]  -0.103       +0.158      +0.092        -0.038       +0.067      +0.183
vid1_data[19]  -0.103       +0.158      +0.092        -0.038       +0.067      +0.183
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid2
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid2_data[0]   -0.064       +0.151      +0.099        -0.030       +0.057      +0.193
vid2_data[1]   -0.064       +0.152      +0.098        -0.029       +0.058      +0.192
vid2_data[2]   -0.063       +0.153      +0.097        -0.028       +0.058      +0.192
vid2_data[3]   -0.054       +0.164      +0.086        -0.026       +0.061      +0.189
vid2_data[4]   -0.054       +0.164      +0.086        -0.026       +0.061      +0.189
vid2_data[5]   -0.056       +0.160      +0.090        -0.026       +0.060      +0.190
vid2_data[6]   -0.006       +0.167      +0.083        -0.008       +0.062      +0.188
vid2_data[7]   -0.005       +0.168      +0.082        -0.007       +0.063      +0.187
vid2_data[8]   -0.005       +0.169      +0.081        -0.007       +0.063      +0.187
vid2_data[9]   -0.112       -0.006      +0.138        -0.045       -0.001      +0.205
vid2_data[10]  -0.000       +0.286      -0.036        -0.008       +0.106      +0.144
vid2_data[11]  -0.002       +0.284      -0.034        -0.010       +0.104      +0.146
vid2_data[12]  -0.000       +0.286      -0.036        -0.008       +0.106      +0.144
vid2_data[13]  -0.051       +0.230      +0.020        -0.024       +0.089      +0.161
vid2_data[14]  -0.051       +0.231      +0.019        -0.025       +0.088      +0.162
vid2_data[15]  -0.044       +0.238      +0.012        -0.024       +0.089      +0.161
vid2_data[16]  -0.120       +0.135      +0.115        -0.055       +0.048      +0.195
vid2_data[17]  -0.044       +0.237      +0.013        -0.024       +0.089      +0.161
vid2_data[18]  -0.112       +0.162      +0.088        -0.045       +0.065      +0.185
vid2_data[19]  -0.113       +0.162      +0.088        -0.045       +0.065      +0.185
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid3
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid3_data[0]   -0.066       +0.150      +0.100        -0.030       +0.057      +0.193
vid3_data[1]   -0.061       +0.156      +0.094        -0.027       +0.060      +0.190
vid3_data[2]   -0.061       +0.156      +0.094        -0.027       +0.060      +0.190
vid3_data[3]   -0.054       +0.163      +0.087        -0.025       +0.062      +0.188
vid3_data[4]   -0.054       +0.163      +0.087        -0.025       +0.062      +0.188
vid3_data[5]   -0.054       +0.164      +0.086        -0.025       +0.062      +0.188
vid3_data[6]   -0.010       +0.163      +0.087        -0.009       +0.061      +0.189
vid3_data[7]   -0.009       +0.164      +0.086        -0.008       +0.061      +0.189
vid3_data[8]   -0.008       +0.164      +0.086        -0.008       +0.062      +0.188
vid3_data[9]   -0.124       -0.018      +0.126        -0.050       -0.005      +0.200
vid3_data[10]  -0.114       +0.158      +0.092        -0.049       +0.060      +0.190
vid3_data[11]  -0.114       +0.158      +0.092        -0.050       +0.059      +0.191
vid3_data[12]  -0.113       +0.159      +0.091        -0.049       +0.060      +0.190
vid3_data[13]  -0.141       +0.128      +0.109        -0.058       +0.051      +0.192
vid3_data[14]  -0.141       +0.128      +0.109        -0.057       +0.051      +0.193
vid3_data[15]  -0.129       +0.141      +0.109        -0.054       +0.055      +0.195
vid3_data[16]  -0.205       +0.040      +0.045        -0.085       +0.014      +0.165
vid3_data[17]  -0.129       +0.142      +0.108        -0.055       +0.054      +0.195
vid3_data[18]  -0.185       +0.080      +0.065        -0.071       +0.036      +0.179
vid3_data[19]  -0.185       +0.079      +0.065        -0.071       +0.036      +0.179
=============  ===========  ==========  ============  ===========  ==========  ============

Offsets and margins are in ns. The rise and fall offsets of every bit and the full paths of each
channel's extremes are in the script's output folder (``CORNER/window.rpt`` and
``CORNER/vidN_paths.rpt``).
