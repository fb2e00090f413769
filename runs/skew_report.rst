Forwarded clock skew report, run handoff at commit 2b1a803
==========================================================

This file is written by ``scripts/forwarded_clock.tcl`` (``make skew-report``) and is committed with
its generator. Write it again rather than edit it.

Each channel's 20 data bits (``vidN_data``) are timed against its forwarded clock (``vidN_clk``) at
the block's pins, in mode ``func``, against the specification's window of ±250 ps. The layout is run
``handoff`` at commit ``2b1a803``. The constraints and the script were read at commit ``a82e432`` of
the checkout. Each corner was timed in an OpenSTA session of its own, with these inputs:

- top netlist: ``/var/cache/depkt-release-b/build/signoff/depkt/layout/final.v``
- partition netlist: ``/var/cache/depkt-release-b/build/signoff/depkt_channel/layout/final.v``
- top parasitics: ``/var/cache/depkt-release-b/build/signoff/depkt/parasitics``
- partition parasitics: ``/var/cache/depkt-release-b/build/signoff/depkt_channel/parasitics``

Result: ``FORWARDED CLOCK PASS``. Every channel is within the window at every corner.

Summary
-------

=======  ======  =============  =====================  ======================  ============  ===========  ======  ======
Channel  Corner  Clock edge     Earliest bit           Latest bit              Early offset  Late offset  Margin  Result
=======  ======  =============  =====================  ======================  ============  ===========  ======  ======
vid0     slow    3.460 / 3.830  vid0_data[9] at 3.371  vid0_data[10] at 3.948  -0.151        +0.233       +0.017  pass
vid1     slow    3.487 / 3.860  vid1_data[9] at 3.398  vid1_data[0] at 3.992   -0.179        +0.222       +0.028  pass
vid2     slow    3.382 / 3.743  vid2_data[9] at 3.293  vid2_data[3] at 3.888   -0.180        +0.234       +0.016  pass
vid3     slow    3.378 / 3.739  vid3_data[9] at 3.288  vid3_data[12] at 3.822  -0.163        +0.197       +0.053  pass
vid0     fast    1.378 / 1.526  vid0_data[9] at 1.342  vid0_data[10] at 1.567  -0.064        +0.087       +0.163  pass
vid1     fast    1.391 / 1.540  vid1_data[9] at 1.356  vid1_data[0] at 1.585   -0.073        +0.080       +0.170  pass
vid2     fast    1.367 / 1.514  vid2_data[9] at 1.331  vid2_data[3] at 1.561   -0.073        +0.084       +0.166  pass
vid3     fast    1.371 / 1.518  vid3_data[9] at 1.334  vid3_data[10] at 1.546  -0.069        +0.074       +0.176  pass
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
vid0_data[0]   -0.065       +0.149      +0.101        -0.031       +0.055      +0.195
vid0_data[1]   -0.063       +0.152      +0.098        -0.029       +0.057      +0.193
vid0_data[2]   -0.062       +0.154      +0.096        -0.029       +0.058      +0.192
vid0_data[3]   -0.056       +0.160      +0.090        -0.027       +0.060      +0.190
vid0_data[4]   -0.057       +0.159      +0.091        -0.028       +0.059      +0.191
vid0_data[5]   -0.056       +0.159      +0.091        -0.027       +0.060      +0.190
vid0_data[6]   -0.031       +0.143      +0.107        -0.017       +0.053      +0.197
vid0_data[7]   -0.034       +0.139      +0.111        -0.019       +0.051      +0.199
vid0_data[8]   -0.033       +0.141      +0.109        -0.018       +0.053      +0.197
vid0_data[9]   -0.141       -0.033      +0.109        -0.059       -0.013      +0.191
vid0_data[10]  -0.035       +0.233      +0.017        -0.020       +0.087      +0.163
vid0_data[11]  -0.035       +0.233      +0.017        -0.020       +0.087      +0.163
vid0_data[12]  -0.037       +0.230      +0.020        -0.021       +0.085      +0.165
vid0_data[13]  -0.084       +0.178      +0.072        -0.035       +0.070      +0.180
vid0_data[14]  -0.084       +0.180      +0.070        -0.034       +0.071      +0.179
vid0_data[15]  -0.074       +0.190      +0.060        -0.032       +0.073      +0.177
vid0_data[16]  -0.151       +0.088      +0.099        -0.064       +0.033      +0.186
vid0_data[17]  -0.076       +0.188      +0.062        -0.034       +0.072      +0.178
vid0_data[18]  -0.124       +0.135      +0.115        -0.048       +0.056      +0.194
vid0_data[19]  -0.124       +0.135      +0.115        -0.048       +0.056      +0.194
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid1
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid1_data[0]   +0.003       +0.222      +0.028        -0.008       +0.080      +0.170
vid1_data[1]   -0.003       +0.214      +0.036        -0.009       +0.078      +0.172
vid1_data[2]   -0.003       +0.214      +0.036        -0.009       +0.078      +0.172
vid1_data[3]   -0.011       +0.206      +0.044        -0.012       +0.075      +0.175
vid1_data[4]   -0.010       +0.207      +0.043        -0.011       +0.076      +0.174
vid1_data[5]   -0.013       +0.202      +0.048        -0.012       +0.075      +0.175
vid1_data[6]   -0.020       +0.152      +0.098        -0.014       +0.055      +0.195
vid1_data[7]   -0.021       +0.151      +0.099        -0.015       +0.055      +0.195
vid1_data[8]   -0.020       +0.151      +0.099        -0.014       +0.056      +0.194
vid1_data[9]   -0.141       -0.033      +0.109        -0.058       -0.012      +0.192
vid1_data[10]  -0.076       +0.185      +0.065        -0.034       +0.071      +0.179
vid1_data[11]  -0.077       +0.184      +0.066        -0.035       +0.069      +0.181
vid1_data[12]  -0.076       +0.185      +0.065        -0.034       +0.071      +0.179
vid1_data[13]  -0.104       +0.154      +0.096        -0.042       +0.062      +0.188
vid1_data[14]  -0.104       +0.154      +0.096        -0.042       +0.062      +0.188
vid1_data[15]  -0.103       +0.155      +0.095        -0.042       +0.062      +0.188
vid1_data[16]  -0.179       +0.054      +0.071        -0.073       +0.022      +0.177
vid1_data[17]  -0.104       +0.154      +0.096        -0.043       +0.061      +0.189
vid1_data[18]  -0.145       +0.109      +0.105        -0.055       +0.047      +0.195
vid1_data[19]  -0.145       +0.109      +0.105        -0.055       +0.047      +0.195
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid2
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid2_data[0]   +0.009       +0.228      +0.022        -0.007       +0.080      +0.170
vid2_data[1]   +0.009       +0.228      +0.022        -0.007       +0.080      +0.170
vid2_data[2]   +0.009       +0.229      +0.021        -0.007       +0.081      +0.169
vid2_data[3]   +0.014       +0.234      +0.016        -0.004       +0.084      +0.166
vid2_data[4]   +0.014       +0.234      +0.016        -0.005       +0.083      +0.167
vid2_data[5]   +0.012       +0.231      +0.019        -0.005       +0.083      +0.167
vid2_data[6]   -0.017       +0.155      +0.095        -0.015       +0.055      +0.195
vid2_data[7]   -0.017       +0.155      +0.095        -0.014       +0.056      +0.194
vid2_data[8]   -0.017       +0.155      +0.095        -0.014       +0.056      +0.194
vid2_data[9]   -0.141       -0.033      +0.109        -0.058       -0.012      +0.192
vid2_data[10]  -0.081       +0.180      +0.070        -0.036       +0.069      +0.181
vid2_data[11]  -0.082       +0.179      +0.071        -0.037       +0.068      +0.182
vid2_data[12]  -0.080       +0.181      +0.069        -0.035       +0.070      +0.180
vid2_data[13]  -0.110       +0.148      +0.102        -0.044       +0.060      +0.190
vid2_data[14]  -0.111       +0.147      +0.103        -0.045       +0.058      +0.192
vid2_data[15]  -0.104       +0.154      +0.096        -0.043       +0.061      +0.189
vid2_data[16]  -0.180       +0.053      +0.070        -0.073       +0.021      +0.177
vid2_data[17]  -0.105       +0.154      +0.096        -0.043       +0.061      +0.189
vid2_data[18]  -0.149       +0.105      +0.101        -0.056       +0.046      +0.194
vid2_data[19]  -0.150       +0.105      +0.100        -0.056       +0.046      +0.194
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid3
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid3_data[0]   -0.072       +0.141      +0.109        -0.033       +0.053      +0.197
vid3_data[1]   -0.067       +0.147      +0.103        -0.031       +0.055      +0.195
vid3_data[2]   -0.067       +0.147      +0.103        -0.030       +0.056      +0.194
vid3_data[3]   -0.062       +0.153      +0.097        -0.029       +0.057      +0.193
vid3_data[4]   -0.062       +0.152      +0.098        -0.029       +0.057      +0.193
vid3_data[5]   -0.062       +0.153      +0.097        -0.029       +0.058      +0.192
vid3_data[6]   -0.034       +0.138      +0.112        -0.019       +0.051      +0.199
vid3_data[7]   -0.034       +0.139      +0.111        -0.018       +0.052      +0.198
vid3_data[8]   -0.033       +0.140      +0.110        -0.018       +0.052      +0.198
vid3_data[9]   -0.142       -0.034      +0.108        -0.059       -0.013      +0.191
vid3_data[10]  -0.068       +0.197      +0.053        -0.032       +0.074      +0.176
vid3_data[11]  -0.068       +0.197      +0.053        -0.032       +0.073      +0.177
vid3_data[12]  -0.067       +0.197      +0.053        -0.032       +0.074      +0.176
vid3_data[13]  -0.108       +0.152      +0.098        -0.044       +0.060      +0.190
vid3_data[14]  -0.108       +0.153      +0.097        -0.044       +0.061      +0.189
vid3_data[15]  -0.087       +0.176      +0.074        -0.038       +0.067      +0.183
vid3_data[16]  -0.163       +0.074      +0.087        -0.069       +0.027      +0.181
vid3_data[17]  -0.087       +0.176      +0.074        -0.039       +0.067      +0.183
vid3_data[18]  -0.139       +0.118      +0.111        -0.054       +0.049      +0.196
vid3_data[19]  -0.139       +0.118      +0.111        -0.054       +0.049      +0.196
=============  ===========  ==========  ============  ===========  ==========  ============

Offsets and margins are in ns. The rise and fall offsets of every bit and the full paths of each
channel's extremes are in the script's output folder (``CORNER/window.rpt`` and
``CORNER/vidN_paths.rpt``).
