.. Written by scripts/stage_slack_table.py (make stage-slack) in run S37, copied from
.. build/lkc/reports/stage_slack.rst. Do not edit.

=============================
Setup slack by stage, run S37
=============================

Setup at slow in mode func, run S37. Error is the stage's slack less the extracted slack over the 100 worst extracted endpoints, split into capture latency, launch latency and data delay.

==============  =====  =====  ===========  ==========  ===========  ==========  ===========  =======  ======  ======
Stage           WNS    TNS    Within 0.25  Mean error  Worst under  Worst over  Within 0.15  Capture  Launch  Data  
==============  =====  =====  ===========  ==========  ===========  ==========  ===========  =======  ======  ======
placement       0.120  0.000  5            -0.023      -0.483       +0.398      51           -1.233   -1.367  +0.075
clock tree      0.330  0.000  0            -0.078      -0.250       +0.263      63           +0.044   +0.063  +0.065
global route    0.234  0.000  1            +0.028      -0.262       +0.436      69           +0.066   +0.069  -0.026
detailed route  0.090  0.000  15           -0.084      -0.362       +0.063      74           +0.000   +0.001  +0.084
extracted       0.446  0.000  0            +0.000      +0.000       +0.000      100          +0.000   +0.000  +0.000
==============  =====  =====  ===========  ==========  ===========  ==========  ===========  =======  ======  ======

Slack in ns of the 100 worst extracted endpoints at each stage.

