Forwarded clock skew report, run first_pass at commit 8bae338
=============================================================

This file is written by ``scripts/forwarded_clock.tcl`` (``make skew-report``) and is committed with
its generator. Write it again rather than edit it.

Each channel's 20 data bits (``vidN_data``) are timed against its forwarded clock (``vidN_clk``) at
the block's pins, in mode ``func``, against the specification's window of ±250 ps. The layout is run
``first_pass`` at commit ``8bae338``. The constraints and the script were read at commit ``4a19216``
of the checkout, with local changes to ``scripts/forwarded_clock.tcl``. Each corner was timed in an
OpenSTA session of its own, with these inputs:

- top netlist: ``build/signoff/depkt/layout/final.v``
- partition netlist: ``build/signoff/depkt_channel/layout/final.v``
- top parasitics: ``build/signoff/depkt/parasitics``
- partition parasitics: ``build/signoff/depkt_channel/parasitics``

Result: ``FORWARDED CLOCK FAIL``. 6 of the 8 channels and corners fall outside the window.

Summary
-------

=======  ======  =============  ======================  ======================  ============  ===========  ======  ======
Channel  Corner  Clock edge     Earliest bit            Latest bit              Early offset  Late offset  Margin  Result
=======  ======  =============  ======================  ======================  ============  ===========  ======  ======
vid0     slow    4.602 / 5.107  vid0_data[4] at 4.846   vid0_data[19] at 5.660  +0.156        +0.647       -0.397  fail
vid1     slow    4.469 / 4.960  vid1_data[17] at 4.799  vid1_data[6] at 5.834   +0.248        +0.917       -0.667  fail
vid2     slow    3.935 / 4.369  vid2_data[0] at 4.189   vid2_data[3] at 4.928   +0.174        +0.621       -0.371  fail
vid3     slow    3.867 / 4.296  vid3_data[10] at 4.117  vid3_data[7] at 5.176   +0.202        +0.983       -0.733  fail
vid0     fast    2.034 / 2.258  vid0_data[4] at 2.127   vid0_data[15] at 2.461  +0.058        +0.241       +0.009  pass
vid1     fast    1.989 / 2.208  vid1_data[17] at 2.109  vid1_data[6] at 2.519   +0.086        +0.329       -0.079  fail
vid2     fast    1.658 / 1.839  vid2_data[17] at 1.753  vid2_data[6] at 2.038   +0.058        +0.233       +0.017  pass
vid3     fast    1.677 / 1.862  vid3_data[10] at 1.774  vid3_data[7] at 2.176   +0.078        +0.356       -0.106  fail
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
vid0_data[0]   +0.208       +0.408      -0.158        +0.083       +0.162      +0.088
vid0_data[1]   +0.248       +0.415      -0.165        +0.092       +0.159      +0.091
vid0_data[2]   +0.234       +0.398      -0.148        +0.088       +0.153      +0.097
vid0_data[3]   +0.227       +0.389      -0.139        +0.085       +0.149      +0.101
vid0_data[4]   +0.195       +0.350      -0.100        +0.074       +0.136      +0.114
vid0_data[5]   +0.205       +0.407      -0.157        +0.074       +0.153      +0.097
vid0_data[6]   +0.199       +0.400      -0.150        +0.070       +0.148      +0.102
vid0_data[7]   +0.207       +0.409      -0.159        +0.074       +0.153      +0.097
vid0_data[8]   +0.386       +0.595      -0.345        +0.135       +0.214      +0.036
vid0_data[9]   +0.237       +0.433      -0.183        +0.090       +0.167      +0.083
vid0_data[10]  +0.187       +0.442      -0.192        +0.070       +0.172      +0.078
vid0_data[11]  +0.226       +0.480      -0.230        +0.093       +0.196      +0.054
vid0_data[12]  +0.185       +0.440      -0.190        +0.068       +0.169      +0.081
vid0_data[13]  +0.227       +0.482      -0.232        +0.093       +0.196      +0.054
vid0_data[14]  +0.304       +0.572      -0.322        +0.114       +0.221      +0.029
vid0_data[15]  +0.336       +0.619      -0.369        +0.128       +0.241      +0.009
vid0_data[16]  +0.262       +0.519      -0.269        +0.107       +0.212      +0.038
vid0_data[17]  +0.212       +0.464      -0.214        +0.090       +0.191      +0.059
vid0_data[18]  +0.156       +0.404      -0.154        +0.058       +0.157      +0.093
vid0_data[19]  +0.345       +0.647      -0.397        +0.120       +0.236      +0.014
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid1
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid1_data[0]   +0.481       +0.682      -0.432        +0.178       +0.259      -0.009
vid1_data[1]   +0.435       +0.627      -0.377        +0.163       +0.240      +0.010
vid1_data[2]   +0.498       +0.714      -0.464        +0.183       +0.269      -0.019
vid1_data[3]   +0.515       +0.736      -0.486        +0.188       +0.276      -0.026
vid1_data[4]   +0.425       +0.623      -0.373        +0.157       +0.236      +0.014
vid1_data[5]   +0.587       +0.806      -0.556        +0.209       +0.292      -0.042
vid1_data[6]   +0.676       +0.917      -0.667        +0.237       +0.329      -0.079
vid1_data[7]   +0.412       +0.580      -0.330        +0.154       +0.221      +0.029
vid1_data[8]   +0.676       +0.907      -0.657        +0.238       +0.326      -0.076
vid1_data[9]   +0.696       +0.861      -0.611        +0.248       +0.314      -0.064
vid1_data[10]  +0.476       +0.768      -0.518        +0.156       +0.269      -0.019
vid1_data[11]  +0.437       +0.722      -0.472        +0.146       +0.256      -0.006
vid1_data[12]  +0.325       +0.566      -0.316        +0.122       +0.220      +0.030
vid1_data[13]  +0.340       +0.584      -0.334        +0.126       +0.225      +0.025
vid1_data[14]  +0.344       +0.589      -0.339        +0.127       +0.226      +0.024
vid1_data[15]  +0.348       +0.595      -0.345        +0.130       +0.229      +0.021
vid1_data[16]  +0.435       +0.672      -0.422        +0.162       +0.259      -0.009
vid1_data[17]  +0.248       +0.479      -0.229        +0.086       +0.179      +0.071
vid1_data[18]  +0.315       +0.562      -0.312        +0.109       +0.208      +0.042
vid1_data[19]  +0.313       +0.559      -0.309        +0.108       +0.207      +0.043
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid2
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid2_data[0]   +0.191       +0.378      -0.128        +0.071       +0.146      +0.104
vid2_data[1]   +0.208       +0.398      -0.148        +0.076       +0.152      +0.098
vid2_data[2]   +0.259       +0.461      -0.211        +0.092       +0.173      +0.077
vid2_data[3]   +0.381       +0.621      -0.371        +0.130       +0.222      +0.028
vid2_data[4]   +0.201       +0.390      -0.140        +0.071       +0.146      +0.104
vid2_data[5]   +0.322       +0.487      -0.237        +0.120       +0.186      +0.064
vid2_data[6]   +0.400       +0.585      -0.335        +0.145       +0.219      +0.031
vid2_data[7]   +0.377       +0.581      -0.331        +0.131       +0.208      +0.042
vid2_data[8]   +0.372       +0.573      -0.323        +0.131       +0.208      +0.042
vid2_data[9]   +0.391       +0.538      -0.288        +0.141       +0.201      +0.049
vid2_data[10]  +0.234       +0.490      -0.240        +0.079       +0.181      +0.069
vid2_data[11]  +0.326       +0.609      -0.359        +0.108       +0.219      +0.031
vid2_data[12]  +0.335       +0.609      -0.359        +0.123       +0.233      +0.017
vid2_data[13]  +0.292       +0.554      -0.304        +0.109       +0.214      +0.036
vid2_data[14]  +0.337       +0.611      -0.361        +0.121       +0.230      +0.020
vid2_data[15]  +0.281       +0.542      -0.292        +0.106       +0.210      +0.040
vid2_data[16]  +0.281       +0.527      -0.277        +0.109       +0.209      +0.041
vid2_data[17]  +0.174       +0.416      -0.166        +0.058       +0.155      +0.095
vid2_data[18]  +0.267       +0.530      -0.280        +0.088       +0.194      +0.056
vid2_data[19]  +0.232       +0.488      -0.238        +0.078       +0.180      +0.070
=============  ===========  ==========  ============  ===========  ==========  ============

