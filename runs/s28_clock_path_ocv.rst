.. Written by scripts/clock_path_ocv.py (make stage-slack) in run S28, copied from
.. build/lkc/reports/clock_path_ocv.rst. Do not edit.

==========================================
Clock branches of the worst paths, run S28
==========================================

Worst setup paths of run S28 at slow, extracted, times in ns. The tree cost is the nominal skew of the unshared clock branches plus their OCV (launch at 1.05, capture at 0.95); a positive cost is slack that the tree takes from the path.

==========================================================  =====  ======  =======  =====  ================  ===========  ===============  ================  =============  ============  =========
Endpoint                                                    Slack  Launch  Capture  CRPR   Divergence        Cells after  Launch unshared  Capture unshared  Skew unshared  OCV unshared  Tree cost
==========================================================  =====  ======  =======  =====  ================  ===========  ===============  ================  =============  ============  =========
u_canceller.u_leakage.re_saved[20]$_DFF_P_                  0.486  1.502   1.357    0.095  clkbuf_core_3_2   3            0.501            0.451             +0.002         0.048         +0.050   
u_canceller.bin_i[8]$_DFFE_PN0P_                            0.494  1.536   1.361    0.095  clkbuf_core_3_2   3            0.535            0.455             +0.031         0.049         +0.080   
u_canceller.bin_i[5]$_DFFE_PN0P_                            0.498  1.536   1.377    0.124  clkbuf_core_2_18  2            0.236            0.201             +0.013         0.022         +0.035   
u_canceller.bin_i[11]$_DFFE_PN0P_                           0.508  1.536   1.361    0.095  clkbuf_core_3_2   3            0.535            0.455             +0.031         0.049         +0.080   
u_canceller.bin_i[9]$_DFFE_PN0P_                            0.509  1.536   1.328    0.095  clkbuf_core_3_2   3            0.535            0.422             +0.065         0.048         +0.113   
u_canceller.bin_i[12]$_DFFE_PN0P_                           0.512  1.536   1.361    0.095  clkbuf_core_3_2   3            0.535            0.455             +0.031         0.049         +0.080   
u_canceller.bin_i[13]$_DFFE_PN0P_                           0.514  1.536   1.360    0.095  clkbuf_core_3_2   3            0.535            0.454             +0.031         0.049         +0.080   
u_canceller.bin_i[7]$_DFFE_PN0P_                            0.528  1.536   1.361    0.095  clkbuf_core_3_2   3            0.535            0.455             +0.031         0.049         +0.080   
u_canceller.bin_i[6]$_DFFE_PN0P_                            0.530  1.536   1.377    0.124  clkbuf_core_2_18  2            0.236            0.201             +0.013         0.022         +0.035   
u_canceller.u_leakage.re_saved[21]$_DFF_P_                  0.532  1.502   1.352    0.122  clkbuf_core_2_15  2            0.217            0.189             +0.008         0.020         +0.028   
u_canceller.bin_i[4]$_DFFE_PN0P_                            0.537  1.536   1.377    0.124  clkbuf_core_2_18  2            0.236            0.201             +0.013         0.022         +0.035   
u_fft.u_stage2.g_flop.bf2ii_line[17]$_DFF_P_                0.542  1.449   1.151    0.045  clkbuf_core_5_0   5            0.974            0.722             +0.168         0.084         +0.252   
u_canceller.bin_i[10]$_DFFE_PN0P_                           0.551  1.536   1.371    0.095  clkbuf_core_3_2   3            0.535            0.465             +0.020         0.050         +0.069   
u_fft.u_stage4.bf2ii_delay[0]$_DFF_P_                       0.551  1.464   1.171    0.016  clkbuf_core_root  6            1.299            1.022             +0.162         0.116         +0.277   
u_fft.u_stage2.g_flop.bf2ii_line[14]$_DFF_P_                0.552  1.449   1.173    0.045  clkbuf_core_5_0   5            0.974            0.743             +0.145         0.085         +0.231   
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[12]$_DFF_P_  0.553  1.451   1.319    0.090  clkbuf_core_3_0   3            0.508            0.466             -0.007         0.049         +0.042   
u_canceller.bin_i[1]$_DFFE_PN0P_                            0.562  1.536   1.377    0.124  clkbuf_core_2_18  2            0.236            0.201             +0.013         0.022         +0.035   
u_canceller.bin_i[2]$_DFFE_PN0P_                            0.564  1.536   1.377    0.124  clkbuf_core_2_18  2            0.236            0.201             +0.013         0.022         +0.035   
u_fft.u_stage3.g_flop.bf2ii_line[4]$_DFF_P_                 0.570  1.454   1.120    0.016  clkbuf_core_root  6            1.289            0.970             +0.206         0.112         +0.319   
u_canceller.bin_i[0]$_DFFE_PN0P_                            0.571  1.536   1.377    0.124  clkbuf_core_2_18  2            0.236            0.201             +0.013         0.022         +0.035   
u_fft.u_stage4.bf2ii_delay[6]$_DFF_P_                       0.574  1.464   1.168    0.016  clkbuf_core_root  6            1.299            1.018             +0.166         0.115         +0.281   
u_canceller.bin_i[3]$_DFFE_PN0P_                            0.577  1.536   1.378    0.124  clkbuf_core_2_18  2            0.236            0.201             +0.013         0.022         +0.035   
u_fft.u_stage3.g_flop.bf2ii_line[19]$_DFF_P_                0.581  1.454   1.094    0.016  clkbuf_core_root  6            1.289            0.944             +0.234         0.111         +0.345   
u_fft.u_stage4.bf2ii_delay[5]$_DFF_P_                       0.581  1.464   1.168    0.016  clkbuf_core_root  6            1.299            1.018             +0.165         0.115         +0.281   
u_fft.u_stage4.bf2ii_delay[4]$_DFF_P_                       0.582  1.464   1.168    0.016  clkbuf_core_root  6            1.299            1.019             +0.165         0.115         +0.281   
u_fft.u_stage4.bf2ii_delay[3]$_DFF_P_                       0.586  1.464   1.171    0.016  clkbuf_core_root  6            1.299            1.022             +0.162         0.116         +0.277   
u_fft.u_stage4.bf2ii_delay[2]$_DFF_P_                       0.586  1.464   1.171    0.016  clkbuf_core_root  6            1.299            1.022             +0.162         0.116         +0.277   
u_fft.u_stage2.g_flop.bf2ii_line[13]$_DFF_P_                0.586  1.449   1.204    0.045  clkbuf_core_5_0   5            0.974            0.775             +0.112         0.087         +0.199   
u_fft.u_stage3.g_flop.bf2ii_line[21]$_DFF_P_                0.587  1.454   1.090    0.016  clkbuf_core_root  6            1.289            0.941             +0.238         0.111         +0.349   
u_canceller.bin_i[14]$_DFFE_PN0P_                           0.591  1.536   1.372    0.095  clkbuf_core_3_2   3            0.535            0.466             +0.019         0.050         +0.069   
u_fft.u_stage3.g_flop.bf2ii_line[22]$_DFF_P_                0.592  1.454   1.103    0.016  clkbuf_core_root  6            1.289            0.954             +0.224         0.112         +0.335   
u_fft.u_stage2.g_flop.bf2ii_line[12]$_DFF_P_                0.594  1.449   1.206    0.045  clkbuf_core_5_0   5            0.974            0.776             +0.110         0.087         +0.198   
u_fft.u_stage4.bf2ii_delay[14]$_DFF_P_                      0.599  1.464   1.171    0.016  clkbuf_core_root  6            1.299            1.022             +0.162         0.116         +0.277   
u_fft.u_stage2.g_flop.bf2ii_line[18]$_DFF_P_                0.602  1.449   1.196    0.045  clkbuf_core_5_0   5            0.974            0.766             +0.121         0.087         +0.208   
u_fft.u_stage3.g_flop.bf2ii_line[5]$_DFF_P_                 0.603  1.454   1.086    0.016  clkbuf_core_root  6            1.289            0.937             +0.242         0.111         +0.353   
u_fft.u_stage3.g_flop.bf2ii_line[20]$_DFF_P_                0.606  1.454   1.092    0.016  clkbuf_core_root  6            1.289            0.943             +0.235         0.111         +0.346   
u_fft.u_stage2.g_flop.bf2ii_line[15]$_DFF_P_                0.616  1.449   1.206    0.045  clkbuf_core_5_0   5            0.974            0.776             +0.110         0.087         +0.198   
u_fft.u_stage4.out_re[0]$_DFF_P_                            0.622  1.464   1.128    0.016  clkbuf_core_root  6            1.299            0.978             +0.208         0.113         +0.321   
u_fft.u_stage1.g_sram.u_delay_bf2ii.write_word[14]$_DFF_P_  0.624  1.451   1.319    0.090  clkbuf_core_3_0   3            0.508            0.466             -0.007         0.049         +0.042   
u_fft.u_stage3.out_re[8]$_DFF_P_                            0.637  1.454   1.146    0.068  clkbuf_core_4_1   4            0.743            0.503             +0.179         0.062         +0.241   
u_fft.u_stage4.bf2ii_delay[15]$_DFF_P_                      0.637  1.464   1.171    0.016  clkbuf_core_root  6            1.299            1.022             +0.162         0.116         +0.278   
u_fft.u_stage4.bf2ii_delay[13]$_DFF_P_                      0.637  1.464   1.169    0.016  clkbuf_core_root  6            1.299            1.020             +0.164         0.116         +0.280   
u_fft.u_stage4.bf2ii_delay[12]$_DFF_P_                      0.638  1.464   1.168    0.016  clkbuf_core_root  6            1.299            1.019             +0.165         0.116         +0.280   
u_fft.u_stage4.bf2ii_delay[18]$_DFF_P_                      0.638  1.464   1.172    0.016  clkbuf_core_root  6            1.299            1.023             +0.161         0.116         +0.277   
u_fft.u_stage4.bf2ii_delay[16]$_DFF_P_                      0.640  1.464   1.170    0.016  clkbuf_core_root  6            1.299            1.021             +0.162         0.116         +0.278   
u_fft.u_stage3.out_re[3]$_DFF_P_                            0.640  1.454   1.143    0.068  clkbuf_core_4_1   4            0.743            0.500             +0.181         0.062         +0.243   
u_canceller.u_leakage.re_saved[54]$_DFF_P_                  0.640  1.502   1.352    0.122  clkbuf_core_2_15  2            0.217            0.189             +0.008         0.020         +0.028   
u_fft.u_stage3.out_re[11]$_DFF_P_                           0.644  1.454   1.146    0.068  clkbuf_core_4_1   4            0.743            0.503             +0.178         0.062         +0.240   
u_fft.u_stage4.bf2ii_delay[17]$_DFF_P_                      0.646  1.464   1.172    0.016  clkbuf_core_root  6            1.299            1.023             +0.161         0.116         +0.277   
u_fft.u_stage3.g_flop.bf2ii_line[1]$_DFF_P_                 0.650  1.454   1.120    0.016  clkbuf_core_root  6            1.289            0.971             +0.206         0.112         +0.319   
==========================================================  =====  ======  =======  =====  ================  ===========  ===============  ================  =============  ============  =========

50 paths: tree cost +0.028 to +0.353 ns, 50 positive; OCV on unshared branches 0.020 to 0.116 ns.