============================================================  =========  ==========  ============  ==============  =========
Endpoint                                                      placement  clock tree  global route  detailed route  extracted
============================================================  =========  ==========  ============  ==============  =========
u_fft.u_stage2.out_re[5]$_DFF_P_/D                            0.416      0.397       0.541         0.427           0.446    
u_canceller.bin_i[14]$_DFFE_PN0P_/D                           0.370      0.330       0.234         0.090           0.452    
u_canceller.bin_q[0]$_DFFE_PN0P_/D                            0.315      0.406       0.568         0.459           0.470    
u_canceller.bin_i[3]$_DFFE_PN0P_/D                            0.415      0.394       0.280         0.135           0.497    
u_canceller.bin_i[5]$_DFFE_PN0P_/D                            0.398      0.381       0.274         0.137           0.498    
u_canceller.bin_i[13]$_DFFE_PN0P_/D                           0.391      0.375       0.272         0.139           0.499    
u_fft.u_stage2.g_flop.bf2ii_line[9]$_DFF_P_/D                 0.422      0.372       0.494         0.296           0.504    
u_canceller.bin_i[11]$_DFFE_PN0P_/D                           0.402      0.382       0.292         0.145           0.505    
u_canceller.bin_i[9]$_DFFE_PN0P_/D                            0.387      0.376       0.280         0.147           0.507    
u_canceller.bin_i[0]$_DFFE_PN0P_/D                            0.410      0.375       0.286         0.149           0.510    
u_canceller.bin_i[4]$_DFFE_PN0P_/D                            0.419      0.385       0.299         0.149           0.511    
u_fft.u_stage2.g_flop.bf2ii_line[4]$_DFF_P_/D                 0.433      0.381       0.491         0.314           0.522    
u_canceller.bin_i[8]$_DFFE_PN0P_/D                            0.410      0.377       0.296         0.162           0.522    
u_canceller.bin_i[7]$_DFFE_PN0P_/D                            0.420      0.384       0.299         0.166           0.526    
u_canceller.bin_i[2]$_DFFE_PN0P_/D                            0.410      0.402       0.291         0.169           0.530    
u_fft.u_stage2.out_re[10]$_DFF_P_/D                           0.473      0.512       0.570         0.511           0.530    
u_canceller.bin_i[6]$_DFFE_PN0P_/D                            0.430      0.391       0.303         0.173           0.534    
u_fft.u_stage2.out_re[2]$_DFF_P_/D                            0.530      0.508       0.597         0.516           0.534    
u_canceller.bin_i[12]$_DFFE_PN0P_/D                           0.402      0.380       0.284         0.174           0.535    
u_fft.u_stage2.g_flop.bf2ii_line[8]$_DFF_P_/D                 0.491      0.386       0.477         0.332           0.540    
u_fft.u_stage2.out_re[3]$_DFF_P_/D                            0.494      0.489       0.637         0.531           0.552    
u_canceller.bin_i[1]$_DFFE_PN0P_/D                            0.448      0.438       0.338         0.193           0.554    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[7]$_DFF_P_/D   0.120      0.375       0.557         0.551           0.563    
u_fft.u_stage2.out_re[1]$_DFF_P_/D                            0.510      0.540       0.607         0.549           0.567    
u_canceller.bin_i[10]$_DFFE_PN0P_/D                           0.436      0.418       0.309         0.211           0.572    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[0]$_DFF_P_/D   0.124      0.388       0.557         0.562           0.574    
u_fft.u_stage2.out_re[4]$_DFF_P_/D                            0.507      0.554       0.625         0.555           0.574    
u_fft.u_stage2.g_flop.bf2ii_line[5]$_DFF_P_/D                 0.493      0.440       0.540         0.367           0.575    
u_fft.u_stage3.g_flop.bf2ii_line[5]$_DFF_P_/D                 0.854      0.438       0.627         0.602           0.582    
u_fft.u_stage2.out_re[7]$_DFF_P_/D                            0.546      0.523       0.643         0.563           0.582    
u_canceller.bin_q[5]$_DFFE_PN0P_/D                            0.451      0.545       0.669         0.580           0.592    
u_fft.u_stage2.g_flop.bf2ii_line[7]$_DFF_P_/D                 0.487      0.434       0.534         0.387           0.595    
u_fft.u_stage2.g_flop.bf2ii_line[10]$_DFF_P_/D                0.469      0.418       0.525         0.389           0.596    
u_canceller.bin_q[2]$_DFFE_PN0P_/D                            0.444      0.547       0.698         0.596           0.609    
u_canceller.bin_q[10]$_DFFE_PN0P_/D                           0.413      0.553       0.648         0.600           0.612    
u_fft.u_stage2.g_flop.bf2ii_line[6]$_DFF_P_/D                 0.549      0.496       0.591         0.409           0.617    
u_canceller.bin_q[14]$_DFFE_PN0P_/D                           0.426      0.568       0.669         0.605           0.617    
u_canceller.bin_q[11]$_DFFE_PN0P_/D                           0.431      0.554       0.670         0.606           0.618    
u_canceller.bin_q[12]$_DFFE_PN0P_/D                           0.435      0.576       0.670         0.607           0.619    
u_canceller.bin_q[13]$_DFFE_PN0P_/D                           0.433      0.573       0.673         0.608           0.620    
u_canceller.bin_q[9]$_DFFE_PN0P_/D                            0.425      0.565       0.657         0.609           0.621    
u_canceller.bin_q[8]$_DFFE_PN0P_/D                            0.433      0.568       0.668         0.608           0.621    
u_fft.u_stage3.g_flop.bf2ii_line[7]$_DFF_P_/D                 0.837      0.465       0.653         0.642           0.623    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[14]$_DFF_P_/D  0.482      0.383       0.611         0.596           0.623    
u_canceller.u_leakage.re_saved[8]$_DFF_P_/D                   0.887      0.852       0.908         0.609           0.624    
u_canceller.bin_q[7]$_DFFE_PN0P_/D                            0.440      0.553       0.679         0.620           0.632    
u_canceller.bin_q[3]$_DFFE_PN0P_/D                            0.432      0.584       0.735         0.620           0.633    
u_canceller.u_leakage.re_saved[11]$_DFF_P_/D                  0.923      0.900       1.043         0.622           0.637    
u_canceller.bin_q[1]$_DFFE_PN0P_/D                            0.468      0.581       0.727         0.627           0.639    
u_fft.u_stage3.g_flop.bf2ii_line[4]$_DFF_P_/D                 0.860      0.486       0.639         0.661           0.642    
u_fft.u_stage3.g_flop.bf2ii_line[6]$_DFF_P_/D                 0.842      0.480       0.645         0.662           0.643    
u_fft.u_stage2.g_flop.bf2ii_line[1]$_DFF_P_/D                 0.581      0.528       0.683         0.442           0.647    
u_fft.u_stage3.g_flop.bf2ii_line[3]$_DFF_P_/D                 0.865      0.457       0.651         0.667           0.649    
u_canceller.u_leakage.re_saved[41]$_DFF_P_/D                  0.747      0.703       0.882         0.635           0.650    
u_canceller.u_leakage.re_saved[14]$_DFF_P_/D                  0.803      0.771       1.012         0.639           0.652    
u_fft.u_stage2.out_re[0]$_DFF_P_/D                            0.642      0.625       0.728         0.636           0.654    
u_fft.u_stage4.bf2ii_delay[17]$_DFF_P_/D                      0.757      0.463       0.704         0.637           0.658    
u_canceller.u_leakage.re_saved[9]$_DFF_P_/D                   0.956      0.907       0.971         0.652           0.668    
u_canceller.bin_q[6]$_DFFE_PN0P_/D                            0.496      0.605       0.733         0.660           0.672    
u_fft.u_stage4.bf2ii_delay[0]$_DFF_P_/D                       0.787      0.426       0.545         0.662           0.676    
u_canceller.bin_q[4]$_DFFE_PN0P_/D                            0.505      0.619       0.757         0.670           0.681    
u_fft.u_stage4.bf2ii_delay[19]$_DFF_P_/D                      0.782      0.487       0.718         0.669           0.690    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[6]$_DFF_P_/D   0.240      0.500       0.698         0.678           0.691    
u_fft.u_stage4.bf2ii_delay[21]$_DFF_P_/D                      0.798      0.481       0.741         0.677           0.698    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[2]$_DFF_P_/D   0.229      0.553       0.684         0.687           0.698    
u_fft.u_stage3.out_re[4]$_DFF_P_/D                            0.799      0.564       0.806         0.697           0.700    
u_canceller.u_leakage.re_saved[7]$_DFF_P_/D                   0.927      0.879       1.003         0.684           0.700    
u_fft.u_stage4.bf2ii_delay[18]$_DFF_P_/D                      0.811      0.488       0.743         0.679           0.701    
u_fft.u_stage4.bf2ii_delay[22]$_DFF_P_/D                      0.804      0.486       0.748         0.683           0.705    
u_fft.u_stage3.g_flop.bf2ii_line[16]$_DFF_P_/D                1.105      0.778       0.866         0.770           0.707    
u_canceller.u_leakage.re_saved[21]$_DFF_P_/D                  0.917      0.876       1.131         0.699           0.711    
u_canceller.u_leakage.re_saved[10]$_DFF_P_/D                  0.998      0.948       1.147         0.696           0.712    
u_fft.u_stage2.g_flop.bf2ii_line[19]$_DFF_P_/D                0.826      0.685       0.701         0.702           0.715    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[1]$_DFF_P_/D   0.234      0.557       0.699         0.706           0.717    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[3]$_DFF_P_/D   0.280      0.544       0.712         0.707           0.719    
u_fft.u_stage2.g_flop.bf2ii_line[0]$_DFF_P_/D                 0.595      0.492       0.613         0.547           0.720    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[5]$_DFF_P_/D   0.282      0.527       0.718         0.711           0.723    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[15]$_DFF_P_/D  0.599      0.490       0.663         0.711           0.732    
u_fft.u_stage4.bf2ii_delay[16]$_DFF_P_/D                      0.841      0.544       0.746         0.713           0.732    
u_canceller.u_leakage.re_saved[48]$_DFF_P_/D                  0.856      0.833       1.072         0.720           0.733    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[4]$_DFF_P_/D   0.284      0.564       0.727         0.724           0.736    
u_fft.u_stage3.g_flop.bf2ii_line[18]$_DFF_P_/D                1.033      0.717       0.835         0.735           0.739    
u_fft.u_stage4.bf2ii_delay[20]$_DFF_P_/D                      0.850      0.529       0.767         0.726           0.745    
u_canceller.u_leakage.im_saved[14]$_DFF_P_/D                  0.885      0.826       0.937         0.741           0.747    
u_canceller.u_leakage.re_saved[15]$_DFF_P_/D                  0.923      0.840       1.055         0.737           0.751    
u_fft.u_stage3.g_flop.bf2ii_line[15]$_DFF_P_/D                1.132      0.801       0.907         0.748           0.752    
u_fft.u_stage3.g_flop.bf2ii_line[19]$_DFF_P_/D                1.109      0.797       0.891         0.765           0.769    
u_fft.u_stage3.g_flop.bf2ii_line[21]$_DFF_P_/D                1.128      0.786       0.942         0.779           0.783    
u_fft.u_stage1.out_re[1]$_DFF_P_/D                            0.515      0.635       0.771         0.778           0.790    
u_fft.u_stage3.g_flop.bf2ii_line[10]$_DFF_P_/D                1.030      0.648       0.830         0.811           0.792    
u_fft.u_stage2.g_flop.bf2ii_line[3]$_DFF_P_/D                 0.766      0.662       0.712         0.587           0.794    
u_fft.u_stage3.g_flop.bf2ii_line[14]$_DFF_P_/D                1.159      0.795       0.949         0.790           0.795    
u_fft.u_stage3.g_flop.bf2ii_line[22]$_DFF_P_/D                1.111      0.769       0.887         0.793           0.797    
u_canceller.u_leakage.im_saved[16]$_DFF_P_/D                  1.036      0.926       0.945         0.794           0.803    
u_fft.u_stage3.g_flop.bf2ii_line[1]$_DFF_P_/D                 0.989      0.654       0.809         0.827           0.807    
u_fft.u_stage2.g_flop.bf2ii_line[2]$_DFF_P_/D                 0.769      0.665       0.714         0.602           0.808    
u_fft.u_stage2.out_im[9]$_DFF_P_/D                            0.966      0.845       0.953         0.798           0.808    
u_fft.u_stage2.out_re[11]$_DFF_P_/D                           0.744      0.787       0.855         0.790           0.809    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[8]$_DFF_P_/D   0.473      0.637       0.787         0.797           0.809    
u_canceller.u_leakage.re_saved[20]$_DFF_P_/D                  1.002      0.974       1.115         0.801           0.816    
============================================================  =========  ==========  ============  ==============  =========
