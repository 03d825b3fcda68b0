include = ["signoff/muleta_dpd_eco.limits.toml", "signoff/muleta_dpd.power.toml"]
design = "design.json"
# As for the base layout, each tool run may take 6 hours (6 times the
# default hour), since the audit of the constraints traces every port.
patience = 6
# axi_clk is clk divided by 2 outside the block, with rising edges aligned
related_clocks = [["clk", "axi_clk"]]

# The build folder, which a run on another copy of the layouts can change
# (-D build=FOLDER).
[vars]
build = "build"

[files]
synth = "$build/synth/muleta_dpd.v"
def = "$build/eco_revision/muleta_dpd.def"
gds = "$build/eco_revision/muleta_dpd.gds"

# MODES
# The symbol ports at the revision's budgets, which constraints/func.sdc
# reads from these two variables.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { sym_in_delay = "320", sym_out_delay = "347" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# FROZEN
# The revision starts from the base's final layout. Pins are kept but for
# sym_out_*, which move to the south edge. The exception also covers logic
# changes at those outputs, which the equiv and rtl checks judge on their own.
[frozen]
start = "$build/final/muleta_dpd.def"
keep = ["clock_tree", "logic", "outline", "ports", "pins", "pin_order"]
except = ["sym_out_*"]
reason = "the symbol output port moves to the east third of the south edge for the next top-level floorplan"

# At most 3% of the base's standard cells may be added or moved.
[[goal]]
figure = "disturbed_cells_pct"
value = "100 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3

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
# Frozen with the RTL, as for the base layout.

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
