set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_verilog [file dirname [info script]]/tie_pair.v
link_design tie_pair
initialize_floorplan -die_area {0 0 10 10} -core_area {1 1 9 9} -site asap7sc7p5t

# The pair side by side, the rest in a row above
set x 1000
foreach name {u_rev.u_tie_low_0 u_rev.u_tie_high_0 u_and {y_q$_DFF_P_} u_out} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setLocation $x 1080
  $inst setPlacementStatus PLACED
  set x [expr {$x + 2000}]
}
write_db $::env(ECO_CASE_ODB)
