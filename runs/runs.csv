run,level,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
tmvp_bank-first,tmvp_bank,place,49.5,0.0,,0,,1011.5,49.6,tmvp_bank-floorplan.rst
tmvp-A-clustered-pins,tmvp,place,15.4,0.0,,7297,,6489.1,51.2,tmvp-floorplan.rst
tmvp-B-spread-pins,tmvp,place,20.0,0.0,,1353,,,,tmvp-floorplan.rst
tmvp-C-empty-channel,tmvp,place,-31.8,-160.1,,1892,,,,tmvp-floorplan.rst
tmvp-D-engine-thin-strips,tmvp,place,7.5,0.0,,2957,,7904.3,50.9,tmvp-floorplan.rst
tmvp-E-strips-70pct,tmvp,place,24.1,0.0,,396,,7981.1,50.5,tmvp-floorplan.rst
tmvp-F-next-netlist,tmvp,place,11.0,0.0,,2471,,8007.7,50.4,tmvp-floorplan.rst
tmvp-G-strips-60pct,tmvp,place,-18.4,-22.0,,2035,,,50.2,tmvp-floorplan.rst
