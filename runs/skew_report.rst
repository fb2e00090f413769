Forwarded clock skew report, run mend at commit 3b06f7f
=======================================================

This file is written by ``scripts/forwarded_clock.tcl`` (``make skew-report``) and is committed with
its generator. Write it again rather than edit it.

Each channel's 20 data bits (``vidN_data``) are timed against its forwarded clock (``vidN_clk``) at
the block's pins, in mode ``func``, against the specification's window of ±250 ps. The layout is run
``mend`` at commit ``3b06f7f``. The constraints and the script were read at commit ``3b06f7f`` of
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
vid0     slow    3.889 / 4.307  vid0_data[13] at 3.833  vid0_data[18] at 4.319  -0.179        +0.135       +0.071  pass
vid1     slow    3.854 / 4.267  vid1_data[13] at 3.790  vid1_data[18] at 4.279  -0.186        +0.134       +0.064  pass
vid2     slow    3.842 / 4.255  vid2_data[5] at 3.789   vid2_data[10] at 4.316  -0.151        +0.184       +0.066  pass
vid3     slow    3.856 / 4.270  vid3_data[13] at 3.792  vid3_data[18] at 4.284  -0.186        +0.137       +0.064  pass
vid0     fast    1.576 / 1.745  vid0_data[0] at 1.555   vid0_data[18] at 1.756  -0.071        +0.060       +0.179  pass
vid1     fast    1.555 / 1.721  vid1_data[13] at 1.529  vid1_data[18] at 1.730  -0.075        +0.058       +0.175  pass
vid2     fast    1.553 / 1.720  vid2_data[5] at 1.530   vid2_data[19] at 1.745  -0.063        +0.074       +0.176  pass
vid3     fast    1.569 / 1.737  vid3_data[0] at 1.542   vid3_data[18] at 1.747  -0.075        +0.059       +0.175  pass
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
vid0_data[0]   -0.144       +0.078      +0.106        -0.061       +0.028      +0.189
vid0_data[1]   -0.142       +0.081      +0.108        -0.060       +0.029      +0.190
vid0_data[2]   -0.138       +0.086      +0.112        -0.058       +0.031      +0.192
vid0_data[3]   -0.139       +0.085      +0.111        -0.059       +0.031      +0.191
vid0_data[4]   -0.141       +0.082      +0.109        -0.059       +0.030      +0.191
vid0_data[5]   -0.140       +0.083      +0.110        -0.059       +0.031      +0.191
vid0_data[6]   -0.108       +0.074      +0.142        -0.047       +0.026      +0.203
vid0_data[7]   -0.110       +0.072      +0.140        -0.049       +0.025      +0.201
vid0_data[8]   -0.108       +0.073      +0.142        -0.047       +0.026      +0.203
vid0_data[9]   -0.086       +0.034      +0.164        -0.030       +0.019      +0.220
vid0_data[10]  -0.161       +0.110      +0.089        -0.065       +0.043      +0.185
vid0_data[11]  -0.161       +0.110      +0.089        -0.065       +0.043      +0.185
vid0_data[12]  -0.160       +0.111      +0.090        -0.065       +0.044      +0.185
vid0_data[13]  -0.178       +0.091      +0.072        -0.071       +0.037      +0.179
vid0_data[14]  -0.179       +0.091      +0.071        -0.071       +0.037      +0.179
vid0_data[15]  -0.169       +0.101      +0.081        -0.068       +0.040      +0.182
vid0_data[16]  -0.145       +0.104      +0.105        -0.058       +0.043      +0.192
vid0_data[17]  -0.171       +0.099      +0.079        -0.070       +0.039      +0.180
vid0_data[18]  -0.137       +0.135      +0.113        -0.049       +0.060      +0.190
vid0_data[19]  -0.137       +0.135      +0.113        -0.049       +0.060      +0.190
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid1
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid1_data[0]   -0.133       +0.091      +0.117        -0.057       +0.033      +0.193
vid1_data[1]   -0.143       +0.078      +0.107        -0.060       +0.029      +0.190
vid1_data[2]   -0.143       +0.078      +0.107        -0.060       +0.029      +0.190
vid1_data[3]   -0.132       +0.091      +0.118        -0.058       +0.032      +0.192
vid1_data[4]   -0.131       +0.092      +0.119        -0.057       +0.033      +0.193
vid1_data[5]   -0.134       +0.087      +0.116        -0.057       +0.032      +0.193
vid1_data[6]   -0.107       +0.073      +0.143        -0.047       +0.026      +0.203
vid1_data[7]   -0.108       +0.073      +0.142        -0.047       +0.026      +0.203
vid1_data[8]   -0.108       +0.073      +0.142        -0.047       +0.026      +0.203
vid1_data[9]   -0.081       +0.039      +0.169        -0.029       +0.021      +0.221
vid1_data[10]  -0.156       +0.114      +0.094        -0.066       +0.043      +0.184
vid1_data[11]  -0.158       +0.113      +0.092        -0.067       +0.041      +0.183
vid1_data[12]  -0.156       +0.114      +0.094        -0.065       +0.043      +0.185
vid1_data[13]  -0.186       +0.082      +0.064        -0.074       +0.033      +0.176
vid1_data[14]  -0.186       +0.082      +0.064        -0.074       +0.033      +0.176
vid1_data[15]  -0.183       +0.084      +0.067        -0.074       +0.034      +0.176
vid1_data[16]  -0.162       +0.085      +0.088        -0.064       +0.035      +0.186
vid1_data[17]  -0.184       +0.084      +0.066        -0.075       +0.033      +0.175
vid1_data[18]  -0.138       +0.134      +0.112        -0.050       +0.058      +0.192
vid1_data[19]  -0.138       +0.134      +0.112        -0.050       +0.058      +0.192
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid2
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid2_data[0]   -0.137       +0.084      +0.113        -0.059       +0.030      +0.191
vid2_data[1]   -0.138       +0.084      +0.112        -0.059       +0.030      +0.191
vid2_data[2]   -0.137       +0.085      +0.113        -0.059       +0.030      +0.191
vid2_data[3]   -0.149       +0.071      +0.101        -0.062       +0.026      +0.188
vid2_data[4]   -0.147       +0.074      +0.103        -0.062       +0.027      +0.188
vid2_data[5]   -0.151       +0.069      +0.099        -0.063       +0.026      +0.187
vid2_data[6]   -0.097       +0.085      +0.153        -0.045       +0.028      +0.205
vid2_data[7]   -0.096       +0.085      +0.154        -0.044       +0.029      +0.206
vid2_data[8]   -0.096       +0.085      +0.154        -0.044       +0.029      +0.206
vid2_data[9]   -0.086       +0.033      +0.164        -0.031       +0.019      +0.219
vid2_data[10]  -0.095       +0.184      +0.066        -0.041       +0.070      +0.180
vid2_data[11]  -0.096       +0.183      +0.067        -0.043       +0.068      +0.182
vid2_data[12]  -0.094       +0.184      +0.066        -0.041       +0.070      +0.180
vid2_data[13]  -0.125       +0.151      +0.099        -0.050       +0.060      +0.190
vid2_data[14]  -0.126       +0.150      +0.100        -0.051       +0.059      +0.191
vid2_data[15]  -0.132       +0.143      +0.107        -0.053       +0.057      +0.193
vid2_data[16]  -0.104       +0.179      +0.071        -0.040       +0.074      +0.176
vid2_data[17]  -0.131       +0.143      +0.107        -0.053       +0.057      +0.193
vid2_data[18]  -0.108       +0.168      +0.082        -0.036       +0.074      +0.176
vid2_data[19]  -0.107       +0.168      +0.082        -0.036       +0.074      +0.176
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid3
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid3_data[0]   -0.161       +0.059      +0.089        -0.066       +0.022      +0.184
vid3_data[1]   -0.156       +0.066      +0.094        -0.064       +0.025      +0.186
vid3_data[2]   -0.156       +0.066      +0.094        -0.064       +0.025      +0.186
vid3_data[3]   -0.142       +0.081      +0.108        -0.060       +0.030      +0.190
vid3_data[4]   -0.143       +0.080      +0.107        -0.060       +0.029      +0.190
vid3_data[5]   -0.142       +0.080      +0.108        -0.060       +0.030      +0.190
vid3_data[6]   -0.103       +0.078      +0.147        -0.047       +0.027      +0.203
vid3_data[7]   -0.103       +0.079      +0.147        -0.046       +0.028      +0.204
vid3_data[8]   -0.102       +0.080      +0.148        -0.045       +0.028      +0.205
vid3_data[9]   -0.087       +0.033      +0.163        -0.031       +0.019      +0.219
vid3_data[10]  -0.147       +0.125      +0.103        -0.063       +0.046      +0.187
vid3_data[11]  -0.148       +0.124      +0.102        -0.063       +0.046      +0.187
vid3_data[12]  -0.147       +0.125      +0.103        -0.063       +0.046      +0.187
vid3_data[13]  -0.186       +0.082      +0.064        -0.075       +0.033      +0.175
vid3_data[14]  -0.186       +0.082      +0.064        -0.074       +0.033      +0.176
vid3_data[15]  -0.163       +0.107      +0.087        -0.068       +0.041      +0.182
vid3_data[16]  -0.140       +0.109      +0.110        -0.057       +0.043      +0.193
vid3_data[17]  -0.162       +0.109      +0.088        -0.068       +0.040      +0.182
vid3_data[18]  -0.136       +0.137      +0.113        -0.050       +0.059      +0.191
vid3_data[19]  -0.136       +0.136      +0.114        -0.050       +0.059      +0.191
=============  ===========  ==========  ============  ===========  ==========  ============

Offsets and margins are in ns. The rise and fall offsets of every bit and the full paths of each
channel's extremes are in the script's output folder (``CORNER/window.rpt`` and
``CORNER/vidN_paths.rpt``).
