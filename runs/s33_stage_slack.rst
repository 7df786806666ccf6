.. Written by scripts/stage_slack_table.py (make stage-slack) in run S33, copied from
.. build/lkc/reports/stage_slack.rst. Do not edit.

=============================
Setup slack by stage, run S33
=============================

Setup at slow in mode func, run S33. Error is the stage's slack less the extracted slack over the 100 worst extracted endpoints, split into capture latency, launch latency and data delay.

==============  =====  =====  ===========  ==========  ===========  ==========  ===========  =======  ======  ======
Stage           WNS    TNS    Within 0.25  Mean error  Worst under  Worst over  Within 0.15  Capture  Launch  Data  
==============  =====  =====  ===========  ==========  ===========  ==========  ===========  =======  ======  ======
placement       0.504  0.000  0            +0.092      -0.200       +0.381      41           -1.272   -1.439  -0.005
clock tree      0.357  0.000  0            -0.036      -0.430       +0.363      47           +0.008   -0.020  +0.066
global route    0.242  0.000  1            +0.033      -0.322       +0.316      50           +0.039   +0.066  -0.056
detailed route  0.507  0.000  0            -0.017      -0.039       -0.008      100          +0.000   +0.000  +0.017
extracted       0.524  0.000  0            +0.000      +0.000       +0.000      100          +0.000   +0.000  +0.000
==============  =====  =====  ===========  ==========  ===========  ==========  ===========  =======  ======  ======

Slack in ns of the 100 worst extracted endpoints at each stage.

