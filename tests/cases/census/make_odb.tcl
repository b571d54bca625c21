# Census case databases

set here [file dirname [file normalize [info script]]]
set lefs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set out $::env(CENSUS_CASE_DIR)
file mkdir $out

# read the kit's cells, the stray master and the placed case
read_lef $lefs/sg13g2_tech.lef
read_lef $lefs/sg13g2_stdcell.lef
read_lef $here/mystery.lef
read_def $here/mystery.def
write_db $out/mystery.odb
puts "Census case: $out/mystery.odb with one ctr_mystery_1"

# write the same layout without the stray cell
odb::dbInst_destroy [[ord::get_db_block] findInst u_odd]
write_db $out/clean.odb
puts "Census case: $out/clean.odb without it"
