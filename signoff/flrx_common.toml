# What the two speed grades share: the files of the one layout, the power
# goals, the capture clock and port budgets, the macros, crossings and the
# rest. signoff/flrx.toml (83.3 MHz) and signoff/flrx_100mhz.toml (100 MHz)
# each add their limits, their design file and their modes.

# cfg_clk is core_clk divided by two at the chip level, with rising edges aligned
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/flrx/synth.v"
def = "build/flrx/13_eco.def"
gds = "build/flrx/handoff/flrx.gds"

# release 2.0 power targets, at the typical corner on the workload
[[goal]]
figure = "power_mw"
max = 126.0

[[goal]]
figure = "clock_and_register_power_mw"
value = "clock_power_mw + sequential_power_mw"
max = 43.0

[[timing.clock]]
name = ["scan_clk"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan_en, scan_in and scan_out take the 40% budget of the scan ports in
# capture as in shift (specification, scan test)
[[timing.port]]
name = ["scan_*"]
modes = ["capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["sample_*", "s_axil_*", "m_axis_*", "*_stop_req"]
modes = ["capture"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["core_rst_n", "cfg_rst_n", "smp_rst_n", "rec_rst_n"]
modes = ["capture"]
input_pct = [50.0, 50.0]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flrx/views/sky130_sram_1kbyte_1rw1r_32x256_8.antenna.lef"
model = ["tb/models/sram_1rw1r_model.sv", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flrx/views/sky130_sram_2kbyte_1rw1r_32x512_8.antenna.lef"
model = ["tb/models/sram_1rw1r_model.sv", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flrx/views/sky130_sram_1kbyte_1rw1r_8x1024_8.antenna.lef"
model = ["tb/models/sram_1rw1r_model.sv", "tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[timing.port]]
name = ["core_rst_n", "cfg_rst_n", "smp_rst_n", "rec_rst_n"]
modes = ["shift"]
input_pct = [50.0, 50.0]

# In shift the tester holds the functional inputs steady; they are timed from
# scan_clk with the budget of the scan inputs, rather than held by case
# analysis, which made some bank gate enables constant and closed those gates
# in OpenSTA although their test enable is 1 (constraints/shift.sdc).
[[timing.port]]
name = ["sample_*", "s_axil_*", "m_axis_*", "*_stop_req"]
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell meets; these pins are held to the constraints' 0.75 ns"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan, and scan_out is tied low in the RTL"

[[crossing]]
scheme = "synchroniser"
from = ["core_stop_req", "cfg_stop_req", "smp_stop_req", "rec_stop_req"]
reason = "stop requests are asynchronous and pass a two-flop synchronizer in their domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "smp_rst_n", "rec_rst_n"]
modes = ["func"]
reason = "each raw reset is asserted asynchronously and released through its domain's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.wr_gray", "u_sample_fifo.rd_gray", "u_stream_fifo.rd_gray", "u_stream_fifo.commit_gray"]
reason = "Gray-coded FIFO pointers and the committed-packet count, three stages each"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_fifo.taken_gray"]
reason = "the 2-bit Gray count of packets taken on the port to their last beat, two stages; it has no reset and stops at a rec reset, and the core side reads it two cycles after sf_abort, when it has been stable for two core cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.u_core_flush.request", "u_sample_fifo.u_core_flush.done", "u_sample_fifo.u_smp_flush.request", "u_sample_fifo.u_smp_flush.done", "u_stream_fifo.u_core_flush.request", "u_stream_fifo.u_core_flush.done", "u_stream_fifo.u_rec_flush.request", "u_stream_fifo.u_rec_flush.done"]
reason = "flush requests and their answers are levels held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.memory", "u_stream_fifo.memory"]
reason = "FIFO words are read only where the synchronized write pointer shows them written and stable"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold scan data for half a cycle where a chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "byte addresses are word aligned, and no register has fields in these data bits or bytes"

[[coverage.exclude]]
module = "clkctl"
text = ["scan_mode ? rst_in_n : sync_rst_n_q"]
reason = "scan_mode is held at 0 in functional mode, and the scan arm of the reset select serves scan test alone, which the scan shift check simulates on the netlist rather than the RTL"

[[coverage.exclude]]
module = "reset_sync"
text = ["scan_mode ? rst_in_n : stage2"]
reason = "scan_mode is held at 0 in functional mode, and the scan arm of the reset select serves scan test alone, which the scan shift check simulates on the netlist rather than the RTL"

[[coverage.exclude]]
module = "rs_berlekamp"
text = ["default: state <= IDLE;"]
reason = "state is reset to IDLE and only ever assigned its six named codes, so the two spare codes of its three bits never occur"

[[coverage.exclude]]
module = "rs_chien_forney"
text = ["default: state <= IDLE;"]
reason = "state is reset to IDLE and only ever assigned IDLE, SCAN or FORNEY, so the spare code of its two bits never occurs"

[[coverage.exclude]]
module = "rs_sequencer"
text = ["default: state <= IDLE;"]
reason = "state is reset to IDLE and only ever assigned its seven named codes, so the spare code of its three bits never occurs"

[[coverage.exclude]]
module = "eqdemap"
text = ["modulation <= (eqd_mod == 2'd3) ? 2'd0 : eqd_mod;"]
reason = "eqd_mod is the tracker's job_mod, which is reset to 0 and loaded only through its own clamp of 3 to 0"

[[coverage.exclude]]
module = "tracker"
text = ["job_mod <= (trk_eq_mod == 2'd3) ? 2'd0 : trk_eq_mod;"]
reason = "trk_eq_mod is read from an FFT queue entry written since reset with the psync's eq_mod, which comes from a modulation register that is reset to 0 and loaded only with take_mod, where 3 is already mapped to 0"

[[coverage.exclude]]
module = "tracker_phasor"
text = ["default: magnitude = 11'd0;"]
reason = "sine_table is called with {1'b0, index} (0 to 63) and 64 - {1'b0, index} (1 to 64), so no position above 64 reaches it"
