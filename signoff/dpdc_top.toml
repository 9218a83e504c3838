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

# Unused AHB-Lite inputs
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave serves every transfer alike, whatever its burst type and protection attributes, as the interface specification states; only htrans[1] is read, since SEQ is served as NONSEQ and BUSY as IDLE"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.apply_request", "u_ahb_slave.bridge_request", "u_config_dfe.apply_acknowledge", "u_config_dfe.orx_request", "u_orx_ingress.config_acknowledge", "u_readout.bridge_acknowledge", "u_capture_writer.abort_toggle", "u_capture_writer.done_toggle", "u_scheduler.ctl_wake", "u_scheduler.ctl_start", "u_scheduler.rfsw_en"]
reason = "request and acknowledge levels of four-phase handshakes, event toggles and the capture enable, each one bit through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_orx_n", "rst_dfe_n", "hresetn"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["orx_in_reset", "dfe_in_reset", "hclk_in_reset"]
modes = ["func"]
reason = "each domain's registered reset level reaches the domains that it talks to through two-flop synchronizers, so that a handshake in flight is cleared when either side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.applied_settle", "u_ahb_slave.applied_loop_delay", "u_ahb_slave.applied_tap_latency"]
to = ["u_config_dfe.settle", "u_config_dfe.loop_delay", "u_config_dfe.tap_latency"]
reason = "the applied configuration is held in hclk from the request until the acknowledge returns, and through hresetn, which loads the defaults only where the resend raises its request, at least two hclk cycles after an abandoned request fell; clk_dfe copies it only in the cycle that starts a relay, after the request has crossed its synchronizer, at most two clk_dfe cycles after the request fell"

[[crossing]]
scheme = "other"
from = ["u_ahb_slave.applied_fcw", "u_ahb_slave.applied_phase"]
to = ["u_orx_ingress.chan_fcw", "u_orx_ingress.chan_phase"]
reason = "the channel words are held in hclk until both domains acknowledge, and through hresetn until the resend raises its request (at least 8 ns after an abandoned request fell); clk_orx copies them only after the request forwarded from clk_dfe has crossed its synchronizer, within 5.7 ns of that fall, or after its own reset in a transfer that then ends with the configuration not valid"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_write", "u_ahb_slave.bridge_address", "u_ahb_slave.bridge_write_data"]
to = ["u_readout.access_write", "u_readout.access_address", "u_readout.access_data"]
reason = "the bridged access is held in hclk while the request is high, and clk_dfe takes it only after the request has crossed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_readout.bridge_read_data", "u_readout.bridge_error"]
to = ["u_ahb_slave.ahb_hrdata", "u_ahb_slave.ahb_hresp", "u_ahb_slave.ahb_hreadyout", "u_ahb_slave.phase", "u_ahb_slave.u_response_gate.u_icg.ENA"]
reason = "the read word and error flag are loaded no later than the edge that raises the acknowledge and have no reset, so they hold from the acknowledge until the next decode, through a clk_dfe reset too; hclk uses them only after the acknowledge has crossed its synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_chan*.scan_in"]
reason = "the scan inputs carry data only in scan shift; in functional mode scan_en is 0, so the partitions' first chain flops take their functional inputs"
