# Everything that the released chip and its release 1.1 ECO share: corners,
# modes, port budgets, macros, crossings, scan and power

# Corners, with the pads' Liberty at the 3.3 V I/O supply
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ingoda_chip/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ingoda_chip/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ingoda_chip/bist.sdc"]

# Forwarded clock in the test modes, from core_clk
[[timing.clock]]
name = "out_clk_fwd"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "out_clk_fwd"
modes = ["bist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

# Output link in the test modes, still against the forwarded clock
[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["shift", "bist"]
output_ns = [1.0, 4.5]

# Pins that a host synchronizes or a tester strobes at the next edge
[[timing.port]]
name = ["in_afull", "irq", "bist_done", "bist_fail"]
output_ns = [0.0, 0.0]

# Tester budgets in the test modes
[[timing.port]]
name = "*"
modes = ["shift", "bist"]
input_pct = [20, 30]
output_ns = [0.0, 0.0]

# Registers clocked apart for pin timing
[[timing.offset]]
name = ["u_core/u_bist/bist_done$*", "u_core/u_bist/bist_fail$*", "u_core/u_regs/irq$*", "u_core/u_span_fifo/in_afull$*", "u_core/u_spi/spi_miso$*"]
reason = "the tester, or the host for irq and in_afull, strobes these outputs at the next edge, and their pads spend most of the period in the board's 10 pF, so their registers take their clock 2 ns ahead of the mean, near the root of their tree; the spi_miso register, strobed at the next falling edge in the test modes, sits at its pad and takes its clock from the output of its domain's clock mux"

[[timing.offset]]
name = ["u_core/u_in_link/word[*", "u_core/u_in_link/word_valid$*", "u_core/u_out_link/out_data[*", "u_core/u_out_link/out_valid$*"]
reason = "the link registers work against the forwarded clocks at the pins: the input capture registers sit on the first buffer of their domain's tree, so that the host's 0.5 ns of hold does not race the tree, and the output registers on the same buffer as the forwarded clock's mux, so that out_data launches beside out_clk_fwd"

# Output pads into the board's load
[[timing.macro_pin]]
name = ["u_pad_*_out_data*/pad", "u_pad_*_out_valid/pad", "u_pad_*_out_clk_fwd/pad", "u_pad_*_in_afull/pad", "u_pad_*_spi_miso/pad", "u_pad_*_irq/pad", "u_pad_*_bist_done/pad", "u_pad_*_bist_fail/pad"]
reason = "the board's 10 pF lies beyond the output pads' max_capacitance of 2.6 pF but inside their delay tables, which reach 15 pF (16 mA) and 30 pF (30 mA)"

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_1p_512x64.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/sram_2p_512x32.sv"]

# Compositing lane, hardened
[[macro]]
name = "ingoda_lane"
lef = "build/ingoda_lane/abstract/ingoda_lane.lef"
gds = "build/ingoda_lane/results/ihp-sg13g2/ingoda_lane/base/6_final.gds"
lib = { slow = "build/ingoda_lane/abstract/ingoda_lane_slow.lib", typical = "build/ingoda_lane/abstract/ingoda_lane_typ.lib", fast = "build/ingoda_lane/abstract/ingoda_lane_fast.lib" }

# Crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "bist"]
reason = "in test mode every domain reset bypasses its synchronizer and comes straight from rst_n, which the tester changes only while core_clk is stopped"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "the SPI frame logic takes rst_n without a synchronizer, because spi_sclk runs only inside frames and a frame starts after rst_n has risen, so the release never meets an edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.input_soft_reset"]
reason = "the input soft reset enters the input side's reset synchronizer, whose flops it clears"

[[crossing]]
scheme = "synchroniser"
from = ["out_pause"]
reason = "the print engine's pause request, asynchronous at the pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.command"]
to = ["u_core.u_regs.u_read_sync.stage1"]
reason = "the read request bit of the SPI command, held for the rest of the frame"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_span_fifo.write_gray", "u_core.u_span_fifo.write_binary[9]", "u_core.u_span_fifo.u_read_port.read_gray", "u_core.u_out_fifo.publish_gray", "u_core.u_out_fifo.u_read_port.read_gray"]
reason = "FIFO pointers in Gray code, one bit changing per step; the top bit of the write pointer is shared with its binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_framing_crossing.request", "u_core.u_framing_crossing.acknowledge", "u_core.u_overflow_crossing.request", "u_core.u_overflow_crossing.acknowledge", "u_core.u_regs.spi_read_ack", "u_core.u_spi.write_toggle"]
reason = "request and acknowledge toggles of the event crossings and the SPI handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.output_soft_reset", "u_core.u_clock_reset.out_hold"]
reason = "the output soft reset and its record-boundary hold, level signals between core_clk and out_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.command", "u_core.u_spi.write_address", "u_core.u_spi.write_data"]
reason = "SPI address and data, held in the spi_sclk domain until the synchronized request or write toggle has been taken"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.spi_read_data"]
reason = "read data, held while the acknowledge is up and loaded into the SPI shift register only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["in_data*"]
to = ["u_core.u_lane*.scan_in*"]
modes = ["func"]
reason = "in_data is the head of the eight scan chains and enters lane 0 at its scan_in pins, where the lane's scan muxes take it only while scan_en is 1; in func scan_en is 0, so no lane flop captures it, and in shift every port and the lanes run on core_clk"

[[crossing]]
scheme = "static"
from = ["u_core.u_bist.bist_run_out", "u_core.u_span_fifo.u_ram.u_bist.*", "u_core.u_out_fifo.u_ram.u_bist.*"]
modes = ["func"]
reason = "the FIFO collars drive the link-side BIST pins and report done and fail; all of it moves only in bist mode, where every port runs on core_clk"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en"]
stage = "layout"
reason = "the flow stitches the chains after placement, and scan_en selects the chain tails onto out_data[7:0]"

# Power on the workload's steady window
[power]
mode = "func"
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
