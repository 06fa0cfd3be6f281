# scripts/area_by_class.tcl on release2's databases: cells and um2 of each class, per revision and stage
class,base_place_cells,base_place_um2,base_tree_cells,base_tree_um2,base_grt_cells,base_grt_um2,base_route_cells,base_route_um2,base_final_cells,base_final_um2,drop_place_cells,drop_place_um2,drop_tree_cells,drop_tree_um2,drop_grt_cells,drop_grt_um2,drop_route_cells,drop_route_um2,drop_final_cells,drop_final_um2,drop_eco_cells,drop_eco_um2
flops,7091,450305.05,7091,450305.05,7091,450314.12,7091,450314.12,7091,450314.12,7812,496093.25,7812,496102.32,7812,496127.72,7812,496127.72,7812,496129.54,7812,496129.54
u_chanpower_logic,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,2258,20177.94,2258,20225.12,2258,20451.92,2258,20451.92,2258,20451.92,2258,20451.92
other_logic,34503,302560.27,34503,302607.45,34503,302787.07,34503,302787.07,34503,302794.33,35019,308729.23,35019,308816.32,35019,309275.37,35019,309275.37,35019,309302.58,35019,309306.21
clock_gates,68,2097.45,1683,51911.80,1683,51911.80,1683,51911.80,1683,51911.80,87,2683.50,1809,55798.24,1809,55798.24,1809,55798.24,1809,55798.24,1809,55798.24
gate_buffers,0,0.00,1683,24429.08,1683,24429.08,1683,24429.08,1683,24429.08,0,0.00,1809,26258.00,1809,26258.00,1809,26258.00,1809,26258.00,1809,26258.00
clock_tree_buffers,0,0.00,1317,27549.85,1317,27549.85,1317,27549.85,1333,27927.24,0,0.00,1380,28480.64,1380,28480.64,1380,28480.64,1390,28716.51,1390,28716.51
hold_cells,0,0.00,743,10784.79,839,12178.25,839,12178.25,881,12446.78,0,0.00,1048,15211.93,1145,16619.90,1145,16619.90,1213,17352.92,1215,17381.95
repair_buffers,5640,43398.63,6915,60720.71,7057,63634.64,7057,63634.64,7248,67845.86,6284,48214.05,7574,65429.08,7807,69734.65,7807,69734.65,8040,74729.69,8040,74736.95
eco_buffers,0,0.00,0,0.00,0,0.00,0,0.00,45,653.18,0,0.00,0,0.00,0,0.00,0,0.00,36,522.55,40,616.90
diodes,0,0.00,0,0.00,124,674.96,147,800.15,172,936.23,0,0.00,0,0.00,157,854.58,217,1181.17,299,1627.52,303,1649.29
ties,1076,7809.18,1076,7809.18,1076,7809.18,1076,7809.18,1076,7809.18,1079,7830.95,1079,7830.95,1079,7830.95,1079,7830.95,1086,7881.75,1086,7881.75
fill_tap_decap_excluded,0,0.00,0,0.00,0,0.00,0,0.00,76565,663477.09,0,0.00,0,0.00,0,0.00,0,0.00,71981,571773.69,71971,571617.65
total_std_cells,48378,806170.58,55011,936117.91,55373,941288.95,55396,941414.14,55715,947067.81,52539,883728.92,59788,1024152.60,60275,1031431.97,60335,1031758.56,60771,1038771.22,60781,1038927.25
utilization_pct,,44.251,,51.384,,51.668,,51.675,,51.985,,48.509,,56.217,,56.616,,56.634,,57.019,,57.027
macros,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85
core_area,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40
info_u_chanpower_shared_logic_in_other_logic,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,790,6207.06,790,6217.95,790,6248.79,790,6248.79,790,6248.79,790,6248.79
resized_vs_synthesis,32,116.12,43,163.30,87,342.92,87,342.92,89,350.18,34,137.89,63,272.16,219,958.00,219,958.00,224,985.22,225,988.85
scan_replaced_vs_synthesis,7090,102945.43,7090,102945.43,7090,102954.50,7090,102954.50,7090,102954.50,7811,113412.70,7811,113421.77,7811,113447.17,7811,113447.17,7811,113448.99,7811,113448.99
other_master_change_vs_synthesis,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00
synthesized_names_kept_of_all,41677,41687,41677,41687,41677,41687,41677,41687,41677,41687,45191,45201,45191,45201,45191,45201,45191,45201,45191,45201,45191,45201
