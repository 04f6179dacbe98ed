include = "signoff/sgm_pair.limits.toml"
design = "designs/sgm_pair.json"

[files]
synth = "build/orfs/results/ihp-sg13g2/sgm_pair/base/1_synth.v"
odb = "build/orfs/results/ihp-sg13g2/sgm_pair/base/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/sgm_pair/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sgm_pair/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/sgm_pair/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgm_pair/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "raw core reset, released through the partition's own reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
