# ===========================================================================
# four_state_reset_open.sed  ring_out_valid register with open reset pin
# ===========================================================================

/\\u_ring_node\.ring_out_valid\$_DFF_PN0_ /,/\.RESET_B(/s/\.RESET_B([^)]*)/.RESET_B()/
