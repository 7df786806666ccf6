.. Written by scripts/stage_slack_table.py (make stage-slack) in run S36, copied from
.. build/lkc/reports/stage_slack.rst. Do not edit.

=============================
Setup slack by stage, run S36
=============================

Setup at slow in mode func, run S36. Error is the stage's slack less the extracted slack over the 100 worst extracted endpoints, split into capture latency, launch latency and data delay.

==============  =====  =====  ===========  ==========  ===========  ==========  ===========  =======  ======  ======
Stage           WNS    TNS    Within 0.25  Mean error  Worst under  Worst over  Within 0.15  Capture  Launch  Data  
==============  =====  =====  ===========  ==========  ===========  ==========  ===========  =======  ======  ======
placement       0.290  0.000  0            -0.015      -0.321       +0.373      53           -1.252   -1.407  +0.092
clock tree      0.393  0.000  0            -0.050      -0.225       +0.253      73           +0.030   +0.012  +0.068
global route    0.359  0.000  0            +0.041      -0.314       +0.326      71           +0.040   +0.041  -0.042
detailed route  0.369  0.000  0            -0.017      -0.028       -0.007      100          +0.000   +0.000  +0.017
extracted       0.388  0.000  0            +0.000      +0.000       +0.000      100          +0.000   +0.000  +0.000
==============  =====  =====  ===========  ==========  ===========  ==========  ===========  =======  ======  ======

Slack in ns of the 100 worst extracted endpoints at each stage.