Channel vid3
------------

=============  ===========  ==========  ============  ===========  ==========  ============
Bit            Early, slow  Late, slow  Margin, slow  Early, fast  Late, fast  Margin, fast
=============  ===========  ==========  ============  ===========  ==========  ============
vid3_data[0]   +0.255       +0.534      -0.284        +0.092       +0.203      +0.047
vid3_data[1]   +0.239       +0.515      -0.265        +0.086       +0.196      +0.054
vid3_data[2]   +0.306       +0.591      -0.341        +0.118       +0.232      +0.018
vid3_data[3]   +0.315       +0.602      -0.352        +0.121       +0.235      +0.015
vid3_data[4]   +0.310       +0.596      -0.346        +0.118       +0.232      +0.018
vid3_data[5]   +0.287       +0.571      -0.321        +0.110       +0.223      +0.027
vid3_data[6]   +0.345       +0.641      -0.391        +0.130       +0.249      +0.001
vid3_data[7]   +0.606       +0.983      -0.733        +0.212       +0.356      -0.106
vid3_data[8]   +0.530       +0.880      -0.630        +0.190       +0.326      -0.076
vid3_data[9]   +0.514       +0.787      -0.537        +0.190       +0.299      -0.049
vid3_data[10]  +0.202       +0.357      -0.107        +0.078       +0.139      +0.111
vid3_data[11]  +0.218       +0.376      -0.126        +0.082       +0.145      +0.105
vid3_data[12]  +0.287       +0.493      -0.243        +0.115       +0.197      +0.053
vid3_data[13]  +0.288       +0.495      -0.245        +0.115       +0.197      +0.053
vid3_data[14]  +0.281       +0.486      -0.236        +0.114       +0.196      +0.054
vid3_data[15]  +0.346       +0.566      -0.316        +0.136       +0.224      +0.026
vid3_data[16]  +0.576       +0.790      -0.540        +0.212       +0.292      -0.042
vid3_data[17]  +0.277       +0.450      -0.200        +0.103       +0.172      +0.078
vid3_data[18]  +0.232       +0.392      -0.142        +0.089       +0.153      +0.097
vid3_data[19]  +0.329       +0.515      -0.265        +0.121       +0.194      +0.056
=============  ===========  ==========  ============  ===========  ==========  ============

Offsets and margins are in ns. The rise and fall offsets of every bit and the full paths of each
channel's extremes are in the script's output folder (``CORNER/window.rpt`` and
``CORNER/vidN_paths.rpt``).
