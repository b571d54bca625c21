# Top pin buffers

source $::env(TOP_FLOW_SCRIPTS)/pin_buffers.tcl

# Buffer every engine output where it meets the top, since the far engines' wires run 2 mm and more and their load
# would take the engines' own output drivers far past the slew limit.
if {[buffer_block_pins ctr_engine $::env(TOP_PIN_OUTPUT_BUFFER) $::env(TOP_PIN_INPUT_BUFFER) {clk} \
    $::env(REPORTS_DIR)/pin_buffers.txt]} {
  set_dont_touch [get_cells pin_buffer_*]
}
