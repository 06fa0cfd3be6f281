# scripts/area_by_class.tcl (make area) on rel13b's databases: cells and um2 of each class, per revision and stage
class,base_3_place_cells,base_3_place_um2,base_4_cts_cells,base_4_cts_um2,base_5_grt_cells,base_5_grt_um2,base_5_route_cells,base_5_route_um2,base_6_final_cells,base_6_final_um2,drop_3_place_cells,drop_3_place_um2,drop_4_cts_cells,drop_4_cts_um2,drop_5_grt_cells,drop_5_grt_um2,drop_5_route_cells,drop_5_route_um2,drop_6_final_cells,drop_6_final_um2,drop_eco_cells,drop_eco_um2
spares,608,7032.61,608,7032.61,608,7032.61,608,7032.61,608,7032.61,608,7032.61,608,7032.61,608,7032.61,608,7032.61,608,7032.61,608,7032.61
flops,7091,450306.86,7091,450308.68,7091,450315.94,7091,450315.94,7091,450317.75,7812,496091.43,7812,496098.69,7812,496129.54,7812,496129.54,7812,496129.54,7812,496129.54
u_chanpower_logic,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,2258,20177.94,2258,20272.29,2258,20488.20,2258,20488.20,2258,20488.20,2258,20488.20
other_logic,34503,302574.79,34503,302600.19,34503,303013.87,34503,303013.87,34503,303057.42,35019,308729.23,35019,308785.48,35019,309313.47,35019,309313.47,35019,309313.47,35019,309317.10
clock_gates,68,2097.45,927,28593.13,927,28593.13,927,28593.13,927,28593.13,87,2683.50,985,30382.13,985,30382.13,985,30382.13,985,30382.13,985,30382.13
gate_buffers,0,0.00,927,21865.33,927,21865.33,927,21865.33,927,21865.33,0,0.00,985,23233.39,985,23233.39,985,23233.39,985,23233.39,985,23233.39
clock_tree_buffers,0,0.00,1106,22522.15,1106,22522.15,1106,22522.15,1107,22545.73,0,0.00,1176,24156.92,1176,24156.92,1176,24156.92,1189,24463.56,1189,24463.56
hold_cells,0,0.00,682,9899.37,799,11597.64,799,11597.64,868,12591.94,0,0.00,895,12991.10,1115,16184.45,1115,16184.45,1220,17425.50,1256,17948.04
repair_buffers,5588,42600.30,6596,58011.81,6758,61626.10,6758,61626.10,6949,65902.64,6280,48457.18,7273,63718.10,7531,68789.35,7531,68789.35,7803,74853.07,7803,74854.89
eco_buffers,0,0.00,0,0.00,0,0.00,0,0.00,39,593.31,0,0.00,0,0.00,0,0.00,0,0.00,37,537.06,47,772.93
diodes,0,0.00,0,0.00,961,5230.92,977,5318.01,1011,5503.08,0,0.00,0,0.00,971,5285.35,987,5372.44,1044,5682.70,1044,5682.70
ties,1076,7809.18,1076,7809.18,1076,7809.18,1076,7809.18,1076,7809.18,1079,7830.95,1079,7830.95,1079,7830.95,1079,7830.95,1086,7881.75,1086,7881.75
fill_tap_decap_excluded,0,0.00,0,0.00,0,0.00,0,0.00,80165,684732.79,0,0.00,0,0.00,0,0.00,0,0.00,74822,593121.92,74772,592358.05
total_std_cells,48934,812421.19,53516,908642.45,54756,919606.87,54772,919693.96,55106,925812.12,53143,891002.85,58090,994501.67,59539,1008826.36,59555,1008913.45,60046,1017422.99,60092,1018186.85
utilization_pct,,44.594,,49.876,,50.478,,50.483,,50.819,,48.908,,54.589,,55.375,,55.380,,55.847,,55.889
macros,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85
core_area,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40
info_u_chanpower_shared_logic_in_other_logic,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,790,6207.06,790,6212.51,790,6274.20,790,6274.20,790,6274.20,790,6274.20
resized_vs_synthesis,34,130.64,41,156.04,138,569.72,138,569.72,147,613.27,34,137.89,69,288.49,242,1032.39,242,1032.39,242,1032.39,243,1036.02
scan_replaced_vs_synthesis,7090,102947.24,7090,102949.06,7090,102956.31,7090,102956.31,7090,102958.13,7811,113410.89,7811,113418.14,7811,113448.99,7811,113448.99,7811,113448.99,7811,113448.99
other_master_change_vs_synthesis,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00
synthesized_names_kept_of_all,41677,41687,41677,41687,41677,41687,41677,41687,41677,41687,45191,45201,45191,45201,45191,45201,45191,45201,45191,45201,45191,45201
