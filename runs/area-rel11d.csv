# scripts/area_by_class.tcl (make area) on rel11d's databases: cells and um2 of each class, per revision and stage
class,base_3_place_cells,base_3_place_um2,base_4_cts_cells,base_4_cts_um2,base_5_grt_cells,base_5_grt_um2,base_5_route_cells,base_5_route_um2,base_6_final_cells,base_6_final_um2,drop_3_place_cells,drop_3_place_um2,drop_4_cts_cells,drop_4_cts_um2,drop_5_grt_cells,drop_5_grt_um2,drop_5_route_cells,drop_5_route_um2,drop_6_final_cells,drop_6_final_um2,drop_eco_cells,drop_eco_um2
flops,7091,450305.05,7091,450305.05,7091,450314.12,7091,450314.12,7091,450314.12,7812,496093.25,7812,496102.32,7812,496142.24,7812,496142.24,7812,496144.05,7812,496144.05
u_chanpower_logic,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,2258,20177.94,2258,20241.45,2258,20421.07,2258,20421.07,2258,20421.07,2258,20421.07
other_logic,34503,302560.27,34503,302607.45,34503,302787.07,34503,302787.07,34503,302794.33,35019,308729.23,35019,308807.25,35019,309240.89,35019,309240.89,35019,309262.67,35019,309262.67
clock_gates,68,2097.45,1683,51911.80,1683,51911.80,1683,51911.80,1683,51911.80,87,2683.50,946,29179.18,946,29179.18,946,29179.18,946,29179.18,946,29179.18
gate_buffers,0,0.00,1683,24429.08,1683,24429.08,1683,24429.08,1683,24429.08,0,0.00,946,22313.49,946,22313.49,946,22313.49,946,22313.49,946,22313.49
clock_tree_buffers,0,0.00,1317,27549.85,1317,27549.85,1317,27549.85,1333,27927.24,0,0.00,1156,23735.98,1156,23735.98,1156,23735.98,1166,23971.85,1166,23971.85
hold_cells,0,0.00,743,10784.79,839,12178.25,839,12178.25,881,12446.78,0,0.00,919,13339.47,1250,18144.00,1250,18144.00,1319,18906.05,1330,19065.72
repair_buffers,5640,43398.63,6915,60720.71,7057,63634.64,7057,63634.64,7248,67845.86,6284,48214.05,7261,63422.35,7508,67952.91,7508,67952.91,7729,72877.19,7729,72877.19
eco_buffers,0,0.00,0,0.00,0,0.00,0,0.00,45,653.18,0,0.00,0,0.00,0,0.00,0,0.00,32,464.49,33,488.07
diodes,0,0.00,0,0.00,124,674.96,147,800.15,172,936.23,0,0.00,0,0.00,163,887.24,192,1045.09,238,1295.48,238,1295.48
ties,1076,7809.18,1076,7809.18,1076,7809.18,1076,7809.18,1076,7809.18,1079,7830.95,1079,7830.95,1079,7830.95,1079,7830.95,1079,7830.95,1079,7830.95
fill_tap_decap_excluded,0,0.00,0,0.00,0,0.00,0,0.00,76565,663477.09,0,0.00,0,0.00,0,0.00,0,0.00,74799,607878.43,74789,607695.18
total_std_cells,48378,806170.58,55011,936117.91,55373,941288.95,55396,941414.14,55715,947067.81,52539,883728.92,57396,984972.44,58137,995847.96,58166,996005.81,58544,1002666.47,58556,1002849.72
utilization_pct,,44.251,,51.384,,51.668,,51.675,,51.985,,48.509,,54.066,,54.663,,54.672,,55.037,,55.047
macros,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85,16,1238235.85
core_area,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40,,3060036.40
info_u_chanpower_shared_logic_in_other_logic,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,790,6207.06,790,6210.69,790,6236.09,790,6236.09,790,6236.09,790,6236.09
resized_vs_synthesis,32,116.12,43,163.30,87,342.92,87,342.92,89,350.18,34,137.89,65,279.42,212,892.68,212,892.68,216,914.46,216,914.46
scan_replaced_vs_synthesis,7090,102945.43,7090,102945.43,7090,102954.50,7090,102954.50,7090,102954.50,7811,113412.70,7811,113421.77,7811,113461.69,7811,113461.69,7811,113463.50,7811,113463.50
other_master_change_vs_synthesis,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00,0,0.00
synthesized_names_kept_of_all,41677,41687,41677,41687,41677,41687,41677,41687,41677,41687,45191,45201,45191,45201,45191,45201,45191,45201,45191,45201,45191,45201
