# ctr_engine scan chains and spares

source $::env(ENGINE_FLOW_SCRIPTS)/scan.tcl
source $::env(ENGINE_FLOW_SCRIPTS)/spares.tcl

# stitch the chains by place
scan_stitch $::env(ENGINE_SCAN_CHAINS) 60.48 scan_in scan_out $::env(ENGINE_SCAN_NO_END) \
    $::env(REPORTS_DIR)/scan_chains.txt

# keep the scan outputs' own buffers
set_dont_touch [get_cells scan_port_*]

# add the spare groups
spare_cells {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_sdfrbp_1} \
    $::env(ENGINE_SPARE_SHARE) $::env(ENGINE_SPARE_REACH) {sg13g2_tielo L_LO} {sg13g2_tiehi L_HI} clk \
    $::env(REPORTS_DIR)/spare_cells.txt

# Keep the spare gates from repair, but leave the spare flops free, since the tree builder stops on a kept flop.
set_dont_touch [get_cells -filter "ref_name != sg13g2_sdfrbp_1" spare_*]
global_connect
