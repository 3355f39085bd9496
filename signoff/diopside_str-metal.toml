include = "signoff/diopside_str.limits.toml"
design = "designs/diopside_str.json"
# eight partitions of 46,000 cells read flat: every tool's time-out times three
patience = 3

# a metal-only change to the top's own cells (make metal
# LEVEL=diopside_str), judged against the release copy of the top on the
# released partition. The settings below the [frozen] table repeat those
# of signoff/diopside_str.toml, which cannot be included, because its
# [files] name the released variant.
[vars]
build = "build"
variant = "metal_trial"

[files]
synth = "$build/diopside_str/results/asap7/diopside_str/base/1_2_yosys.v"
odb = "$build/diopside_str/results/asap7/diopside_str/$variant/6_final.odb"
gds = "$build/diopside_str/results/asap7/diopside_str/$variant/6_final.gds"

# every base layer stays, and the routing layers are free, since the
# router also moves wires of nets that the patch did not touch. A patch
# that changes function drops logic and has its own files.synth.
[frozen]
start = "$build/release/diopside_str/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "metal-only change from the top's spare cells"

[[mode]]
name = "func"
sdc = ["constraints/diopside_str/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/diopside_str/shift.sdc"]

# the specification gives the scan output no functional budget, so it takes the carriers' one
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
stages = 3
reason = "core reset, asynchronous, into its synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
modes = ["func"]
stages = 3
reason = "AXI reset, asynchronous, into its synchronizer on ctl_clk"

[[crossing]]
scheme = "other"
from = ["rx*_rst_n"]
modes = ["func"]
reason = "lane resets go straight to the partitions, which synchronize them into rx_clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after placement and run through the partitions and the top's own flops"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "str_lane"
lef = "$build/str_lane/abstract/str_lane.lef"
gds = "$build/str_lane/results/asap7/str_lane/eco/6_final.gds"
lib = { slow = "$build/str_lane/abstract/str_lane_slow.lib", typical = "$build/str_lane/abstract/str_lane_typical.lib", fast = "$build/str_lane/abstract/str_lane_fast.lib" }

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers sit at word addresses, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axi_arprot", "s_axi_awprot", "s_axi_wstrb"]
reason = "accepted and ignored, as the interface manual states: every write updates the whole register"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable register field reaches above bit 17; unused bits ignore writes"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the responses are OKAY (0) or SLVERR (2), so bit 0 is always 0"

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[19]", "s_axi_rdata[21]", "s_axi_rdata[23]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "no register of the map has a field at these bits, and unused bits read as 0"
