# ctr_engine scan flops

source $::env(ENGINE_FLOW_SCRIPTS)/scan.tcl

# swap before the supply grid is built
scan_swap {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
} scan_en
