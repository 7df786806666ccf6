# ===========================================================================
# prove_multiplier.tcl  one network of the multiplier proof
# ===========================================================================

yosys -import

set rtl     $::env(PROVE_RTL)
set output  $::env(PROVE_OUTPUT)
set network $::env(PROVE_NETWORK)
set a_width $::env(PROVE_A_WIDTH)
set b_width $::env(PROVE_B_WIDTH)
set here    [file dirname [file normalize [info script]]]
set steps   $here/prove_multiplier.sv
set wrapper $here/prove_multiplier.v

# ---------------------------------------------------------------------------
# Unit
# ---------------------------------------------------------------------------

if {$network eq "unit"} {
    read_slang --threads 1 -G A_WIDTH=$a_width -G B_WIDTH=$b_width --top lkc_complex_multiplier $rtl
    hierarchy -top lkc_complex_multiplier
    yosys proc
    opt_clean

    # Registers on the rising edge and no other state
    select -assert-none t:\$*ff* t:\$*dff* %u t:\$*latch* %u t:\$mem* %u t:\$dff r:CLK_POLARITY=1 %i %d

    # Ports after expose: the register words re_saved, im_saved, p_re and
    # p_im, each as .q input and .d and .c outputs
    expose -evert-dff
    opt_clean
    select -assert-none t:\$*ff* t:\$*dff* %u
    select -assert-count 10 i:*
    select -assert-count 10 o:*

    # Enable low holds every register, every register is clocked by clk,
    # and the outputs are the product registers
    sat -set enable 0 -verify \
        -prove {\re_saved.d} {\re_saved.q} -prove {\im_saved.d} {\im_saved.q} \
        -prove {\p_re.d} {\p_re.q} -prove {\p_im.d} {\p_im.q} \
        -prove {\re_saved.c} clk -prove {\im_saved.c} clk \
        -prove {\p_re.c} clk -prove {\p_im.c} clk \
        -prove p_re {\p_re.q} -prove p_im {\p_im.q}
    design -save exposed

    # Enable high loads what the pipe wrapper assumes
    read_verilog $wrapper
    chparam -set A_WIDTH $a_width -set B_WIDTH $b_width multiplier_unit_twin
    hierarchy -check -top multiplier_unit_twin
    flatten
    opt
    sat -verify -prove saved_same 1 -prove product_same 1

    design -load exposed
    read_verilog $wrapper
    chparam -set A_WIDTH $a_width -set B_WIDTH $b_width multiplier_unit_pipe
    hierarchy -check -top multiplier_unit_pipe
    flatten
    opt

# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------

} elseif {$network eq "reference"} {
    read_slang --threads 1 -G A_WIDTH=$a_width -G B_WIDTH=$b_width --top multiplier_reference $steps
    hierarchy -top multiplier_reference
    yosys proc
    opt_clean
    select -assert-count 4 t:\$mul
    techmap -map $wrapper -D MAP_MULTIPLY t:\$mul
    select -assert-none t:\$mul t:\$macc t:\$macc_v2

# ---------------------------------------------------------------------------
# Step of a pair, shared words free (cut) or computed (joined)
# ---------------------------------------------------------------------------

} else {
    lassign [split $network :] kind step pair
    read_slang --threads 1 -G A_WIDTH=$a_width -G B_WIDTH=$b_width -G STEP=$step -G PAIR=$pair \
        --top multiplier_$kind $steps
    hierarchy -top multiplier_$kind
    flatten
    yosys proc
    opt_clean
}

# ---------------------------------------------------------------------------
# AIG
# ---------------------------------------------------------------------------

# Cells without an AIG model ($neg, $pmux) go through techmap
aigmap
techmap
aigmap
opt_clean
check -assert
select -assert-none t:* t:\$_AND_ %d t:\$_NOT_ %d t:\$scopeinfo %d
write_aiger -map $output.map $output.aig
