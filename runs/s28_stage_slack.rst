.. Written by scripts/stage_slack_table.py (make stage-slack) in run S28, copied from
.. build/lkc/reports/stage_slack.rst. Do not edit.

=============================
Setup slack by stage, run S28
=============================

Setup at slow in mode func, run S28. Error is the stage's slack less the extracted slack over the 100 worst extracted endpoints, split into capture latency, launch latency and data delay.

==============  =====  =====  ===========  ==========  ===========  ==========  ===========  =======  ======  ======
Stage           WNS    TNS    Within 0.25  Mean error  Worst under  Worst over  Within 0.15  Capture  Launch  Data  
==============  =====  =====  ===========  ==========  ===========  ==========  ===========  =======  ======  ======
placement       0.493  0.000  0            +0.129      -0.176       +0.286      40           -1.217   -1.416  -0.009
clock tree      0.385  0.000  0            -0.048      -0.280       +0.239      63           +0.042   +0.044  +0.048
global route    0.367  0.000  0            +0.032      -0.141       +0.431      87           +0.059   +0.066  -0.034
detailed route  0.471  0.000  0            -0.015      -0.026       -0.008      100          +0.000   +0.000  +0.015
extracted       0.486  0.000  0            +0.000      +0.000       +0.000      100          +0.000   +0.000  +0.000
==============  =====  =====  ===========  ==========  ===========  ==========  ===========  =======  ======  ======

Slack in ns of the 100 worst extracted endpoints at each stage.

