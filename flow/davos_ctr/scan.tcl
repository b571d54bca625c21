# Top scan flops

# Swap every flop of the core and register clocks for its scan twin. The TAP and the flops on its clock are not
# scanned, so they keep their plain flops.
set pairs {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach register [get_cells [concat [all_registers -clock clk -edge_triggered] [all_registers -clock reg_clk -edge_triggered]]] {
  set inst [$block findInst [get_full_name $register]]
  set master [[$inst getMaster] getName]
  if {![dict exists $pairs $master]} {
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster [dict get $pairs $master]] ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}
puts "Scan: $swapped flops of clk and reg_clk swapped for scan flops"
