# Bornholm-DPDC top level sign-off
include = ["signoff/dpdc_top.limits.toml", "signoff/dpdc_top.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/dpdc_top/1_synth.v"
odb = "build/dpdc_top/6_final.odb"
gds = "build/dpdc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpdc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpdc_top.shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "dpdc_chan"
lef = "build/handoff/dpdc_chan/dpdc_chan.lef"
gds = "build/handoff/dpdc_chan/dpdc_chan.gds"
lib = { slow = "build/handoff/dpdc_chan/dpdc_chan_SS.lib", typical = "build/handoff/dpdc_chan/dpdc_chan_TT.lib", fast = "build/handoff/dpdc_chan/dpdc_chan_FF.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
