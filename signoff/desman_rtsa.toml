include = ["signoff/desman_rtsa.limits.toml", "signoff/desman_rtsa.power.toml"]
name = "desman_rtsa-$variant"
design = "design.json"

[vars]
variant = "base"
stdcell_lib = "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"

# Standard-cell Liberty: the kit's own files, which synthesis, the flow, its repairs and the hand-off models read
# (flow/config.tcl, from PDK_ROOT; make passes the same folder as stdcell_lib). Sign-off's default corners read
# an older copy of the same library (revision 0.1.3 against the kit's 0.1.4), on which the drop's worst setup path
# read 0.14 ns more slack than the flow's own timing.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$stdcell_lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$stdcell_lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$stdcell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "the lockup latch between the hclk and clk_core parts of scan chain 6, open while the hclk-domain clock is low"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes every beat of a burst as a single transfer and grants every protection level, as the interface specification states; HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.stage1_reg", "u_reset_sync.stage2_reg"]
modes = ["func"]
reason = "the asynchronous core reset, asserted at once and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge_reg", "u_bridge.core_alive_reg", "u_bridge.request_reg", "u_regs.irq_core_reg"]
reason = "the bridge's four-phase request and acknowledge, the core's reset state and the interrupt, each through rtsa_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.address_hold_reg", "u_bridge.wdata_hold_reg", "u_bridge.write_hold_reg"]
reason = "address, write data and direction are held in hclk while the request crosses; the core samples them only after its request synchronizer has risen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_hold_reg", "u_bridge.error_hold_reg"]
reason = "read data and response are held in clk_core while the acknowledge crosses; the slave samples them only after its acknowledge synchronizer has risen"
