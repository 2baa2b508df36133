include = "signoff/meuse_mcr.limits.toml"
design = "design.json"
patience = 6

[vars]
flow = "build/flow"                # -D flow=FOLDER judges a frozen copy of the flow's outputs
stage = "6_final"                  # -D stage=3_place judges the placed database

[files]
synth = "$flow/synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/6_final.gds"

# DECKS
# The block has over 10,000 cells, so the extra rules are left out as at a
# release, because they run on one core and would take most of the run.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The scan ports run on their chain's clock in functional mode too, and
# carry half its period, which is no budget of the specification's.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# MACROS
# The flow platform's copy of this Liberty gives A_DOUT a max_capacitance of
# 6.4e-14 pF, which no driver meets, so every corner comes from the kit.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds the scan enable and the reset bypass low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave ignores the burst type and the protection signals, which AHB-Lite lets a slave do (interface document, Registers), and needs only bit 1 of htrans, because NONSEQ and SEQ both start a transfer and IDLE and BUSY neither"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_toggle", "u_bridge.acknowledge_toggle", "u_bridge.ready"]
reason = "the bridge's request toggle (four stages into clk), its acknowledge toggle and the clk half's ready flag (two stages into hclk), each through mcr_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_seq.u_sync_reset.stage", "u_bridge.u_reset_sync.stage"]
reason = "the raw rst_n enters only its clk and hclk synchronizers; in scan_mode the ports drive the resets directly"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hclk_reset_n"]
reason = "the hclk copy of ahb_hresetn enters only the clk synchronizer that builds the reset of the clk half of the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_address", "u_bridge.hold_write_data", "u_bridge.hold_write"]
reason = "held in hclk registers while the request toggle crosses; the clk copy loads under a clock gate enabled by the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["bridge_read_data"]
to = ["ahb_hrdata"]
reason = "read data held in a clk register while the acknowledge toggle crosses; the slave selects it only after the synchronized acknowledge"

# RELEASE 1.1 TARGETS
# Power on the sustained workload (test=workload) at the typical corner, and
# the setup and hold slack that release 1.1 keeps at the slow and fast
# corners (Meuse-MCR specification, Flow settings). These are the project's
# own targets and are not locked.
[[goal]]
figure = "power_mw"
max = 53.0

[[goal]]
figure = "clock_power_mw"
max = 12.0

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.05

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.05
