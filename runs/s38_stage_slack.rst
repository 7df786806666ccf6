.. Written by scripts/stage_slack_table.py (make stage-slack) in run S38, copied from
.. build/lkc/reports/stage_slack.rst. Do not edit.

=============================
Setup slack by stage, run S38
=============================

Setup at slow in mode func, run S38. Error is the stage's slack less the extracted slack over the 100 worst extracted endpoints, split into capture latency, launch latency and data delay.

==============  =====  =====  ===========  ==========  ===========  ==========  ===========  =======  ======  ======
Stage           WNS    TNS    Within 0.25  Mean error  Worst under  Worst over  Within 0.15  Capture  Launch  Data  
==============  =====  =====  ===========  ==========  ===========  ==========  ===========  =======  ======  ======
placement       0.222  0.000  1            +0.033      -0.292       +0.277      69           -1.244   -1.420  +0.061
clock tree      0.300  0.000  0            -0.040      -0.245       +0.275      55           +0.055   +0.052  +0.046
global route    0.360  0.000  0            +0.024      -0.141       +0.381      77           +0.065   +0.065  -0.020
detailed route  0.308  0.000  0            -0.012      -0.025       +0.006      100          +0.000   +0.000  +0.012
extracted       0.320  0.000  0            +0.000      +0.000       +0.000      100          +0.000   +0.000  +0.000
==============  =====  =====  ===========  ==========  ===========  ==========  ===========  =======  ======  ======

Slack in ns of the 100 worst extracted endpoints at each stage.

