# Extraction of a DEF in OpenROAD, as the sign-off's parasitics are made

# laypnr's own extraction gave long TopMetal1 and TopMetal2 clock trunks up to 0.15 ns more delay than the
# sign-off's parasitics, which OpenROAD extracts from the layout's DEF with the kit's rules and the technology LEF's
# via resistances (run record D8). The top's clock trim times the layout on parasitics made the same way.
#   EXTRACT_LEFS   technology LEF first, then the cells' and macros' LEFs
#   EXTRACT_DEF    the layout
#   EXTRACT_RULES  the kit's extraction rules
#   EXTRACT_SPEF   the SPEF to write
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "EXTRACT: wrote $::env(EXTRACT_SPEF)"
