include = "signoff/yerres_sgm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/yerres_sgm/results/ihp-sg13g2/yerres_sgm/base/1_2_yosys.v"
odb = "build/yerres_sgm/results/ihp-sg13g2/yerres_sgm/base/6_final.odb"
gds = "build/yerres_sgm/results/ihp-sg13g2/yerres_sgm/base/6_final_filled.gds"

# the main rules, as a release of a die this size runs them
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "sgm_pair"
lef = "build/views/sgm_pair.lef"
gds = "build/views/sgm_pair.gds"
lib = { slow = "build/views/sgm_pair_slow.lib", typical = "build/views/sgm_pair_typ.lib", fast = "build/views/sgm_pair_fast.lib" }

# peak power: a set drains at full rate while all four pairs stream
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

# supply: six TopMetal2 taps per rail spread along the length, on the
# middle straps of each rail
sources.VDD = [["TopMetal2", 663.4, 537.56], ["TopMetal2", 1971.1, 537.56], ["TopMetal2", 3278.8, 537.56], ["TopMetal2", 4586.5, 537.56], ["TopMetal2", 5894.2, 537.56], ["TopMetal2", 7201.8, 537.56]]
sources.VSS = [["TopMetal2", 663.4, 567.56], ["TopMetal2", 1971.1, 567.56], ["TopMetal2", 3278.8, 567.56], ["TopMetal2", 4586.5, 567.56], ["TopMetal2", 5894.2, 567.56], ["TopMetal2", 7201.8, 567.56]]

# memory faults put into the macros' models: stuck cells in every macro,
# coupling faults that only the descending elements find, and BIST from the
# pin at the core's release
[[extra_bench]]
top = "yerres_sgm_bist_tb"
files = ["tb/memory_fault.sv", "tb/yerres_sgm_bist_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stuck", "+test=coupling", "+test=start"]

# ports beyond the specification's budgets: drivers and loads everywhere,
# the same budgets in the test modes, scan and BIST status at half a period
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pix*"
modes = ["bist", "shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "m_axis_*"
modes = ["bist", "shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_out*", "bist_done", "bist_pass"]
output_pct = [0, 50]

[[mode]]
name = "func"
sdc = ["constraints/yerres_sgm_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/yerres_sgm_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yerres_sgm_shift.sdc"]

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_pair0.rst_n", "u_pair1.rst_n", "u_pair2.rst_n", "u_pair3.rst_n"]
reason = "each partition releases the raw reset through its own reset synchronizer, which the partition's own crossings check judges"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "raw resets, each released through a reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "an outside pin, asynchronous by the specification"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the slave starts an access in the setup phase that psel opens and holds pready low until it completes; an assertion checks that the access phase follows"

[[crossing]]
scheme = "synchroniser"
from = ["u_access_crossing.request", "u_access_crossing.acknowledge"]
reason = "four-phase handshake between pclk and clk, each side through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
stages = 4
reason = "the core reset seen in pclk: it clears a reset synchronizer that holds it until two pclk edges after its release, and a two-flop synchronizer, that one's only load, hands it to the pclk logic, so the assertion too arrives at a pclk edge"

[[crossing]]
scheme = "qualified"
from = ["access_address", "access_write", "access_write_data"]
reason = "held by the APB side from request to acknowledge; clk captures them on the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_access_crossing.hold_error", "u_access_crossing.hold_read_data"]
to = ["pslverr", "prdata"]
reason = "held in clk from the acknowledge until the next request; pclk presents them only after the synchronized acknowledge, so they are stable for the whole APB access phase"