============================================================  =========  ==========  ============  ==============  =========
Endpoint                                                      placement  clock tree  global route  detailed route  extracted
============================================================  =========  ==========  ============  ==============  =========
u_canceller.bin_i[6]$_DFFE_PN0P_/D                            0.368      0.412       0.365         0.308           0.320    
u_canceller.bin_i[13]$_DFFE_PN0P_/D                           0.390      0.537       0.398         0.364           0.376    
u_canceller.bin_i[0]$_DFFE_PN0P_/D                            0.367      0.469       0.360         0.374           0.383    
u_canceller.u_leakage.re_saved[20]$_DFF_P_/D                  0.360      0.480       0.781         0.390           0.399    
u_canceller.bin_i[2]$_DFFE_PN0P_/D                            0.430      0.553       0.416         0.421           0.433    
u_canceller.bin_i[1]$_DFFE_PN0P_/D                            0.432      0.517       0.371         0.426           0.438    
u_canceller.bin_i[3]$_DFFE_PN0P_/D                            0.434      0.538       0.434         0.428           0.439    
u_canceller.bin_i[5]$_DFFE_PN0P_/D                            0.421      0.535       0.399         0.430           0.443    
u_canceller.bin_i[11]$_DFFE_PN0P_/D                           0.460      0.543       0.435         0.437           0.447    
u_canceller.bin_i[4]$_DFFE_PN0P_/D                            0.457      0.565       0.457         0.456           0.468    
u_canceller.bin_i[7]$_DFFE_PN0P_/D                            0.484      0.579       0.417         0.471           0.481    
u_canceller.bin_i[12]$_DFFE_PN0P_/D                           0.488      0.584       0.430         0.472           0.482    
u_canceller.bin_i[8]$_DFFE_PN0P_/D                            0.485      0.587       0.451         0.482           0.492    
u_fft.u_stage2.g_flop.bf2ii_line[18]$_DFF_P_/D                0.400      0.324       0.700         0.484           0.503    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[0]$_DFF_P_/D   0.326      0.386       0.475         0.490           0.504    
u_fft.u_stage2.g_flop.bf2ii_line[6]$_DFF_P_/D                 0.222      0.300       0.437         0.499           0.506    
u_canceller.u_leakage.re_saved[16]$_DFF_P_/D                  0.609      0.682       0.795         0.498           0.509    
u_fft.u_stage3.g_flop.bf2ii_line[3]$_DFF_P_/D                 0.665      0.336       0.452         0.504           0.518    
u_canceller.bin_i[10]$_DFFE_PN0P_/D                           0.484      0.614       0.460         0.509           0.520    
u_canceller.bin_i[14]$_DFFE_PN0P_/D                           0.534      0.609       0.478         0.511           0.523    
u_fft.u_stage3.g_flop.bf2ii_line[4]$_DFF_P_/D                 0.690      0.359       0.401         0.516           0.529    
u_canceller.bin_i[9]$_DFFE_PN0P_/D                            0.545      0.644       0.497         0.532           0.542    
u_fft.u_stage1.out_re[2]$_DFF_P_/D                            0.599      0.461       0.512         0.536           0.549    
u_fft.u_stage1.out_re[1]$_DFF_P_/D                            0.532      0.395       0.489         0.540           0.552    
u_canceller.u_leakage.im_saved[22]$_DFF_P_/D                  0.764      0.776       0.787         0.551           0.568    
u_fft.u_stage1.out_re[5]$_DFF_P_/D                            0.673      0.497       0.589         0.560           0.571    
u_fft.u_stage3.out_re[2]$_DFF_P_/D                            0.695      0.446       0.528         0.570           0.584    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[2]$_DFF_P_/D   0.414      0.443       0.542         0.570           0.584    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[18]$_DFF_P_/D  0.520      0.491       0.530         0.575           0.587    
u_fft.u_stage1.out_im[4]$_DFF_P_/D                            0.713      0.457       0.567         0.576           0.587    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[7]$_DFF_P_/D   0.403      0.446       0.536         0.578           0.591    
u_canceller.u_leakage.im_saved[16]$_DFF_P_/D                  0.762      0.857       0.882         0.586           0.599    
u_canceller.u_leakage.re_saved[54]$_DFF_P_/D                  0.570      0.619       0.905         0.592           0.601    
u_fft.u_stage3.g_flop.bf2ii_line[12]$_DFF_P_/D                0.797      0.463       0.569         0.583           0.602    
u_fft.u_stage1.out_im[0]$_DFF_P_/D                            0.579      0.491       0.573         0.593           0.605    
u_canceller.u_leakage.im_saved[14]$_DFF_P_/D                  0.755      0.877       0.954         0.595           0.606    
u_fft.u_stage3.out_re[3]$_DFF_P_/D                            0.708      0.450       0.546         0.593           0.607    
u_fft.u_stage2.g_flop.bf2ii_line[16]$_DFF_P_/D                0.480      0.447       0.583         0.602           0.615    
u_fft.u_stage2.g_flop.bf2ii_line[13]$_DFF_P_/D                0.476      0.427       0.540         0.603           0.617    
u_canceller.u_leakage.im_saved[12]$_DFF_P_/D                  0.841      0.730       0.805         0.609           0.622    
u_fft.u_stage2.g_flop.bf2ii_line[14]$_DFF_P_/D                0.475      0.407       0.536         0.612           0.625    
u_canceller.u_leakage.im_saved[17]$_DFF_P_/D                  0.733      0.861       0.872         0.613           0.626    
u_canceller.u_leakage.im_saved[20]$_DFF_P_/D                  0.818      0.896       0.967         0.620           0.635    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[5]$_DFF_P_/D   0.450      0.485       0.617         0.619           0.635    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[10]$_DFF_P_/D  0.506      0.505       0.625         0.610           0.635    
u_fft.u_stage3.g_flop.bf2ii_line[7]$_DFF_P_/D                 0.825      0.444       0.520         0.625           0.635    
u_fft.u_stage4.bf2ii_delay[19]$_DFF_P_/D                      0.713      0.429       0.547         0.622           0.635    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[3]$_DFF_P_/D   0.470      0.505       0.604         0.626           0.639    
u_canceller.u_leakage.im_saved[13]$_DFF_P_/D                  0.798      0.890       0.988         0.632           0.641    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[4]$_DFF_P_/D   0.474      0.475       0.605         0.632           0.645    
u_fft.u_stage2.g_flop.bf2ii_line[17]$_DFF_P_/D                0.568      0.491       0.592         0.638           0.651    
u_fft.u_stage3.g_flop.bf2ii_line[14]$_DFF_P_/D                0.930      0.523       0.608         0.633           0.652    
u_canceller.u_leakage.re_saved[17]$_DFF_P_/D                  0.640      0.759       0.898         0.648           0.658    
u_canceller.u_leakage.im_saved[50]$_DFF_P_/D                  0.817      0.911       0.969         0.645           0.659    
u_canceller.u_leakage.re_saved[21]$_DFF_P_/D                  0.719      0.776       0.923         0.652           0.663    
u_fft.u_stage3.g_flop.bf2ii_line[0]$_DFF_P_/D                 0.852      0.473       0.601         0.653           0.667    
u_fft.u_stage2.g_flop.bf2ii_line[15]$_DFF_P_/D                0.564      0.524       0.611         0.657           0.670    
u_fft.u_stage3.g_flop.bf2ii_line[9]$_DFF_P_/D                 0.861      0.476       0.602         0.660           0.671    
u_canceller.u_leakage.im_saved[56]$_DFF_P_/D                  0.876      0.888       0.914         0.657           0.675    
u_fft.u_stage4.out_im[1]$_DFF_P_/D                            0.836      0.542       0.667         0.668           0.680    
u_fft.u_stage3.g_flop.bf2ii_line[10]$_DFF_P_/D                0.868      0.463       0.594         0.671           0.682    
u_fft.u_stage1.out_im[1]$_DFF_P_/D                            0.773      0.580       0.663         0.671           0.683    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[1]$_DFF_P_/D   0.578      0.607       0.692         0.664           0.689    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[12]$_DFF_P_/D  0.633      0.632       0.649         0.683           0.691    
u_fft.u_stage2.g_flop.bf2ii_line[12]$_DFF_P_/D                0.638      0.581       0.646         0.679           0.693    
u_fft.u_stage1.out_im[2]$_DFF_P_/D                            0.843      0.602       0.686         0.680           0.693    
u_fft.u_stage3.out_re[5]$_DFF_P_/D                            0.781      0.528       0.605         0.679           0.694    
u_fft.u_stage2.out_re[2]$_DFF_P_/D                            0.746      0.596       0.804         0.693           0.694    
u_fft.u_stage4.bf2ii_delay[13]$_DFF_P_/D                      0.787      0.532       0.591         0.682           0.694    
u_fft.u_stage4.bf2ii_delay[16]$_DFF_P_/D                      0.771      0.541       0.590         0.685           0.697    
u_fft.u_stage2.out_re[4]$_DFF_P_/D                            0.827      0.665       0.881         0.698           0.698    
u_fft.u_stage4.bf2ii_delay[18]$_DFF_P_/D                      0.792      0.535       0.602         0.686           0.698    
u_fft.u_stage4.bf2ii_delay[17]$_DFF_P_/D                      0.789      0.507       0.599         0.688           0.700    
u_fft.u_stage4.bf2ii_delay[12]$_DFF_P_/D                      0.781      0.541       0.597         0.689           0.701    
u_fft.u_stage4.bf2ii_delay[14]$_DFF_P_/D                      0.787      0.547       0.598         0.690           0.703    
u_fft.u_stage4.bf2ii_delay[15]$_DFF_P_/D                      0.788      0.548       0.608         0.695           0.708    
u_canceller.u_leakage.im_saved[51]$_DFF_P_/D                  0.804      0.947       0.945         0.698           0.711    
u_canceller.u_leakage.im_saved[15]$_DFF_P_/D                  0.823      0.899       0.900         0.694           0.712    
u_fft.u_stage3.g_flop.bf2ii_line[1]$_DFF_P_/D                 0.858      0.472       0.576         0.707           0.717    
u_fft.u_stage2.out_re[1]$_DFF_P_/D                            0.772      0.625       0.857         0.719           0.717    
u_fft.u_stage3.g_flop.bf2ii_line[8]$_DFF_P_/D                 0.931      0.529       0.620         0.710           0.719    
u_fft.u_stage3.g_flop.bf2ii_line[6]$_DFF_P_/D                 0.906      0.520       0.606         0.715           0.726    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[6]$_DFF_P_/D   0.593      0.618       0.709         0.703           0.726    
u_fft.u_stage1.out_re[6]$_DFF_P_/D                            0.744      0.576       0.683         0.716           0.726    
u_fft.u_stage2.g_flop.bf2ii_line[4]$_DFF_P_/D                 0.435      0.539       0.655         0.728           0.727    
u_fft.u_stage1.out_re[8]$_DFF_P_/D                            0.767      0.606       0.618         0.715           0.728    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[16]$_DFF_P_/D  0.682      0.623       0.692         0.720           0.728    
u_canceller.u_leakage.im_saved[48]$_DFF_P_/D                  0.885      1.004       1.086         0.718           0.729    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[17]$_DFF_P_/D  0.698      0.665       0.700         0.721           0.729    
u_fft.u_stage1.out_re[7]$_DFF_P_/D                            0.765      0.604       0.626         0.721           0.733    
u_canceller.u_leakage.im_saved[11]$_DFF_P_/D                  0.954      0.854       0.898         0.722           0.734    
u_fft.u_stage1.out_im[6]$_DFF_P_/D                            0.899      0.658       0.743         0.729           0.740    
u_fft.u_stage2.out_re[9]$_DFF_P_/D                            0.736      0.592       0.795         0.745           0.741    
u_canceller.u_leakage.im_saved[46]$_DFF_P_/D                  0.958      0.856       0.930         0.731           0.742    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[8]$_DFF_P_/D   0.595      0.628       0.716         0.723           0.745    
u_canceller.u_leakage.im_saved[18]$_DFF_P_/D                  0.828      0.994       0.992         0.732           0.745    
u_fft.u_stage3.g_flop.bf2ii_line[19]$_DFF_P_/D                0.931      0.590       0.657         0.727           0.746    
u_canceller.u_leakage.re_saved[55]$_DFF_P_/D                  0.745      0.868       1.085         0.738           0.747    
u_fft.u_stage2.out_re[7]$_DFF_P_/D                            0.655      0.551       0.739         0.754           0.748    
u_fft.u_stage2.g_flop.bf2ii_line[0]$_DFF_P_/D                 0.460      0.596       0.665         0.730           0.748    
============================================================  =========  ==========  ============  ==============  =========
