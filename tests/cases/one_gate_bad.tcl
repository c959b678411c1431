# Macro input faults the one-gate check must catch

set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name eq {g_bank[2].u_grid_ram.u_macro}} {
    set grid_macro $inst
  } elseif {$name eq {u_list_ram.u_macro}} {
    set list_macro $inst
  }
}

# Add an AND2 between a grid data multiplexer and its macro pin
set pin [$grid_macro findITerm {wdata_in[5]}]
set net [$pin getNet]
set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] extra_gate]
set gate_net [odb::dbNet_create $block extra_gate_net]
$pin disconnect
[$gate findITerm A] connect $net
[$gate findITerm B] connect $net
[$gate findITerm Y] connect $gate_net
$pin connect $gate_net
lassign [$pin getAvgXY] found x y
$gate setLocation $x $y
$gate setPlacementStatus PLACED

# Tie a list address pin low, so that no path reaches it
set pin [$list_macro findITerm {raddr_in[2]}]
set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] extra_tie]
set tie_net [odb::dbNet_create $block extra_tie_net]
$pin disconnect
[$tie findITerm [lindex $tie_low 1]] connect $tie_net
$pin connect $tie_net
lassign [$pin getAvgXY] found x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