============================================================  =========  ==========  ============  ==============  =========
Endpoint                                                      placement  clock tree  global route  detailed route  extracted
============================================================  =========  ==========  ============  ==============  =========
u_fft.u_stage3.g_flop.bf2ii_line[1]$_DFF_P_/D                 0.542      0.403       0.490         0.370           0.388    
u_fft.u_stage3.g_flop.bf2ii_line[0]$_DFF_P_/D                 0.507      0.405       0.473         0.369           0.389    
u_fft.u_stage3.g_flop.bf2ii_line[2]$_DFF_P_/D                 0.417      0.393       0.460         0.371           0.389    
u_fft.u_stage3.out_re[0]$_DFF_P_/D                            0.528      0.513       0.550         0.438           0.455    
u_fft.u_stage3.out_re[2]$_DFF_P_/D                            0.457      0.486       0.508         0.451           0.469    
u_fft.u_stage3.g_flop.bf2ii_line[4]$_DFF_P_/D                 0.375      0.477       0.522         0.515           0.528    
u_fft.u_stage3.g_flop.bf2ii_line[7]$_DFF_P_/D                 0.337      0.425       0.492         0.526           0.539    
u_canceller.u_leakage.im_saved[12]$_DFF_P_/D                  0.887      0.767       0.877         0.538           0.551    
u_fft.u_stage2.g_flop.bf2ii_line[8]$_DFF_P_/D                 0.616      0.455       0.629         0.528           0.551    
u_canceller.u_leakage.im_saved[13]$_DFF_P_/D                  0.925      0.761       0.864         0.542           0.552    
u_fft.u_stage3.out_re[1]$_DFF_P_/D                            0.562      0.572       0.606         0.535           0.553    
u_fft.u_stage2.g_flop.bf2ii_line[1]$_DFF_P_/D                 0.597      0.429       0.643         0.537           0.560    
u_fft.u_stage3.out_re[6]$_DFF_P_/D                            0.409      0.475       0.611         0.572           0.588    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[2]$_DFF_P_/D   0.339      0.446       0.587         0.568           0.590    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[1]$_DFF_P_/D   0.355      0.461       0.592         0.579           0.601    
u_fft.u_stage3.g_flop.bf2ii_line[5]$_DFF_P_/D                 0.290      0.510       0.616         0.584           0.601    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[3]$_DFF_P_/D   0.369      0.476       0.597         0.588           0.610    
u_fft.u_stage3.g_flop.bf2ii_line[16]$_DFF_P_/D                0.664      0.535       0.772         0.591           0.614    
u_fft.u_stage2.g_flop.bf2ii_line[5]$_DFF_P_/D                 0.659      0.526       0.706         0.601           0.624    
u_fft.u_stage3.g_flop.bf2ii_line[8]$_DFF_P_/D                 0.530      0.626       0.649         0.612           0.626    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[6]$_DFF_P_/D   0.383      0.471       0.621         0.607           0.629    
u_fft.u_stage2.g_flop.bf2ii_line[2]$_DFF_P_/D                 0.713      0.542       0.704         0.608           0.630    
u_fft.u_stage3.g_flop.bf2ii_line[19]$_DFF_P_/D                0.665      0.532       0.775         0.610           0.633    
u_fft.u_stage3.g_flop.bf2ii_line[22]$_DFF_P_/D                0.713      0.530       0.778         0.612           0.636    
u_canceller.u_leakage.im_saved[14]$_DFF_P_/D                  0.947      0.842       0.880         0.622           0.637    
u_fft.u_stage2.g_flop.bf2ii_line[4]$_DFF_P_/D                 0.780      0.603       0.729         0.622           0.643    
u_fft.u_stage2.g_flop.bf2ii_line[7]$_DFF_P_/D                 0.707      0.549       0.735         0.621           0.644    
u_fft.u_stage3.out_re[7]$_DFF_P_/D                            0.705      0.641       0.699         0.629           0.644    
u_canceller.bin_i[2]$_DFFE_PN0P_/D                            0.675      0.691       0.359         0.634           0.646    
u_canceller.u_leakage.im_saved[16]$_DFF_P_/D                  0.896      0.816       0.837         0.633           0.646    
u_fft.u_stage3.g_flop.bf2ii_line[18]$_DFF_P_/D                0.747      0.566       0.785         0.633           0.657    
u_canceller.bin_i[6]$_DFFE_PN0P_/D                            0.695      0.697       0.388         0.646           0.660    
u_canceller.u_leakage.im_saved[17]$_DFF_P_/D                  0.934      0.864       0.967         0.648           0.663    
u_canceller.u_leakage.im_saved[47]$_DFF_P_/D                  1.009      0.920       0.970         0.655           0.667    
u_fft.u_stage1.out_im[1]$_DFF_P_/D                            0.579      0.529       0.674         0.654           0.669    
u_canceller.u_leakage.im_saved[46]$_DFF_P_/D                  0.975      0.874       0.977         0.659           0.671    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[7]$_DFF_P_/D   0.431      0.543       0.676         0.653           0.671    
u_fft.u_stage3.g_flop.bf2ii_line[14]$_DFF_P_/D                0.729      0.566       0.818         0.648           0.671    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[22]$_DFF_P_/D  0.498      0.545       0.517         0.663           0.674    
u_canceller.bin_q[14]$_DFFE_PN0P_/D                           0.476      0.478       0.677         0.658           0.675    
u_canceller.bin_i[3]$_DFFE_PN0P_/D                            0.687      0.714       0.384         0.664           0.676    
u_canceller.bin_i[4]$_DFFE_PN0P_/D                            0.697      0.695       0.378         0.668           0.681    
u_fft.u_stage2.g_flop.bf2ii_line[10]$_DFF_P_/D                0.738      0.625       0.802         0.658           0.681    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[16]$_DFF_P_/D  0.361      0.458       0.556         0.670           0.682    
u_fft.u_stage3.out_re[10]$_DFF_P_/D                           0.603      0.656       0.716         0.665           0.682    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[0]$_DFF_P_/D   0.449      0.558       0.686         0.661           0.683    
u_fft.u_stage1.out_im[2]$_DFF_P_/D                            0.571      0.559       0.675         0.667           0.683    
u_canceller.bin_i[5]$_DFFE_PN0P_/D                            0.693      0.673       0.375         0.670           0.683    
u_canceller.bin_i[0]$_DFFE_PN0P_/D                            0.700      0.706       0.370         0.672           0.685    
u_fft.u_stage1.out_im[3]$_DFF_P_/D                            0.585      0.572       0.708         0.670           0.685    
u_fft.u_stage3.out_re[4]$_DFF_P_/D                            0.466      0.529       0.616         0.668           0.685    
u_canceller.u_leakage.im_saved[45]$_DFF_P_/D                  0.946      0.799       0.970         0.676           0.688    
u_fft.u_stage3.g_flop.bf2ii_line[13]$_DFF_P_/D                0.730      0.601       0.809         0.664           0.689    
u_canceller.bin_q[13]$_DFFE_PN0P_/D                           0.491      0.495       0.675         0.675           0.692    
u_fft.u_stage3.g_flop.bf2ii_line[3]$_DFF_P_/D                 0.667      0.694       0.726         0.680           0.694    
u_fft.u_stage3.g_flop.bf2ii_line[17]$_DFF_P_/D                0.739      0.610       0.824         0.672           0.695    
u_canceller.bin_q[8]$_DFFE_PN0P_/D                            0.498      0.489       0.690         0.681           0.699    
u_canceller.bin_q[12]$_DFFE_PN0P_/D                           0.482      0.485       0.689         0.684           0.701    
u_canceller.bin_i[7]$_DFFE_PN0P_/D                            0.740      0.712       0.393         0.690           0.703    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[4]$_DFF_P_/D   0.482      0.590       0.723         0.682           0.703    
u_fft.u_stage2.g_flop.bf2ii_line[6]$_DFF_P_/D                 0.741      0.611       0.785         0.683           0.705    
u_canceller.bin_q[11]$_DFFE_PN0P_/D                           0.498      0.502       0.685         0.690           0.705    
u_fft.u_stage3.g_flop.bf2ii_line[15]$_DFF_P_/D                0.743      0.613       0.836         0.683           0.707    
u_fft.u_stage2.g_flop.bf2ii_line[9]$_DFF_P_/D                 0.674      0.537       0.754         0.685           0.709    
u_fft.u_stage3.g_flop.bf2ii_line[12]$_DFF_P_/D                0.750      0.620       0.841         0.686           0.710    
u_canceller.bin_q[9]$_DFFE_PN0P_/D                            0.510      0.514       0.689         0.699           0.715    
u_canceller.bin_i[1]$_DFFE_PN0P_/D                            0.723      0.729       0.410         0.702           0.715    
u_canceller.u_leakage.im_saved[18]$_DFF_P_/D                  1.013      0.944       0.998         0.700           0.716    
u_fft.u_stage3.out_re[5]$_DFF_P_/D                            0.596      0.662       0.756         0.704           0.719    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[18]$_DFF_P_/D  0.511      0.571       0.586         0.714           0.727    
u_fft.u_stage3.out_im[6]$_DFF_P_/D                            0.751      0.680       0.941         0.700           0.727    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[5]$_DFF_P_/D   0.493      0.586       0.711         0.708           0.729    
u_canceller.u_leakage.im_saved[48]$_DFF_P_/D                  1.046      0.921       0.963         0.714           0.729    
u_canceller.bin_q[7]$_DFFE_PN0P_/D                            0.529      0.527       0.734         0.714           0.730    
u_fft.u_stage1.out_im[0]$_DFF_P_/D                            0.647      0.646       0.742         0.720           0.733    
u_fft.u_stage2.g_flop.bf2ii_line[3]$_DFF_P_/D                 0.722      0.602       0.758         0.714           0.735    
u_fft.u_stage3.out_re[8]$_DFF_P_/D                            0.732      0.660       0.760         0.719           0.736    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[21]$_DFF_P_/D  0.526      0.631       0.630         0.724           0.736    
u_canceller.u_leakage.im_saved[15]$_DFF_P_/D                  0.890      0.768       0.866         0.725           0.738    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[20]$_DFF_P_/D  0.528      0.633       0.637         0.727           0.738    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[17]$_DFF_P_/D  0.465      0.553       0.619         0.727           0.738    
u_canceller.bin_q[10]$_DFFE_PN0P_/D                           0.528      0.530       0.730         0.723           0.739    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[19]$_DFF_P_/D  0.531      0.635       0.638         0.731           0.742    
u_canceller.u_leakage.im_saved[23]$_DFF_P_/D                  1.103      0.947       1.004         0.731           0.750    
u_fft.u_stage3.out_im[5]$_DFF_P_/D                            0.760      0.680       0.972         0.725           0.753    
u_fft.u_stage3.out_im[9]$_DFF_P_/D                            0.733      0.666       0.937         0.738           0.763    
u_fft.u_stage2.g_flop.bf2ii_line[0]$_DFF_P_/D                 0.804      0.659       0.843         0.756           0.776    
u_fft.u_stage3.out_re[3]$_DFF_P_/D                            0.602      0.696       0.773         0.767           0.781    
u_canceller.u_leakage.im_saved[21]$_DFF_P_/D                  1.119      0.993       1.009         0.773           0.787    
u_fft.u_stage3.g_flop.bf2ii_line[20]$_DFF_P_/D                0.794      0.667       0.968         0.763           0.787    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[13]$_DFF_P_/D  0.571      0.709       0.843         0.779           0.792    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[14]$_DFF_P_/D  0.572      0.727       0.853         0.784           0.796    
u_fft.u_stage4.bf2ii_delay[21]$_DFF_P_/D                      0.870      0.652       0.675         0.771           0.797    
u_fft.u_stage3.out_im[11]$_DFF_P_/D                           0.789      0.715       0.954         0.775           0.799    
u_canceller.u_leakage.re_saved[19]$_DFF_P_/D                  0.821      0.719       0.934         0.787           0.802    
u_fft.u_stage3.g_flop.bf2ii_line[6]$_DFF_P_/D                 0.725      0.705       0.764         0.799           0.812    
u_canceller.u_table_access.estimate_write_im[4]$_DFF_P_/D     0.870      0.736       0.763         0.805           0.812    
u_canceller.u_leakage.im_saved[51]$_DFF_P_/D                  1.101      1.002       1.134         0.804           0.819    
u_canceller.u_leakage.im_saved[50]$_DFF_P_/D                  1.061      0.977       1.029         0.812           0.826    
u_canceller.u_table_access.estimate_write_im[6]$_DFF_P_/D     0.852      0.733       0.774         0.818           0.826    
============================================================  =========  ==========  ============  ==============  =========
