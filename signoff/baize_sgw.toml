include = "signoff/baize_sgw.limits.toml"
design = "design.json"
# A flat block of 106,000 cells: every tool gets three times its usual time.
patience = 3

[files]
synth = "build/baize_sgw/synth/baize_sgw.v"
def = "build/baize_sgw/final/baize_sgw.def"
gds = "build/baize_sgw/final/baize_sgw.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# PORTS
# The specification gives budgets for the functional ports in func mode. The entries below cover the
# clock, reset and scan ports and the shift mode, with the values that the SDCs use.
[[timing.port]]
name = ["core_clk", "hclk", "core_rst_n", "ahb_hresetn", "scan_en", "test_mode"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 1.923]
output_ns = [0.0, 1.923]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["ing_*"]
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["egr_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains, and the RTL ties scan_out low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave ignores burst and protection as the specification allows, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "u_core_reset_sync samples the core reset as data on two flops, and only its output resets the core_clk flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request"]
reason = "four-phase request from hclk, held until its acknowledge comes back"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.acknowledge"]
reason = "four-phase acknowledge from core_clk, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
reason = "core-in-reset level for the AHB side on two flops without reset, which follow it through an AHB reset, and the level lasts at least the core reset's minimum length"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_write", "u_cdc.held_addr", "u_cdc.held_wdata"]
reason = "loaded with the request's rise and held until its acknowledge is seen, so the core side takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.result"]
reason = "written before the acknowledge rises and held until the request falls, so the AHB side takes it on the synchronized acknowledge"

# POWER
[power]
workload = "test=workload"
# Sustained traffic only: from the core_clk edge that takes the first ingress beat to one period
# after the edge that takes the last egress beat, the 4,079 cycles that lane_ops_pct counts. The
# run loads 844 table words over AHB before that. make power-window checks these times.
from_ns = 107768.766
to_ns = 139144.434

# GOALS
# Release 1.4 is to draw 80% of release 1.3's 184.98 mW in the window, and to give the chip back the
# static IR drop of release 1.2 (0.149% on VDD and 0.132% on VSS), on which its grid was built. The
# drop is one figure, the worse rail's, so it is held to the lower of the two.
[[goal]]
figure = "power_mw"
max = 147.98

[[goal]]
figure = "ir_drop_pct"
max = 0.132

# DECKS
# The kit's extra rules run on one core a deck and take over an hour at this size. A release of
# over 10,000 cells leaves them out as well, so they are run once by hand on the release GDS.
[decks]
extra_rules = false
