# ===========================================================================
# reset_pulse.eco  reset pulse fix of the FFT delays on spare group 13
# ===========================================================================
#
# Written by hand from the difference between release 1.4's synthesized
# netlist and that of the patched RTL (eco/reset_pulse_rtl.patch). The
# patched netlist has one register more, armed, which synthesis shares
# between the two delays as it shares landing, and landing's next state
# becomes read_enable AND armed. Nothing else differs register by
# register. Net names are those of release 1.4's final database.

# New register armed on spare_g13_flop
# It keeps its core clock pin and takes the core reset net of fill_slot
# and the nearest scan enable net, each of which drives 7 pins, since
# the nets of landing drive 8 and the fanout limit is 8. It enters chain
# 2 before bf2i_line[697], the nearest link of a chain with 664 flops, so
# that the chains stay within one flop of each other (landing's own
# chain 0 already holds 665).
net         u_fft.u_stage1.g_sram.u_delay_bf2i.armed
connect     spare_g13_flop/Q                                         u_fft.u_stage1.g_sram.u_delay_bf2i.armed
tie         spare_g13_flop/D                                         hi
connect     spare_g13_flop/RESET_B                                   net7116
connect     spare_g13_flop/SCE                                       net9600
connect     spare_g13_flop/SCD                                       net10805
connect     u_fft.u_stage2.g_flop.bf2i_line\[697\]$_DFF_P_/SCD        u_fft.u_stage1.g_sram.u_delay_bf2i.armed

# landing takes read_enable AND armed through spare_g13_mux
# Select armed passes the buffered read_enable (net8673), and a clear
# armed passes the mux's own tie-low input A0, which stays as it is.
net         u_fft.u_stage1.g_sram.u_delay_bf2i.landing_next
connect     spare_g13_mux/A1                                         net8673
connect     spare_g13_mux/S                                          u_fft.u_stage1.g_sram.u_delay_bf2i.armed
connect     spare_g13_mux/X                                          u_fft.u_stage1.g_sram.u_delay_bf2i.landing_next
connect     u_fft.u_stage1.g_sram.u_delay_bf2i.landing$_DFF_PN0_/D    u_fft.u_stage1.g_sram.u_delay_bf2i.landing_next
