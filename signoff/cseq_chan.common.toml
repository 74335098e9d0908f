# Modes, port budgets, scan, crossings and coverage of the partition, for release 1.0's layout and the ECO's

[[mode]]
name = "func"
sdc = ["constraints/cseq_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cseq_chan.shift.sdc"]

# Clock ports, driven by the last buffer of the top's trunk
[[timing.port]]
name = ["ch_clk", "core_clk", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

# North edge in core_clk, registered on both sides, with half the period on each side
[[timing.port]]
name = ["core_rst_sync", "slot*", "rsv_*", "act*", "trr*", "ref_tick*", "cfg_*", "pd_state", "evt_*", "scan_in*", "scan_out*"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
modes = ["func"]

# Shift: the chain ports get two fifths of the shift period each way
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
modes = ["shift"]

# Shift: the functional ports keep their functional budgets against scan_clk
[[timing.port]]
name = "phy_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
modes = ["shift"]

[[timing.port]]
name = ["core_rst_sync", "slot*", "rsv_*", "act*", "trr*", "ref_tick*", "cfg_*", "pd_state", "evt_*"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
modes = ["shift"]

# Every data port: a BUFx2 of the neighbor drives it, and it sees 5 fF of wire and pin
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches where a scan chain leaves one clock tree for another"

# The SRAM sits in the top's trackers, which the partition's bench simulates
# around it, so the bench needs the SRAM's model
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macro/fakeram7_256x32.sv"]

# Clock domain crossings between ch_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_col_queue0.read_gray", "u_col_queue0.write_gray", "u_col_queue1.read_gray", "u_col_queue1.write_gray",
        "u_row_queue0.read_gray", "u_row_queue0.write_gray", "u_row_queue1.read_gray", "u_row_queue1.write_gray",
        "u_phy_in.count_col_drop", "u_phy_in.count_col_par", "u_phy_in.count_row_drop", "u_phy_in.count_row_par",
        "u_pd.pd_state", "u_pd.ref_mark", "u_phy_in.pdx_request"]
reason = "Gray-coded queue pointers and event counts, and the power-down state, refresh mark and power-down exit request, which are levels; each bit enters a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_col_queue0.storage", "u_col_queue1.storage", "u_row_queue0.storage", "u_row_queue1.storage"]
reason = "a queue entry is written at the ch_clk edge that moves the write pointer past it, and core_clk reads it only below the write pointer that has passed both synchronizer stages, so the entry has settled for at least one core_clk cycle beyond its 1111 ps bound"

[[crossing]]
scheme = "reset"
from = ["ch_rst_n"]
to = ["u_clk_rst.u_ch_rst.stage1", "u_clk_rst.u_ch_rst.stage2", "u_clk_rst.u_ch_rst_core.stage1", "u_clk_rst.u_ch_rst_core.stage2"]
reason = "ch_rst_n is asserted asynchronously and released through a reset synchronizer in each clock"

[[crossing]]
scheme = "reset"
from = ["u_pd.core_rst"]
reason = "the core reset is seen in ch_clk through a reset synchronizer, so that the PHY port refuses words while the core side is in reset"

# Branches that no legal input reaches
[[coverage.exclude]]
module = "chan_pd_ctrl"
text = ["(trfc < 8'd2) ? 8'd0"]
reason = "tRFC is at least 8 in its legal range, so the tRFC copy of a refresh never takes the guard for values below 2"

[[coverage.exclude]]
module = "chan_rsv_client"
text = ["chain_after_write[7] ? 7'd127"]
reason = "the bound after a write is at most tRCD (63) plus tCCD (7) for each of the 8 pipeline entries, below 128, so the clamp never acts"
