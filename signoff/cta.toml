include = "signoff/cta.limits.toml"
design = "design.json"
# About 80,000 cells and 4 mm2 of die, so every tool gets three times its usual time.
patience = 3

[files]
synth = "build/cta/1_synth.v"
odb = "build/cta/6_final.odb"
gds = "build/cta/6_final.gds"

# DECKS
# A release leaves the kit's extra rule sets out above 10,000 cells, and on this die two of them ran for over an
# hour each (runs/route-1), so every run leaves them out as the release does.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cta_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cta_shift.sdc"]

# PORT BUDGETS
# The specification's choice for ports that its limits leave open: a quarter of the clock period each way, for
# the scan pins in both modes and for the functional pins while shifting.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "map_*", "trk_*", "alert_*", "psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become mux-D scan flops at the floorplan and are stitched by placement into eight chains after global placement, which replaces the RTL tie of the scan outputs"

[[allow]]
what = "unread_input"
names = ["map_data[25]", "map_data[26]", "map_data[27]", "map_data[28]", "map_data[29]", "map_data[30]", "map_data[31]"]
reason = "flag bits 25 to 31 of a map cell belong to the DSP and are ignored"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are word aligned, so the two low byte-address bits are ignored"

[[allow]]
what = "unread_input"
names = ["pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register is wider than 24 bits, so write data bits 31:24 are unused"

# CROSSINGS
# With test_mode high in shift, the port resets drive every flop directly.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive while shifting"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "outside resets, asserted asynchronously and released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_q", "u_apb.acknowledge_q", "u_apb.core_ready_q"]
reason = "four-phase request and acknowledge levels and the core's ready state between pclk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.write_q", "u_apb.address_q", "u_apb.write_data_q", "u_apb.response_data_q", "u_apb.response_error_q"]
reason = "request and response payloads, held from a cycle before their flag rises until the next transfer"
