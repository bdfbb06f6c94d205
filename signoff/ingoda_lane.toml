include = "signoff/ingoda_lane.limits.toml"
design = "designs/ingoda_lane.json"

[files]
synth = "build/ingoda_lane/results/ihp-sg13g2/ingoda_lane/base/1_2_yosys.v"
odb = "build/ingoda_lane/results/ihp-sg13g2/ingoda_lane/base/6_final.odb"
gds = "build/ingoda_lane/results/ihp-sg13g2/ingoda_lane/base/6_final.gds"

# Corners, with the pads' Liberty for the chip RTL that the bench runs
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ingoda_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ingoda_lane/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ingoda_lane/bist.sdc"]

# Port budgets, shared with the chip: 65% of the period outside the lane
[[timing.port]]
name = "*"
input_pct = [0, 65]
output_pct = [0, 65]
driver = "sg13g2_buf_4"
load_ff = 20

# Attribute copy
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_1p_512x64.sv"]

# FIFO memories of the chip around the lane, for the bench
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/sram_2p_512x32.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the lane's eight scan segments after placement, and scan_out is tied low in the RTL"
