include = "signoff/vshader.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/vshader/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/vshader/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/vshader/base/6_final.gds"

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
