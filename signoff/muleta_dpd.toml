include = ["signoff/muleta_dpd.limits.toml", "signoff/muleta_dpd.power.toml"]
design = "design.json"
# Each tool run may take 6 hours (6 times the default hour): on the routed
# layout, the audit of the constraints traces each of the 1,228 ports in its
# own timer search, before and after the exceptions, about 2 hours a mode on
# this machine without other load (run timing_audit_by_mode) and about twice
# that beside CI (run open_extraction).
patience = 6
# axi_clk is clk divided by 2 outside the block, with rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/muleta_dpd.v"
def = "build/final/muleta_dpd.def"
gds = "build/final/muleta_dpd.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# UNREAD PORTS

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the registers are 32-bit words, so address bits [1:0] are ignored (Muleta-DPD interface, section Ports)"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

# OUTLINE
# Frozen with the RTL at commit 9c1da34: the core that the frozen synthesized
# netlist fills to 61%, with width 1.4 times height. The 61% holds for that
# netlist at the floorplan (the floorplan check gives 60.94%); the final
# layout adds the clock trees, repair and hold buffers on top (sign-off's
# utilisation_pct of the final layout was 62.952 in run group_signoff), so the
# outline stands here as its die size and area.

[[goal]]
figure = "die_width_um"
min = 450.197
max = 450.199

[[goal]]
figure = "die_height_um"
min = 321.569
max = 321.571

[[goal]]
figure = "die_area_um2"
max = 144771
