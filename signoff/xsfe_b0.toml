include = ["signoff/xsfe.limits.toml", "signoff/power_sources.toml"]
design = "eco/design_b0.json"
patience = 3

# B0: the metal-only respin of A0's routed layout, in its own build folder, with the patched sources that
# make b0-sources copies there
[vars]
layout = "build/b0"
a0 = "build/xsfe"

[files]
synth = "$layout/synth/xsfe.v"
def = "$layout/final.def"
gds = "$layout/xsfe.gds"

# from A0's final layout only the signal layers may change, Metal1 to Metal5 and Via1 to Via4; the grid's
# TopMetal1 and its vias stay
[frozen]
start = "$a0/final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "ports", "outline"]
layers = ["TopVia1", "TopMetal1"]

[[mode]]
name = "func"
sdc = ["constraints/xsfe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xsfe.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the kit's extra DRC rules run on one core each, and a release of over 10,000 cells leaves them out
[decks]
extra_rules = false

# clock and reset inputs come from the chip's buffers, as the data ports do
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ring handshake levels, each into a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_request", "u_regs.core_acknowledge", "u_regs.armed"]
reason = "four-phase request, acknowledge and core-ready levels"

# held fields, stable while the synchronized request or acknowledge that qualifies them is high
[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_address", "u_ring.ring_write", "u_ring.ring_write_data", "u_regs.core_read_data"]
reason = "command, address and write data are held from before the request rises; read data from before the acknowledge rises"

# raw resets into their synchronizers in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous resets released through reset_sync"

# in shift mode the raw resets reach the flops past the synchronizers
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers; resets are held static during shift"

# in shift the reset synchronizers are bypassed, so the held fields' qualifier follows the raw reset there; the
# scan test captures no ring access, and the fields are qualified as above in func
[[crossing]]
scheme = "other"
from = ["u_ring.ring_address", "u_ring.ring_write", "u_ring.ring_write_data"]
modes = ["shift"]
reason = "scan capture moves no ring access; with scan_mode at 1 the qualifying request follows the raw reset"

# planted faults of A0 in each unit's control logic, which make b0-sources aims at the patched copy of the
# RTL; the bench must catch each
[[fault]]
patch = "build/b0/faults/status_clear.patch"
fails = "bench"

[[fault]]
patch = "build/b0/faults/resume_notice.patch"
fails = "bench"

[[fault]]
patch = "build/b0/faults/line_above.patch"
fails = "bench"

[[fault]]
patch = "build/b0/faults/levels.patch"
fails = "bench"

[[fault]]
patch = "build/b0/faults/ring_answer.patch"
fails = "bench"
