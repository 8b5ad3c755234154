include = ["signoff/vshader.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/vshader/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/vshader/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/vshader/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vshader_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vshader_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; the RTL ties scan_out low"

[power]
workload = "test=workload"

# Register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.ack_level"]
reason = "request and acknowledge levels of the register port's four-phase handshake, each into a sync_2ff"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func"]
reason = "scan_out carries the last flop of each chain, and chain 7 ends in the register domain; nothing reads scan_out outside scan shift, where both clocks come from one source"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_address", "u_reg_port.held_write", "u_reg_port.held_data", "u_reg_port.response"]
reason = "held request and read data, loaded only when a request is taken or completed and stable until the other domain's synchronized level moves"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each into its domain's two-flop reset_sync"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch between the core flops and the register-domain tail of scan chain 7"

# Design rule decks
# The kit's extra rules are left out, as a release of a block of over 10,000 cells leaves them out.
# On the first routed layout they had run 42 minutes without ending.
[decks]
extra_rules = false
