include = "signoff/hakone_corr.limits.toml"
design = "design.json"

# The top is four times the tile, with three SRAMs of its own, so every
# tool gets four times its usual time.
patience = 4

[files]
synth = "build/hakone_corr/synth.v"
odb = "build/hakone_corr/final.odb"
gds = "build/hakone_corr/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "corr_tile"
lef = "build/corr_tile/views/corr_tile.lef"
gds = "build/corr_tile/final.gds"
lib = { slow = "build/corr_tile/views/corr_tile_slow.lib", typical = "build/corr_tile/views/corr_tile_typ.lib", fast = "build/corr_tile/views/corr_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/hakone_corr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hakone_corr.shift.sdc"]

[timing]
max_fanout = 8

# Register-port handshake. Registers go by their names in the netlist, which
# keeps each flip-flop's output net as the start of its instance name.
[[crossing]]
scheme = "synchroniser"
from = ["front_request*"]
to = ["u_reg_core.u_req_sync.stage1*"]
reason = "the register-port request enters clk through the two-flop synchronizer u_reg_core.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["core_ack*"]
to = ["u_reg_front.u_ack_sync.stage1*"]
reason = "the acknowledge returns to reg_clk through the two-flop synchronizer u_reg_front.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["front_write*", "front_address*", "front_wdata*"]
reason = "write flag, address and data are held by the four-phase handshake and taken only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core_rdata*"]
reason = "read data are held while the acknowledge is up and taken only after the synchronized acknowledge"

# Resets are asserted asynchronously and released through u_rst_core,
# u_rst_reg and u_rst_reg_core.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is released through its own two-flop reset synchronizer in every domain that it clears; in clk the assertion is resampled by the same synchronizer, so that logic fed by a cleared register changes only at a clk edge (tests/reset_edges asserts this for the register-port handshake), and ro_valid, the one register there that clears at once, reaches only registers that the core reset clears two edges later; in reg_clk the front end clears at once, and the fields that it holds without reset are loaded whole by the next request before the core takes them"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode passes both reset pins around their synchronizers, and the tester holds them inactive while it shifts"

# The flow replaces the flip-flops with scan flip-flops and stitches the
# twelve chains after synthesis, so the netlists agree with the RTL only with scan off.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops and the top level's chains are inserted by the flow after synthesis"

# The frame counter's upper bits need over 1,024 frames, about a million
# cycles, which is too long for the netlist simulations of the main bench.
[[extra_bench]]
top = "hakone_tb"
files = ["tb/hakone_model.sv", "tb/hakone_tb.sv"]
plusargs = ["+test=frames"]

[[coverage.exclude]]
module = "hk_fold_accumulate"
text = ["if (sum_re > SUM_MAX)", "else if (sum_re < SUM_MIN)", "if (sum_im > SUM_MAX)", "else if (sum_im < SUM_MIN)"]
reason = "a corrected dump is at most 401,408 in each part and an integration holds at most 255 dumps, 102,359,040 in all, so no visibility word can pass 32 bits"

[[coverage.exclude]]
module = "hk_reg_core"
text = ["default: begin"]
reason = "only the three unused codes of the handshake state lead to the default arm, and no input produces them"

# Release 1.1 targets against release 1.0 (run record 11): cells at most 40,000,
# spares included, less cell area, and no more power in the sustained workload.
[[goal]]
figure = "placed_cells"
max = 40000

[[goal]]
figure = "cell_area_um2"
max = 813464

[[goal]]
figure = "power_mw"
max = 137.863
