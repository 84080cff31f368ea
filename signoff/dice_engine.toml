include = "signoff/dice_engine.limits.toml"
design = "design.json"

[files]
synth = "build/dice_engine/1_synth.v"
odb = "build/dice_engine/6_final.odb"
gds = "build/dice_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/dice_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/dice_engine_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/dice_engine_bist.sdc"]

# Scan ports outside shift are held constant by case analysis and keep the
# shift budget.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Clocks and asynchronous resets have no budget, only a driver.
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tck"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "trst_n"
driver = "BUFx2_ASAP7_75t_R"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# Views of the hardened gather partition, written by its own flow.
[[macro]]
name = "dice_gather"
lef = "build/dice_gather/views/dice_gather.lef"
gds = "build/dice_gather/6_final.gds"
lib = { slow = "build/dice_gather/views/dice_gather_SS.lib", typical = "build/dice_gather/views/dice_gather_TT.lib", fast = "build/dice_gather/views/dice_gather_FF.lib" }

[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the placed database"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asynchronous assertion, release synchronised by dice_reset_sync"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TAP reset: it clears every TAP register directly, and with TMS at 1 across the release the controller stays in Test-Logic-Reset, where every TAP register holds its reset value"

# BIST handshake between tck and core_clk. The routed netlist, where the
# crossings are searched, names each register NAME_reg.
[[crossing]]
scheme = "synchroniser"
from = ["bist_request_level_reg"]
reason = "BIST request level, through dice_sync in dice_mbist"

[[crossing]]
scheme = "synchroniser"
from = ["bist_done_reg"]
reason = "BIST done flag, through dice_sync in dice_tap"

[[crossing]]
scheme = "qualified"
from = ["bist_fail[*]_reg"]
reason = "fail map, held stable from before done rises and loaded once at the TCK edge at which the synchronised done rises"
