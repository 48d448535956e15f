include = ["signoff/dir_slice_850.limits.toml", "signoff/base_layout.toml"]
design = "design_850.json"
patience = 4

# The 850 MHz grade signs off the base revision's final database at a 1,176 ps clk period.
[vars]
odb = "build/flow/results/6_final.odb"

[files]
synth = "build/flow/results/1_synth.v"
odb = "$odb"
gds = "build/flow/results/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