============================================================  =========  ==========  ============  ==============  =========
Endpoint                                                      placement  clock tree  global route  detailed route  extracted
============================================================  =========  ==========  ============  ==============  =========
u_canceller.u_leakage.re_saved[20]$_DFF_P_/D                  0.714      0.607       0.852         0.471           0.486    
u_canceller.bin_i[8]$_DFFE_PN0P_/D                            0.730      0.662       0.367         0.485           0.494    
u_canceller.bin_i[5]$_DFFE_PN0P_/D                            0.700      0.649       0.384         0.487           0.498    
u_canceller.bin_i[11]$_DFFE_PN0P_/D                           0.742      0.679       0.377         0.497           0.508    
u_canceller.bin_i[9]$_DFFE_PN0P_/D                            0.773      0.685       0.369         0.499           0.509    
u_canceller.bin_i[12]$_DFFE_PN0P_/D                           0.779      0.736       0.424         0.503           0.512    
u_canceller.bin_i[13]$_DFFE_PN0P_/D                           0.790      0.754       0.441         0.506           0.514    
u_canceller.bin_i[7]$_DFFE_PN0P_/D                            0.757      0.696       0.405         0.518           0.528    
u_canceller.bin_i[6]$_DFFE_PN0P_/D                            0.716      0.653       0.404         0.519           0.530    
u_canceller.u_leakage.re_saved[21]$_DFF_P_/D                  0.688      0.641       0.883         0.514           0.532    
u_canceller.bin_i[4]$_DFFE_PN0P_/D                            0.723      0.678       0.418         0.527           0.537    
u_fft.u_stage2.g_flop.bf2ii_line[17]$_DFF_P_/D                0.764      0.510       0.652         0.526           0.542    
u_canceller.bin_i[10]$_DFFE_PN0P_/D                           0.773      0.733       0.412         0.541           0.551    
u_fft.u_stage4.bf2ii_delay[0]$_DFF_P_/D                       0.744      0.434       0.499         0.540           0.551    
u_fft.u_stage2.g_flop.bf2ii_line[14]$_DFF_P_/D                0.763      0.532       0.688         0.535           0.552    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[12]$_DFF_P_/D  0.493      0.465       0.632         0.539           0.553    
u_canceller.bin_i[1]$_DFFE_PN0P_/D                            0.758      0.678       0.421         0.551           0.562    
u_canceller.bin_i[2]$_DFFE_PN0P_/D                            0.736      0.692       0.432         0.553           0.564    
u_fft.u_stage3.g_flop.bf2ii_line[4]$_DFF_P_/D                 0.598      0.397       0.507         0.555           0.570    
u_canceller.bin_i[0]$_DFFE_PN0P_/D                            0.745      0.696       0.443         0.561           0.571    
u_fft.u_stage4.bf2ii_delay[6]$_DFF_P_/D                       0.786      0.471       0.528         0.562           0.574    
u_canceller.bin_i[3]$_DFFE_PN0P_/D                            0.787      0.709       0.473         0.566           0.577    
u_fft.u_stage3.g_flop.bf2ii_line[19]$_DFF_P_/D                0.777      0.395       0.565         0.558           0.581    
u_fft.u_stage4.bf2ii_delay[5]$_DFF_P_/D                       0.783      0.469       0.528         0.569           0.581    
u_fft.u_stage4.bf2ii_delay[4]$_DFF_P_/D                       0.785      0.471       0.529         0.569           0.582    
u_fft.u_stage4.bf2ii_delay[3]$_DFF_P_/D                       0.780      0.470       0.523         0.574           0.586    
u_fft.u_stage4.bf2ii_delay[2]$_DFF_P_/D                       0.778      0.434       0.525         0.574           0.586    
u_fft.u_stage2.g_flop.bf2ii_line[13]$_DFF_P_/D                0.747      0.521       0.717         0.569           0.586    
u_fft.u_stage3.g_flop.bf2ii_line[21]$_DFF_P_/D                0.761      0.385       0.554         0.563           0.587    
u_canceller.bin_i[14]$_DFFE_PN0P_/D                           0.837      0.805       0.481         0.582           0.591    
u_fft.u_stage3.g_flop.bf2ii_line[22]$_DFF_P_/D                0.770      0.394       0.530         0.570           0.592    
u_fft.u_stage2.g_flop.bf2ii_line[12]$_DFF_P_/D                0.762      0.561       0.716         0.578           0.594    
u_fft.u_stage4.bf2ii_delay[14]$_DFF_P_/D                      0.672      0.410       0.543         0.582           0.599    
u_fft.u_stage2.g_flop.bf2ii_line[18]$_DFF_P_/D                0.772      0.558       0.725         0.585           0.602    
u_fft.u_stage3.g_flop.bf2ii_line[5]$_DFF_P_/D                 0.708      0.460       0.545         0.589           0.603    
u_fft.u_stage3.g_flop.bf2ii_line[20]$_DFF_P_/D                0.799      0.416       0.545         0.583           0.606    
u_fft.u_stage2.g_flop.bf2ii_line[15]$_DFF_P_/D                0.784      0.584       0.736         0.600           0.616    
u_fft.u_stage4.out_re[0]$_DFF_P_/D                            0.798      0.443       0.540         0.610           0.622    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[14]$_DFF_P_/D  0.562      0.539       0.721         0.610           0.624    
u_fft.u_stage3.out_re[8]$_DFF_P_/D                            0.631      0.581       0.679         0.625           0.637    
u_fft.u_stage4.bf2ii_delay[15]$_DFF_P_/D                      0.719      0.426       0.572         0.620           0.637    
u_fft.u_stage4.bf2ii_delay[13]$_DFF_P_/D                      0.722      0.427       0.570         0.620           0.637    
u_fft.u_stage4.bf2ii_delay[12]$_DFF_P_/D                      0.723      0.427       0.596         0.621           0.638    
u_fft.u_stage4.bf2ii_delay[18]$_DFF_P_/D                      0.715      0.426       0.587         0.621           0.638    
u_fft.u_stage4.bf2ii_delay[16]$_DFF_P_/D                      0.727      0.434       0.599         0.623           0.640    
u_fft.u_stage3.out_re[3]$_DFF_P_/D                            0.614      0.537       0.705         0.624           0.640    
u_canceller.u_leakage.re_saved[54]$_DFF_P_/D                  0.862      0.819       1.020         0.623           0.640    
u_fft.u_stage3.out_re[11]$_DFF_P_/D                           0.640      0.569       0.694         0.632           0.644    
u_fft.u_stage4.bf2ii_delay[17]$_DFF_P_/D                      0.727      0.439       0.600         0.629           0.646    
u_fft.u_stage3.g_flop.bf2ii_line[1]$_DFF_P_/D                 0.677      0.505       0.596         0.635           0.650    
u_fft.u_stage3.out_re[2]$_DFF_P_/D                            0.630      0.556       0.734         0.639           0.653    
u_fft.u_stage2.g_flop.bf2ii_line[16]$_DFF_P_/D                0.824      0.619       0.791         0.641           0.658    
u_fft.u_stage3.out_re[0]$_DFF_P_/D                            0.636      0.529       0.723         0.646           0.658    
u_fft.u_stage3.g_flop.bf2ii_line[2]$_DFF_P_/D                 0.720      0.514       0.613         0.645           0.659    
u_fft.u_stage3.g_flop.bf2ii_line[3]$_DFF_P_/D                 0.727      0.522       0.603         0.648           0.663    
u_fft.u_stage3.g_flop.bf2ii_line[0]$_DFF_P_/D                 0.679      0.536       0.603         0.655           0.667    
u_fft.u_stage3.out_re[7]$_DFF_P_/D                            0.667      0.590       0.718         0.665           0.676    
u_fft.u_stage3.out_re[1]$_DFF_P_/D                            0.662      0.609       0.772         0.675           0.688    
u_fft.u_stage3.out_re[10]$_DFF_P_/D                           0.721      0.622       0.767         0.677           0.693    
u_fft.u_stage2.g_flop.bf2ii_line[21]$_DFF_P_/D                0.806      0.649       0.840         0.680           0.700    
u_fft.u_stage3.g_flop.bf2ii_line[15]$_DFF_P_/D                0.792      0.420       0.621         0.679           0.700    
u_canceller.u_leakage.re_saved[55]$_DFF_P_/D                  0.875      0.850       1.132         0.684           0.701    
u_fft.u_stage3.out_re[4]$_DFF_P_/D                            0.709      0.585       0.772         0.693           0.709    
u_canceller.u_leakage.re_saved[48]$_DFF_P_/D                  0.915      0.834       1.064         0.691           0.712    
u_fft.u_stage1.out_im[1]$_DFF_P_/D                            0.885      0.613       0.754         0.697           0.712    
u_fft.u_stage2.g_flop.bf2ii_line[7]$_DFF_P_/D                 0.715      0.523       0.749         0.695           0.714    
u_fft.u_stage3.out_re[9]$_DFF_P_/D                            0.736      0.640       0.795         0.700           0.714    
u_canceller.u_leakage.im_saved[15]$_DFF_P_/D                  0.878      0.764       0.830         0.699           0.720    
u_canceller.u_leakage.re_saved[16]$_DFF_P_/D                  0.880      0.816       1.023         0.698           0.720    
u_canceller.u_leakage.im_saved[17]$_DFF_P_/D                  0.987      0.897       0.932         0.715           0.726    
u_fft.u_stage3.g_flop.bf2ii_line[16]$_DFF_P_/D                0.958      0.540       0.718         0.700           0.726    
u_fft.u_stage2.out_im[4]$_DFF_P_/D                            1.000      0.741       0.928         0.709           0.726    
u_fft.u_stage2.out_im[11]$_DFF_P_/D                           0.994      0.748       0.925         0.716           0.733    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[15]$_DFF_P_/D  0.645      0.629       0.837         0.720           0.736    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[13]$_DFF_P_/D  0.646      0.670       0.832         0.721           0.736    
u_fft.u_stage2.g_flop.bf2ii_line[19]$_DFF_P_/D                0.883      0.688       0.840         0.722           0.738    
u_fft.u_stage2.out_im[5]$_DFF_P_/D                            1.017      0.756       0.924         0.724           0.741    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[2]$_DFF_P_/D   0.575      0.562       0.775         0.732           0.745    
u_fft.u_stage3.g_flop.bf2ii_line[12]$_DFF_P_/D                0.931      0.577       0.744         0.730           0.753    
u_fft.u_stage2.out_im[10]$_DFF_P_/D                           1.008      0.774       0.937         0.749           0.765    
u_fft.u_stage4.bf2ii_delay[9]$_DFF_P_/D                       0.985      0.707       0.719         0.761           0.771    
u_fft.u_stage2.g_flop.bf2ii_line[6]$_DFF_P_/D                 0.861      0.627       0.799         0.755           0.775    
u_fft.u_stage2.g_flop.bf2ii_line[20]$_DFF_P_/D                0.993      0.769       0.899         0.773           0.790    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[21]$_DFF_P_/D  0.704      0.700       0.864         0.781           0.796    
u_fft.u_stage3.g_flop.bf2ii_line[14]$_DFF_P_/D                0.996      0.603       0.764         0.770           0.796    
u_canceller.u_leakage.im_saved[19]$_DFF_P_/D                  1.085      0.970       0.910         0.786           0.798    
u_fft.u_stage2.g_flop.bf2ii_line[10]$_DFF_P_/D                0.921      0.654       0.800         0.780           0.800    
u_fft.u_stage3.g_flop.bf2ii_line[13]$_DFF_P_/D                0.981      0.596       0.742         0.777           0.800    
u_fft.u_stage2.g_flop.bf2ii_line[22]$_DFF_P_/D                0.999      0.775       0.908         0.787           0.804    
u_fft.u_stage2.g_flop.bf2ii_line[4]$_DFF_P_/D                 0.919      0.686       0.824         0.785           0.804    
u_canceller.u_leakage.re_saved[19]$_DFF_P_/D                  0.939      0.817       1.053         0.791           0.806    
u_fft.u_stage3.g_flop.bf2ii_line[17]$_DFF_P_/D                1.022      0.644       0.783         0.784           0.807    
u_canceller.u_leakage.im_saved[16]$_DFF_P_/D                  0.944      0.835       0.942         0.790           0.813    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[22]$_DFF_P_/D  0.721      0.719       0.881         0.800           0.815    
u_fft.u_stage2.g_flop.bf2ii_line[8]$_DFF_P_/D                 0.932      0.700       0.833         0.797           0.816    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[3]$_DFF_P_/D   0.642      0.630       0.815         0.805           0.818    
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[18]$_DFF_P_/D  0.739      0.724       0.872         0.804           0.818    
u_fft.u_stage3.g_flop.bf2ii_line[18]$_DFF_P_/D                1.031      0.652       0.787         0.798           0.821    
u_canceller.u_leakage.im_saved[18]$_DFF_P_/D                  1.091      1.021       1.007         0.813           0.824    
u_fft.u_stage4.out_re[2]$_DFF_P_/D                            0.987      0.681       0.748         0.814           0.826    
============================================================  =========  ==========  ============  ==============  =========
