Forwarded clock skew report, run latest at commit fe0bf63
=========================================================

This file is written by ``scripts/forwarded_clock.tcl`` (``make skew-report``) and is committed with
its generator. Write it again rather than edit it.

Each channel's 20 data bits (``vidN_data``) are timed against its forwarded clock (``vidN_clk``) at
the block's pins, in mode ``func``, against the specification's window of ±250 ps. The layout is run
``latest`` at commit ``fe0bf63``. The constraints and the script were read at commit ``fe0bf63`` of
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
vid0     slow    4.057 / 4.491  vid0_data[5] at 4.030   vid0_data[18] at 4.555  -0.136        +0.188       +0.062  pass
vid1     slow    3.979 / 4.404  vid1_data[13] at 3.913  vid1_data[2] at 4.412   -0.188        +0.131       +0.062  pass
vid2     slow    4.095 / 4.533  vid2_data[7] at 4.000   vid2_data[12] at 4.550  -0.222        +0.152       +0.028  pass
vid3     slow    3.992 / 4.419  vid3_data[13] at 3.917  vid3_data[18] at 4.412  -0.199        +0.116       +0.051  pass
vid0     fast    1.612 / 1.784  vid0_data[0] at 1.595   vid0_data[18] at 1.811  -0.059        +0.077       +0.173  pass
vid1     fast    1.580 / 1.748  vid1_data[13] at 1.554  vid1_data[18] at 1.756  -0.075        +0.057       +0.175  pass
vid2     fast    1.661 / 1.838  vid2_data[7] at 1.611   vid2_data[9] at 1.841   -0.103        +0.044       +0.147  pass
vid3     fast    1.604 / 1.775  vid3_data[13] at 1.575  vid3_data[18] at 1.778  -0.078        +0.053       +0.172  pass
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
vid0_data[0]   -0.125       +0.100      +0.125        -0.056       +0.034      +0.194
vid0_data[1]   -0.122       +0.104      +0.128        -0.055       +0.036      +0.195
vid0_data[2]   -0.122       +0.104      +0.128        -0.054       +0.036      +0.196
vid0_data[3]   -0.124       +0.102      +0.126        -0.055       +0.035      +0.195
vid0_data[4]   -0.124       +0.102      +0.126        -0.055       +0.035      +0.195
vid0_data[5]   -0.126       +0.100      +0.124        -0.056       +0.034      +0.194
vid0_data[6]   -0.093       +0.091      +0.157        -0.043       +0.031      +0.207
vid0_data[7]   -0.095       +0.088      +0.155        -0.044       +0.030      +0.206
vid0_data[8]   -0.097       +0.084      +0.153        -0.045       +0.028      +0.205
vid0_data[9]   -0.085       +0.035      +0.165        -0.030       +0.020      +0.220
vid0_data[10]  -0.101       +0.179      +0.071        -0.046       +0.066      +0.184
vid0_data[11]  -0.102       +0.179      +0.071        -0.046       +0.066      +0.184
vid0_data[12]  -0.101       +0.179      +0.071        -0.046       +0.066      +0.184
vid0_data[13]  -0.130       +0.147      +0.103        -0.055       +0.056      +0.194
vid0_data[14]  -0.130       +0.147      +0.103        -0.054       +0.056      +0.194
vid0_data[15]  -0.136       +0.141      +0.109        -0.058       +0.053      +0.192
vid0_data[16]  -0.109       +0.176      +0.074        -0.045       +0.069      +0.181
vid0_data[17]  -0.136       +0.140      +0.110        -0.059       +0.052      +0.191
vid0_data[18]  -0.092       +0.188      +0.062        -0.035       +0.077      +0.173
vid0_data[19]  -0.092       +0.188      +0.062        -0.035       +0.077      +0.173
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid1
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid1_data[0]   -0.123       +0.100      +0.127        -0.054       +0.036      +0.196
vid1_data[1]   -0.119       +0.105      +0.131        -0.053       +0.037      +0.197
vid1_data[2]   -0.119       +0.106      +0.131        -0.052       +0.038      +0.198
vid1_data[3]   -0.129       +0.094      +0.121        -0.057       +0.033      +0.193
vid1_data[4]   -0.129       +0.095      +0.121        -0.056       +0.034      +0.194
vid1_data[5]   -0.132       +0.090      +0.118        -0.056       +0.033      +0.194
vid1_data[6]   -0.100       +0.081      +0.150        -0.045       +0.028      +0.205
vid1_data[7]   -0.101       +0.081      +0.149        -0.045       +0.028      +0.205
vid1_data[8]   -0.104       +0.076      +0.146        -0.046       +0.027      +0.204
vid1_data[9]   -0.087       +0.032      +0.163        -0.031       +0.019      +0.219
vid1_data[10]  -0.158       +0.113      +0.092        -0.066       +0.042      +0.184
vid1_data[11]  -0.159       +0.112      +0.091        -0.068       +0.041      +0.182
vid1_data[12]  -0.158       +0.113      +0.092        -0.066       +0.042      +0.184
vid1_data[13]  -0.188       +0.080      +0.062        -0.075       +0.032      +0.175
vid1_data[14]  -0.187       +0.081      +0.063        -0.075       +0.033      +0.175
vid1_data[15]  -0.183       +0.086      +0.067        -0.074       +0.034      +0.176
vid1_data[16]  -0.155       +0.122      +0.095        -0.061       +0.051      +0.189
vid1_data[17]  -0.184       +0.085      +0.066        -0.075       +0.033      +0.175
vid1_data[18]  -0.141       +0.131      +0.109        -0.052       +0.057      +0.193
vid1_data[19]  -0.141       +0.131      +0.109        -0.052       +0.057      +0.193
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid2
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid2_data[0]   -0.191       +0.044      +0.059        -0.091       +0.004      +0.159
vid2_data[1]   -0.191       +0.044      +0.059        -0.091       +0.004      +0.159
vid2_data[2]   -0.190       +0.045      +0.060        -0.091       +0.004      +0.159
vid2_data[3]   -0.187       +0.048      +0.063        -0.089       +0.006      +0.161
vid2_data[4]   -0.187       +0.048      +0.063        -0.089       +0.006      +0.161
vid2_data[5]   -0.186       +0.050      +0.064        -0.089       +0.007      +0.161
vid2_data[6]   -0.175       +0.013      +0.075        -0.084       -0.007      +0.166
vid2_data[7]   -0.179       +0.008      +0.071        -0.084       -0.008      +0.166
vid2_data[8]   -0.174       +0.014      +0.076        -0.082       -0.006      +0.168
vid2_data[9]   -0.070       +0.073      +0.177        -0.028       +0.032      +0.218
vid2_data[10]  -0.147       +0.152      +0.098        -0.078       +0.041      +0.172
vid2_data[11]  -0.149       +0.151      +0.099        -0.080       +0.039      +0.170
vid2_data[12]  -0.147       +0.152      +0.098        -0.078       +0.041      +0.172
vid2_data[13]  -0.200       +0.094      +0.050        -0.094       +0.023      +0.156
vid2_data[14]  -0.200       +0.095      +0.050        -0.095       +0.023      +0.155
vid2_data[15]  -0.222       +0.070      +0.028        -0.103       +0.013      +0.147
vid2_data[16]  -0.164       +0.106      +0.086        -0.076       +0.032      +0.174
vid2_data[17]  -0.222       +0.069      +0.028        -0.103       +0.013      +0.147
vid2_data[18]  -0.156       +0.138      +0.094        -0.073       +0.044      +0.177
vid2_data[19]  -0.162       +0.131      +0.088        -0.074       +0.042      +0.176
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid3
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid3_data[0]   -0.168       +0.053      +0.082        -0.068       +0.020      +0.182
vid3_data[1]   -0.164       +0.058      +0.086        -0.066       +0.023      +0.184
vid3_data[2]   -0.163       +0.059      +0.087        -0.066       +0.023      +0.184
vid3_data[3]   -0.150       +0.073      +0.100        -0.063       +0.027      +0.187
vid3_data[4]   -0.151       +0.073      +0.099        -0.063       +0.027      +0.187
vid3_data[5]   -0.149       +0.075      +0.101        -0.062       +0.028      +0.188
vid3_data[6]   -0.113       +0.069      +0.137        -0.050       +0.024      +0.200
vid3_data[7]   -0.118       +0.063      +0.132        -0.051       +0.022      +0.199
vid3_data[8]   -0.112       +0.069      +0.138        -0.048       +0.025      +0.202
vid3_data[9]   -0.087       +0.033      +0.163        -0.031       +0.019      +0.219
vid3_data[10]  -0.169       +0.102      +0.081        -0.070       +0.039      +0.180
vid3_data[11]  -0.169       +0.102      +0.081        -0.070       +0.039      +0.180
vid3_data[12]  -0.169       +0.103      +0.081        -0.069       +0.039      +0.181
vid3_data[13]  -0.199       +0.070      +0.051        -0.078       +0.029      +0.172
vid3_data[14]  -0.199       +0.070      +0.051        -0.078       +0.030      +0.172
vid3_data[15]  -0.193       +0.077      +0.057        -0.077       +0.031      +0.173
vid3_data[16]  -0.165       +0.113      +0.085        -0.064       +0.048      +0.186
vid3_data[17]  -0.193       +0.076      +0.057        -0.078       +0.030      +0.172
vid3_data[18]  -0.156       +0.116      +0.094        -0.056       +0.053      +0.194
vid3_data[19]  -0.156       +0.116      +0.094        -0.056       +0.053      +0.194
=============  ===========  ==========  ============  ===========  ==========  ============

Offsets and margins are in ns. The rise and fall offsets of every bit and the full paths of each
channel's extremes are in the script's output folder (``CORNER/window.rpt`` and
``CORNER/vidN_paths.rpt``).
