Forwarded clock skew report, run make signoff at commit e4b3591
===============================================================

This file is written by ``scripts/forwarded_clock.tcl`` (``make skew-report``) and is committed with
its generator. Write it again rather than edit it.

Each channel's 20 data bits (``vidN_data``) are timed against its forwarded clock (``vidN_clk``) at
the block's pins, in mode ``func``, against the specification's window of ±250 ps. The layout is
run ``make signoff`` at commit ``e4b3591``. The constraints and the script were read at commit
``e4b3591`` of the checkout. Each corner was timed in an OpenSTA session of its own, with these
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
vid0     slow    4.034 / 4.466  vid0_data[13] at 3.975  vid0_data[19] at 4.481  -0.181        +0.137       +0.069  pass
vid1     slow    4.070 / 4.506  vid1_data[13] at 3.999  vid1_data[16] at 4.513  -0.194        +0.130       +0.056  pass
vid2     slow    4.044 / 4.476  vid2_data[15] at 3.961  vid2_data[6] at 4.518   -0.211        +0.167       +0.039  pass
vid3     slow    3.903 / 4.321  vid3_data[13] at 3.838  vid3_data[18] at 4.336  -0.188        +0.137       +0.062  pass
vid0     fast    1.617 / 1.790  vid0_data[13] at 1.594  vid0_data[18] at 1.801  -0.071        +0.061       +0.179  pass
vid1     fast    1.630 / 1.805  vid1_data[13] at 1.602  vid1_data[18] at 1.811  -0.077        +0.055       +0.173  pass
vid2     fast    1.631 / 1.805  vid2_data[15] at 1.587  vid2_data[6] at 1.809   -0.096        +0.049       +0.154  pass
vid3     fast    1.587 / 1.756  vid3_data[13] at 1.561  vid3_data[18] at 1.766  -0.075        +0.059       +0.175  pass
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
vid0_data[0]   -0.124       +0.101      +0.126        -0.055       +0.035      +0.195
vid0_data[1]   -0.121       +0.103      +0.129        -0.054       +0.036      +0.196
vid0_data[2]   -0.118       +0.108      +0.132        -0.052       +0.038      +0.198
vid0_data[3]   -0.140       +0.083      +0.110        -0.059       +0.030      +0.191
vid0_data[4]   -0.143       +0.080      +0.107        -0.060       +0.029      +0.190
vid0_data[5]   -0.141       +0.082      +0.109        -0.059       +0.030      +0.191
vid0_data[6]   -0.106       +0.076      +0.144        -0.046       +0.027      +0.204
vid0_data[7]   -0.109       +0.073      +0.141        -0.049       +0.025      +0.201
vid0_data[8]   -0.107       +0.074      +0.143        -0.047       +0.027      +0.203
vid0_data[9]   -0.086       +0.034      +0.164        -0.030       +0.019      +0.220
vid0_data[10]  -0.149       +0.123      +0.101        -0.062       +0.047      +0.188
vid0_data[11]  -0.148       +0.124      +0.102        -0.062       +0.047      +0.188
vid0_data[12]  -0.148       +0.124      +0.102        -0.062       +0.047      +0.188
vid0_data[13]  -0.181       +0.088      +0.069        -0.071       +0.036      +0.179
vid0_data[14]  -0.181       +0.088      +0.069        -0.071       +0.036      +0.179
vid0_data[15]  -0.168       +0.103      +0.082        -0.068       +0.041      +0.182
vid0_data[16]  -0.144       +0.105      +0.106        -0.057       +0.043      +0.193
vid0_data[17]  -0.170       +0.100      +0.080        -0.069       +0.039      +0.181
vid0_data[18]  -0.135       +0.137      +0.113        -0.048       +0.061      +0.189
vid0_data[19]  -0.135       +0.137      +0.113        -0.048       +0.061      +0.189
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid1
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid1_data[0]   -0.129       +0.096      +0.121        -0.056       +0.034      +0.194
vid1_data[1]   -0.134       +0.089      +0.116        -0.057       +0.032      +0.193
vid1_data[2]   -0.134       +0.089      +0.116        -0.057       +0.032      +0.193
vid1_data[3]   -0.144       +0.079      +0.106        -0.061       +0.028      +0.189
vid1_data[4]   -0.143       +0.080      +0.107        -0.060       +0.029      +0.190
vid1_data[5]   -0.146       +0.075      +0.104        -0.061       +0.028      +0.189
vid1_data[6]   -0.101       +0.081      +0.149        -0.045       +0.028      +0.205
vid1_data[7]   -0.101       +0.081      +0.149        -0.045       +0.028      +0.205
vid1_data[8]   -0.101       +0.081      +0.149        -0.045       +0.029      +0.205
vid1_data[9]   -0.082       +0.039      +0.168        -0.029       +0.021      +0.221
vid1_data[10]  -0.165       +0.105      +0.085        -0.069       +0.039      +0.181
vid1_data[11]  -0.167       +0.104      +0.083        -0.070       +0.038      +0.180
vid1_data[12]  -0.165       +0.105      +0.085        -0.068       +0.040      +0.182
vid1_data[13]  -0.194       +0.074      +0.056        -0.077       +0.030      +0.173
vid1_data[14]  -0.193       +0.074      +0.057        -0.077       +0.031      +0.173
vid1_data[15]  -0.176       +0.093      +0.074        -0.072       +0.036      +0.178
vid1_data[16]  -0.118       +0.130      +0.120        -0.045       +0.054      +0.196
vid1_data[17]  -0.176       +0.093      +0.074        -0.073       +0.035      +0.177
vid1_data[18]  -0.146       +0.125      +0.104        -0.053       +0.055      +0.195
vid1_data[19]  -0.146       +0.125      +0.104        -0.053       +0.055      +0.195
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid2
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid2_data[0]   -0.116       +0.116      +0.134        -0.057       +0.036      +0.193
vid2_data[1]   -0.117       +0.116      +0.133        -0.056       +0.037      +0.194
vid2_data[2]   -0.116       +0.116      +0.134        -0.056       +0.038      +0.194
vid2_data[3]   -0.117       +0.116      +0.133        -0.056       +0.037      +0.194
vid2_data[4]   -0.117       +0.115      +0.133        -0.056       +0.037      +0.194
vid2_data[5]   -0.118       +0.114      +0.132        -0.056       +0.037      +0.194
vid2_data[6]   -0.070       +0.126      +0.124        -0.041       +0.038      +0.209
vid2_data[7]   -0.081       +0.112      +0.138        -0.043       +0.035      +0.207
vid2_data[8]   -0.081       +0.112      +0.138        -0.043       +0.035      +0.207
vid2_data[9]   -0.068       +0.075      +0.175        -0.028       +0.032      +0.218
vid2_data[10]  -0.123       +0.166      +0.084        -0.067       +0.049      +0.183
vid2_data[11]  -0.124       +0.165      +0.085        -0.068       +0.047      +0.182
vid2_data[12]  -0.122       +0.167      +0.083        -0.066       +0.049      +0.184
vid2_data[13]  -0.166       +0.118      +0.084        -0.079       +0.035      +0.171
vid2_data[14]  -0.167       +0.118      +0.083        -0.081       +0.034      +0.169
vid2_data[15]  -0.211       +0.068      +0.039        -0.096       +0.016      +0.154
vid2_data[16]  -0.152       +0.105      +0.098        -0.069       +0.035      +0.181
vid2_data[17]  -0.211       +0.069      +0.039        -0.096       +0.016      +0.154
vid2_data[18]  -0.154       +0.125      +0.096        -0.068       +0.044      +0.182
vid2_data[19]  -0.150       +0.130      +0.100        -0.067       +0.046      +0.183
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid3
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid3_data[0]   -0.147       +0.074      +0.103        -0.062       +0.027      +0.188
vid3_data[1]   -0.143       +0.079      +0.107        -0.060       +0.029      +0.190
vid3_data[2]   -0.143       +0.079      +0.107        -0.060       +0.029      +0.190
vid3_data[3]   -0.157       +0.063      +0.093        -0.064       +0.025      +0.186
vid3_data[4]   -0.157       +0.063      +0.093        -0.064       +0.024      +0.186
vid3_data[5]   -0.157       +0.063      +0.093        -0.064       +0.025      +0.186
vid3_data[6]   -0.102       +0.079      +0.148        -0.047       +0.027      +0.203
vid3_data[7]   -0.102       +0.080      +0.148        -0.046       +0.028      +0.204
vid3_data[8]   -0.101       +0.081      +0.149        -0.045       +0.028      +0.205
vid3_data[9]   -0.087       +0.032      +0.163        -0.031       +0.019      +0.219
vid3_data[10]  -0.146       +0.126      +0.104        -0.063       +0.046      +0.187
vid3_data[11]  -0.147       +0.125      +0.103        -0.063       +0.046      +0.187
vid3_data[12]  -0.146       +0.126      +0.104        -0.062       +0.046      +0.188
vid3_data[13]  -0.188       +0.080      +0.062        -0.075       +0.032      +0.175
vid3_data[14]  -0.188       +0.080      +0.062        -0.075       +0.033      +0.175
vid3_data[15]  -0.178       +0.091      +0.072        -0.072       +0.036      +0.178
vid3_data[16]  -0.151       +0.126      +0.099        -0.059       +0.052      +0.191
vid3_data[17]  -0.179       +0.090      +0.071        -0.073       +0.035      +0.177
vid3_data[18]  -0.135       +0.137      +0.113        -0.050       +0.059      +0.191
vid3_data[19]  -0.136       +0.136      +0.114        -0.050       +0.059      +0.191
=============  ===========  ==========  ============  ===========  ==========  ============

Offsets and margins are in ns. The rise and fall offsets of every bit and the full paths of each
channel's extremes are in the script's output folder (``CORNER/window.rpt`` and
``CORNER/vidN_paths.rpt``).
