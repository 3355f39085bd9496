include = "signoff/str_lane.limits.toml"
design = "designs/str_lane.json"

[files]
synth = "build/str_lane/results/asap7/str_lane/base/1_2_yosys.v"
odb = "build/str_lane/results/asap7/str_lane/eco/6_final.odb"
gds = "build/str_lane/results/asap7/str_lane/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/str_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/str_lane/shift.sdc"]

# budgets derived in Diopside-STR timing constraints, section "Partition port budgets"
[[timing.port]]
name = ["rx_data"]
modes = ["func"]
input_ns = [0.2, 3.3]
against = "pin"

[[timing.port]]
name = ["rx_data", "rx_rst_n"]
modes = ["shift"]
input_ns = [-0.07, 1.7]

[[timing.port]]
name = ["car_*"]
modes = ["func"]
output_ns = [-0.07, 0.62]

[[timing.port]]
name = ["car_*"]
modes = ["shift"]
output_ns = [-0.07, 1.7]

[[timing.port]]
name = ["core_rst", "release", "cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata"]
input_ns = [-0.07, 0.5]

[[timing.port]]
name = ["lane_ready", "cfg_rdata", "cfg_busy", "irq_lane"]
output_ns = [-0.07, 0.5]

[[timing.port]]
name = ["ovl_*", "dly_*", "spc_*", "out_*"]
input_ns = [0.12, 0.34]
output_ns = [-0.12, 0.15]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [-0.07, 0.5]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [-0.07, 2.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [-0.07, 2.6]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.*"]
to = ["u_buffer.u_pointer_sync.*"]
stages = 3
reason = "Gray write pointer of the elastic buffer, one bit changes per write"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.*"]
to = ["u_buffer.u_event_sync.*"]
stages = 3
reason = "receiver event toggles, each bit on its own"

[[crossing]]
scheme = "synchroniser"
from = ["*sh_lock*", "*mb_lock*"]
to = ["u_buffer.u_lock_sync.*"]
stages = 3
reason = "receiver lock levels, each bit on its own"

[[crossing]]
scheme = "qualified"
from = ["u_buffer.*entr*"]
reason = "buffer entries, held since their write and selected by the read index only after the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
stages = 3
reason = "receiver reset from the PHY, asynchronous, into the receiver and write-side reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_buffer.*"]
modes = ["func"]
stages = 3
reason = "reset handshake of the elastic buffer: write and receiver states into core_clk, the write enable into rx_clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after placement; the RTL ties scan_out low"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
