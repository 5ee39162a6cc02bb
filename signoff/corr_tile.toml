include = "signoff/corr_tile.limits.toml"
design = "designs/corr_tile.json"

[files]
synth = "build/corr_tile/synth.v"
odb = "build/corr_tile/final.odb"
gds = "build/corr_tile/final.gds"

# The bench tests the tile where it stands, through the top level, whose
# memories need their models.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/corr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_tile.shift.sdc"]

[timing]
max_fanout = 8

# Port budgets, derived from the top level's data flow in the integration
# notes on constraints. The first entry that matches binds.

# Column bus from the west neighbour's column register. The negative minimum
# makes the tile's own flow add the delay that covers 0.6 ns of tile-to-tile skew.
[[timing.port]]
name = ["col_in"]
input_ns = [-0.5, 3.8]

# Column register to the east neighbour's column register.
[[timing.port]]
name = ["col_out"]
modes = ["func"]
output_ns = [0.0, 3.8]

# Row samples, coefficient load and dump shift from corridor registers.
[[timing.port]]
name = ["row_in", "eqc_*", "dmp_shift"]
modes = ["func"]
input_ns = [0.0, 2.0]

# Dump word to a corridor register.
[[timing.port]]
name = ["dmp_data"]
modes = ["func"]
output_ns = [0.0, 2.0]

# Core reset, synchronized at the top level and fanned out along the corridor.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.5]

# Scan and test ports in functional mode, as at the top level.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Scan shift: the top level's quarter period plus routing to its scan pins.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# The flow replaces the flip-flops with scan flip-flops and stitches the two
# chains after synthesis, so the netlists agree with the RTL only with scan off.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops and both chains are inserted by the flow after synthesis"

# The tile has no reset synchronizer to bypass, so nothing reads test_mode.
# The port is kept so that the tile's scan interface matches the top level's.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's reset arrives already synchronized, so it has no reset bypass for test_mode to select"

# Release 1.1 targets against release 1.0 (run record 11): no more cells
# than its 19,889 plus the 300 spare cells that release 1.1 adds, less cell
# area with the spares, and no more power in the sustained workload.
[[goal]]
figure = "placed_cells"
max = 20189

[[goal]]
figure = "cell_area_um2"
max = 304182

[[goal]]
figure = "power_mw"
max = 24.504
