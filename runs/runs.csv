run,level,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,flops,record
bank_depth_32,mfe_bank,eac3045,synthesis,,,,,,773577,11193,2478,bank_synthesis_depths.rst
bank_depth_48,mfe_bank,eac3045,synthesis,,,,,,838682,14813,3281,bank_synthesis_depths.rst
bank_depth_64,mfe_bank,eac3045,synthesis,,,,,,900002,18381,4081,bank_synthesis_depths.rst
bank_place_1,mfe_bank,before 9cc4c46,floorplan,,,,,,,14627,3283,bank_placement.rst
bank_place_2,mfe_bank,before 9cc4c46,placement,-4.347,-238.009,-0.635,0.099,,1711000,14627,3283,bank_placement.rst
bank_place_3,mfe_bank,before 9cc4c46,placement,-0.274,-1.061,-0.635,0.099,,1711000,14627,3283,bank_placement.rst
bank_place_4,mfe_bank,eac3045,placement,0.173,0.000,-0.629,0.098,,1711551,14813,3281,bank_placement.rst
bank_equivalence_1,mfe_bank,eac3045,placement,,,,,,,,,bank_equivalence.rst
top_synthesis,kittiwake_mfe,eac3045,synthesis,,,,,,3896419,15365,2462,top_placement.rst
top_place_1,kittiwake_mfe,eac3045,placement,-4.686,-2010.789,0.306,0.099,,8793054,15365,2462,top_placement.rst
top_place_2,kittiwake_mfe,eac3045,placement,-0.919,-38.560,0.308,0.100,,8808897,15365,2462,top_placement.rst
top_place_3,kittiwake_mfe,eac3045,placement,-3.414,-171.203,0.308,0.100,,8808897,15365,2462,top_placement.rst
top_synthesis_2,kittiwake_mfe,950c940,synthesis,,,,,,6805855,15698,2622,top_placement_grid.rst
top_place_4,kittiwake_mfe,7b8fad0,placement,-15.612,-13413.460,0.351,0.099,,8783749,,2618,top_placement_grid.rst
top_place_5,kittiwake_mfe,7b8fad0,placement,-2.099,-254.152,0.214,0.099,,8783749,,2618,top_placement_grid.rst
top_place_6,kittiwake_mfe,b4072c0,placement,-1.098,-63.760,0.216,0.099,,8783749,,2618,top_placement_grid.rst
top_place_7,kittiwake_mfe,b4072c0,placement,-0.982,-25.538,0.225,0.099,,8783749,,2618,top_placement_grid.rst
top_place_8,kittiwake_mfe,b4072c0,placement,-5.778,-4605.881,0.223,0.099,,8783749,,2618,top_placement_grid.rst
top_place_9,kittiwake_mfe,950c940,placement,-0.875,-30.946,0.339,0.099,,8783749,,2622,top_placement_grid.rst
top_place_10,kittiwake_mfe,950c940,placement,-0.777,-20.304,0.276,0.099,,8783749,,2622,top_placement_grid.rst
top_place_11,kittiwake_mfe,950c940,placement,-0.453,-13.925,0.276,0.099,,8783749,31524,2622,top_placement_grid.rst
top_place_12,kittiwake_mfe,950c940,placement,-0.491,-14.173,0.271,0.099,,8783749,,2622,top_cts_grt.rst
top_cts_1,kittiwake_mfe,950c940,clock tree,0.164,0.000,0.088,,,8783749,,2622,top_cts_grt.rst
top_grt_1,kittiwake_mfe,950c940,global route,0.145,0.000,0.073,99,,8783749,30529,2622,top_cts_grt.rst
top_grt_2,kittiwake_mfe,950c940,global route,-0.200,-0.200,0.087,66,,8783749,,2622,top_cts_grt.rst
bank_equivalence_2,mfe_bank,0a91f1a,synthesis,,,,,,838372,14854,3281,bank_equivalence.rst
bank_equivalence_3,mfe_bank,0a91f1a,placement,0.442,0.000,-0.597,,,,14854,3281,bank_equivalence.rst
bank_equivalence_4,mfe_bank,c71d614,final,,,,,,,,,bank_equivalence.rst
top_place_12,kittiwake_mfe,204f1f2,placement,0.985,0.000,0.249,,,8783749,,2628,top_route.rst
bank_route_2,mfe_bank,204f1f2,final,0.548,0.000,0.110,0,0,1711531,19854,3281,bank_route.rst
top_route_4,kittiwake_mfe,204f1f2,final,0.175,0.000,0.116,17,0,8783749,24168,2628,top_route.rst
top_grt_3,kittiwake_mfe,204f1f2,global route,0.475,0.000,0.091,3,,8783749,,2628,top_route.rst
xtalk_1,kittiwake_mfe,204f1f2,crosstalk bound,-3.011,-479.206,-0.109,,,,,,crosstalk.rst
xtalk_2,kittiwake_mfe,204f1f2,crosstalk bound,-1.401,-47.959,0.081,,,,,,crosstalk.rst
xtalk_3,kittiwake_mfe,204f1f2,crosstalk bound,-0.226,-3.938,0.090,,,,,,crosstalk.rst
xtalk_4,kittiwake_mfe,204f1f2,crosstalk bound,-0.266,-0.266,0.111,,,,,,crosstalk.rst
xtalk_5,kittiwake_mfe,204f1f2,crosstalk bound,-0.213,-0.213,0.111,,,,,,crosstalk.rst
xtalk_6,kittiwake_mfe,204f1f2,crosstalk bound,-0.213,-0.213,0.111,,,,,,crosstalk.rst
bank_route_3,mfe_bank,204f1f2,final,0.567,0.000,0.106,0,0,1711531,20872,3281,bank_route.rst
top_route_5,kittiwake_mfe,204f1f2,final,0.288,0.000,0.126,13,0,8783749,23319,2628,top_route.rst
spares_base,mfe_bank,204f1f2,final,,,,,,1711531,20872,3281,spares.rst
spares_base,kittiwake_mfe,204f1f2,final,,,,,,8783749,23319,2628,spares.rst
spares_bank_1,mfe_bank,204f1f2,final,0.632,0.000,0.128,,0,1711531,21176,3293,spares.rst
spares_top_1,kittiwake_mfe,204f1f2,final,0.095,0.000,0.138,,0,8783749,23782,2642,spares.rst
spares_top_2,kittiwake_mfe,204f1f2,final,0.095,0.000,0.138,,0,8783749,23782,2642,spares.rst
bank_clk_1,mfe_bank,204f1f2,crosstalk bound,-0.317,-3.240,,,,1711531,,3281,release_1_1.rst
bank_clk_2,mfe_bank,204f1f2,crosstalk bound,-0.297,,,,,1711531,,3281,release_1_1.rst
bank_clk_3,mfe_bank,204f1f2,crosstalk bound,-0.613,-17.253,,,,1711531,,3281,release_1_1.rst
bank_clk_4,mfe_bank,204f1f2,crosstalk bound,-0.293,-10.070,,,,1711531,,3281,release_1_1.rst
xtalk_7,kittiwake_mfe,204f1f2,crosstalk bound,-0.600,-32.082,0.044,,,,,,crosstalk.rst
xtalk_8,kittiwake_mfe,204f1f2,crosstalk bound,-0.380,-1.584,0.043,,,,,,crosstalk.rst
xtalk_9,kittiwake_mfe,204f1f2,crosstalk bound,-0.642,-0.642,0.045,,,,,,crosstalk.rst
xtalk_10,kittiwake_mfe,204f1f2,crosstalk bound,-0.028,-0.028,0.036,,,,,,crosstalk.rst
xtalk_11,kittiwake_mfe,204f1f2,crosstalk bound,0.074,0.000,0.035,,,,,,crosstalk.rst
top_grt_4,kittiwake_mfe,204f1f2,global route,,,,10,,8783749,,2642,release_1_1.rst
bank_route_4,mfe_bank,204f1f2,final,0.632,0.000,0.128,0,0,1711531,21176,3293,release_1_1.rst
top_route_6,kittiwake_mfe,204f1f2,final,0.954,0.000,0.147,10,0,8783749,26366,2642,release_1_1.rst
fill_1,mfe_bank,204f1f2,fill timing,0.583,0.000,0.127,,,,,,fill_timing.rst
top_route_7,kittiwake_mfe,204f1f2,final,0.844,0.000,0.118,,0,8783749,27340,,release_1_2.rst
top_route_8,kittiwake_mfe,204f1f2,final,0.844,0.000,0.118,,0,8783749,27342,,release_1_2.rst
bank_route_5,mfe_bank,f748cee,final,0.697,0.000,0.068,,0,1620731,15792,3281,release_1_3.rst
top_route_9,kittiwake_mfe,f748cee,final,0.778,0.000,0.130,,0,8460852,28849,2642,release_1_3.rst
