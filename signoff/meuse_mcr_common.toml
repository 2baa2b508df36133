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

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# CAPTURE CLOCKS
# The locked limits name no clock for capture. The tester runs both clocks
# at the shift rate, with the shift uncertainties.
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "hclk"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.47]

# PORTS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The locked limits name no port for capture. The pattern drives and strobes
# every port within the shift budget.
[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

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

# The reset entries above hold in func only. In capture scan_mode is high, so
# the reset ports drive the flip-flop resets directly, as they do in shift.
[[crossing]]
scheme = "reset"
modes = ["capture"]
from = ["rst_n"]
to = ["u_bridge.u_reset_sync.stage"]
reason = "in capture rst_n resets the clk flip-flops directly and enters hclk only through the bridge's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["capture"]
from = ["hclk_reset_n"]
reason = "the hclk copy of ahb_hresetn still enters only the clk synchronizer, whose output scan_mode bypasses"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["ahb_hresetn"]
to = ["u_bridge.ready", "u_bridge.register_complete", "u_bridge.start_count", "u_bridge.state"]
reason = "in scan_mode ahb_hresetn resets the clk half of the bridge directly, bypassing its synchronizer; the pattern drives it on the tester cycle, and the capture constraints time its recovery and removal against clk"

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