============================================================  =========  ==========  ============  ==============  =========
Endpoint                                                      placement  clock tree  global route  detailed route  extracted
============================================================  =========  ==========  ============  ==============  =========
u_canceller.bin_i[5]$_DFFE_PN0P_/D                            0.504      0.505       0.242         0.507           0.524    
u_canceller.bin_i[3]$_DFFE_PN0P_/D                            0.534      0.534       0.261         0.550           0.565    
u_canceller.bin_i[4]$_DFFE_PN0P_/D                            0.571      0.539       0.283         0.566           0.582    
u_canceller.u_leakage.im_saved[15]$_DFF_P_/D                  0.849      0.864       0.758         0.576           0.590    
u_fft.u_stage3.g_flop.bf2ii_line[15]$_DFF_P_/D                0.844      0.357       0.660         0.563           0.593    
u_canceller.bin_i[6]$_DFFE_PN0P_/D                            0.572      0.541       0.300         0.579           0.595    
u_canceller.bin_i[0]$_DFFE_PN0P_/D                            0.546      0.529       0.286         0.587           0.603    
u_canceller.bin_i[2]$_DFFE_PN0P_/D                            0.588      0.558       0.294         0.589           0.604    
u_canceller.bin_i[7]$_DFFE_PN0P_/D                            0.561      0.545       0.285         0.591           0.608    
u_canceller.bin_i[10]$_DFFE_PN0P_/D                           0.600      0.572       0.329         0.594           0.610    
u_fft.u_stage4.bf2ii_delay[2]$_DFF_P_/D                       0.827      0.499       0.651         0.597           0.614    
u_canceller.u_leakage.im_saved[11]$_DFF_P_/D                  0.898      0.776       0.815         0.603           0.617    
u_canceller.u_leakage.re_saved[18]$_DFF_P_/D                  0.508      0.535       0.879         0.609           0.617    
u_canceller.bin_i[1]$_DFFE_PN0P_/D                            0.579      0.562       0.312         0.602           0.618    
u_fft.u_stage4.bf2ii_delay[0]$_DFF_P_/D                       0.838      0.510       0.640         0.619           0.636    
u_canceller.u_leakage.re_saved[19]$_DFF_P_/D                  0.668      0.634       0.937         0.632           0.649    
u_fft.u_stage4.out_re[8]$_DFF_P_/D                            0.870      0.488       0.704         0.635           0.651    
u_canceller.u_leakage.im_saved[17]$_DFF_P_/D                  0.908      0.903       0.804         0.639           0.654    
u_canceller.bin_i[12]$_DFFE_PN0P_/D                           0.643      0.614       0.358         0.644           0.660    
u_canceller.u_leakage.im_saved[12]$_DFF_P_/D                  0.968      0.996       0.897         0.652           0.663    
u_canceller.u_leakage.im_saved[49]$_DFF_P_/D                  0.950      0.947       0.879         0.653           0.669    
u_canceller.u_leakage.im_saved[21]$_DFF_P_/D                  0.858      0.840       0.816         0.660           0.670    
u_canceller.u_leakage.im_saved[16]$_DFF_P_/D                  0.968      0.971       0.917         0.659           0.675    
u_fft.u_stage4.bf2ii_delay[3]$_DFF_P_/D                       0.845      0.519       0.667         0.659           0.676    
u_canceller.bin_i[9]$_DFFE_PN0P_/D                            0.650      0.641       0.376         0.663           0.677    
u_fft.u_stage4.out_re[0]$_DFF_P_/D                            0.865      0.513       0.668         0.660           0.680    
u_canceller.u_leakage.im_saved[10]$_DFF_P_/D                  0.851      0.793       0.927         0.663           0.684    
u_canceller.u_leakage.im_saved[22]$_DFF_P_/D                  0.881      0.739       0.763         0.686           0.699    
u_fft.u_stage3.g_flop.bf2ii_line[16]$_DFF_P_/D                0.926      0.535       0.783         0.671           0.701    
u_canceller.u_leakage.re_saved[20]$_DFF_P_/D                  0.663      0.682       0.967         0.690           0.705    
u_fft.u_stage4.bf2ii_delay[1]$_DFF_P_/D                       0.879      0.537       0.667         0.697           0.714    
u_fft.u_stage3.g_flop.bf2ii_line[21]$_DFF_P_/D                0.897      0.492       0.775         0.699           0.731    
u_fft.u_stage1.out_im[1]$_DFF_P_/D                            0.714      0.539       0.582         0.721           0.732    
u_canceller.u_leakage.im_saved[13]$_DFF_P_/D                  1.069      1.077       1.018         0.720           0.732    
u_canceller.u_leakage.im_saved[47]$_DFF_P_/D                  1.014      1.025       1.047         0.722           0.734    
u_canceller.u_leakage.re_saved[53]$_DFF_P_/D                  0.730      0.724       1.036         0.730           0.745    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[6]$_DFF_P_/D   0.572      0.598       0.718         0.728           0.745    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[16]$_DFF_P_/D  0.570      0.574       0.681         0.738           0.749    
u_canceller.u_leakage.im_saved[9]$_DFF_P_/D                   0.992      0.913       1.050         0.736           0.751    
u_canceller.u_leakage.re_saved[16]$_DFF_P_/D                  0.794      0.818       0.982         0.738           0.752    
u_canceller.u_leakage.im_saved[51]$_DFF_P_/D                  1.003      0.986       0.917         0.739           0.755    
u_canceller.u_leakage.re_saved[48]$_DFF_P_/D                  0.879      0.882       0.961         0.743           0.758    
u_canceller.u_leakage.im_saved[14]$_DFF_P_/D                  0.994      1.000       1.029         0.756           0.766    
u_canceller.bin_i[11]$_DFFE_PN0P_/D                           0.776      0.731       0.524         0.751           0.767    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[2]$_DFF_P_/D   0.568      0.623       0.748         0.751           0.768    
u_canceller.u_table_access.estimate_write_im[0]$_DFF_P_/D     0.926      0.879       0.921         0.754           0.770    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[4]$_DFF_P_/D   0.623      0.632       0.766         0.754           0.771    
u_canceller.u_table_access.estimate_write_im[1]$_DFF_P_/D     0.956      0.905       0.938         0.758           0.774    
u_fft.u_stage3.g_flop.bf2ii_line[12]$_DFF_P_/D                0.936      0.572       0.772         0.746           0.775    
u_canceller.u_leakage.re_saved[13]$_DFF_P_/D                  1.041      1.018       0.970         0.766           0.783    
u_fft.u_stage2.g_flop.bf2ii_line[2]$_DFF_P_/D                 0.778      0.649       0.798         0.764           0.784    
u_fft.u_stage4.out_re[9]$_DFF_P_/D                            0.995      0.607       0.789         0.771           0.787    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[14]$_DFF_P_/D  0.631      0.611       0.710         0.778           0.787    
u_canceller.u_leakage.re_saved[50]$_DFF_P_/D                  0.873      0.908       1.000         0.777           0.791    
u_fft.u_stage3.g_flop.bf2ii_line[19]$_DFF_P_/D                0.982      0.585       0.828         0.763           0.792    
u_canceller.u_leakage.im_saved[46]$_DFF_P_/D                  1.101      1.114       1.042         0.780           0.792    
u_canceller.bin_i[13]$_DFFE_PN0P_/D                           0.796      0.750       0.508         0.778           0.793    
u_canceller.u_leakage.im_saved[50]$_DFF_P_/D                  1.091      1.090       1.053         0.780           0.793    
u_fft.u_stage3.g_flop.bf2ii_line[17]$_DFF_P_/D                0.977      0.583       0.825         0.766           0.796    
u_canceller.u_leakage.im_saved[55]$_DFF_P_/D                  1.004      0.991       0.961         0.785           0.797    
u_fft.u_stage3.g_flop.bf2ii_line[13]$_DFF_P_/D                0.913      0.515       0.714         0.774           0.801    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[1]$_DFF_P_/D   0.617      0.656       0.788         0.786           0.803    
u_fft.u_stage4.out_re[6]$_DFF_P_/D                            0.964      0.575       0.810         0.789           0.805    
u_canceller.u_leakage.im_saved[18]$_DFF_P_/D                  1.022      1.006       0.912         0.790           0.807    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[15]$_DFF_P_/D  0.658      0.651       0.757         0.795           0.809    
u_fft.u_stage1.out_im[3]$_DFF_P_/D                            0.849      0.668       0.727         0.799           0.809    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[3]$_DFF_P_/D   0.637      0.674       0.807         0.797           0.813    
u_canceller.u_leakage.im_saved[44]$_DFF_P_/D                  1.049      0.944       1.073         0.802           0.820    
u_canceller.u_leakage.re_saved[15]$_DFF_P_/D                  0.807      0.831       0.998         0.806           0.820    
u_canceller.u_leakage.re_saved[8]$_DFF_P_/D                   1.079      1.024       1.027         0.811           0.823    
u_fft.u_stage2.out_im[2]$_DFF_P_/D                            0.909      0.729       0.839         0.809           0.825    
u_fft.u_stage3.g_flop.bf2ii_line[20]$_DFF_P_/D                1.006      0.613       0.848         0.800           0.829    
u_canceller.u_table_access.inverse_word[27]$_DFFE_PP_/D       0.881      0.607       1.147         0.808           0.831    
u_canceller.u_leakage.re_saved[14]$_DFF_P_/D                  1.081      1.064       1.037         0.816           0.831    
u_fft.u_stage3.g_flop.bf2ii_line[18]$_DFF_P_/D                1.013      0.633       0.853         0.802           0.832    
u_canceller.bin_i[14]$_DFFE_PN0P_/D                           0.832      0.803       0.551         0.821           0.836    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[0]$_DFF_P_/D   0.668      0.695       0.853         0.798           0.837    
u_canceller.bin_i[8]$_DFFE_PN0P_/D                            0.825      0.800       0.549         0.823           0.837    
u_canceller.u_leakage.im_saved[45]$_DFF_P_/D                  1.219      1.201       1.140         0.827           0.838    
u_fft.u_stage4.out_im[4]$_DFF_P_/D                            1.098      0.723       0.857         0.821           0.840    
u_fft.u_stage3.out_im[1]$_DFF_P_/D                            0.982      0.708       0.939         0.827           0.857    
u_fft.u_stage1.out_im[4]$_DFF_P_/D                            0.905      0.729       0.779         0.847           0.857    
u_fft.u_stage4.out_im[8]$_DFF_P_/D                            1.096      0.716       0.841         0.838           0.857    
u_fft.u_stage4.out_re[4]$_DFF_P_/D                            0.985      0.596       0.777         0.843           0.859    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[12]$_DFF_P_/D  0.683      0.695       0.745         0.850           0.860    
u_fft.u_stage4.out_im[5]$_DFF_P_/D                            1.101      0.710       0.860         0.842           0.861    
u_fft.u_stage2.g_flop.bf2ii_line[13]$_DFF_P_/D                0.870      0.692       0.839         0.845           0.862    
u_canceller.u_table_access.inverse_word[31]$_DFFE_PP_/D       0.726      0.432       1.145         0.840           0.863    
u_canceller.u_table_access.inverse_word[30]$_DFFE_PP_/D       0.751      0.488       1.167         0.841           0.864    
u_fft.u_stage4.out_im[3]$_DFF_P_/D                            1.120      0.697       0.847         0.845           0.864    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[9]$_DFF_P_/D   0.734      0.726       0.842         0.850           0.866    
u_canceller.u_leakage.re_saved[12]$_DFF_P_/D                  1.011      1.013       1.025         0.855           0.868    
u_fft.u_stage1.out_im[0]$_DFF_P_/D                            0.857      0.664       0.737         0.864           0.874    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[7]$_DFF_P_/D   0.709      0.703       0.838         0.854           0.875    
u_fft.u_stage4.out_im[7]$_DFF_P_/D                            1.112      0.728       0.848         0.859           0.877    
u_fft.u_stage2.out_im[8]$_DFF_P_/D                            0.960      0.713       0.901         0.864           0.881    
u_fft.u_stage2.g_flop.bf2ii_line[17]$_DFF_P_/D                0.912      0.681       0.825         0.864           0.881    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[8]$_DFF_P_/D   0.730      0.720       0.882         0.862           0.883    
u_canceller.u_leakage.im_saved[25]$_DFF_P_/D                  1.129      1.044       1.085         0.874           0.884    
u_fft.u_stage3.g_flop.bf2ii_line[3]$_DFF_P_/D                 1.080      0.765       0.873         0.874           0.887    
============================================================  =========  ==========  ============  ==============  =========
