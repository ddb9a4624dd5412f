# ==============================================================================
# blumenau_chip.toml
# Sign-off configuration of the BLUMENAU-MPC chip
# ==============================================================================

include  = "signoff/blumenau_chip.limits.toml"
design   = "design.json"
patience = 6

# The final stage by default; an earlier database can be judged with
# -D final=NAME for the checks that do not need routing.
[vars]
final = "6_final"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/$final.odb"
gds   = "build/flow/$final.gds"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The chains are stitched after placement through the chain-end buffers and
# the scan inputs of the flops. With test_mode low every test multiplexer is
# constant, so the functional comparison holds it there.
[[inserted]]
hold   = { test_mode = 0 }
stage  = "layout"
reason = "scan chains, lockup latches and scan enable wiring are added after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between clock trees in the scan chains"

# ------------------------------------------------------------------------------
# Corners (pad Liberty beside the kit's standard cells)
# ------------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "jtag"
sdc  = ["constraints/jtag.sdc"]

# ------------------------------------------------------------------------------
# Port budgets that follow the implementation
# ------------------------------------------------------------------------------

# The ADC strobes and the status outputs are pad registers on the same pad
# phase as the gate outputs, so they take the gate budget.
[[timing.port]]
name      = ["adc_convst", "adc_rd_n*", "status_*"]
output_ns = [0.0, 15.0]

# In shift and capture the tester keeps the functional budgets of each pad,
# counted against the 40 ns test clock.
[[timing.port]]
name     = ["adc_data*"]
modes    = ["shift", "capture"]
input_ns = [0.0, 12.0]

[[timing.port]]
name      = ["gate_out*"]
modes     = ["shift", "capture"]
output_ns = [0.0, 15.0]

[[timing.port]]
name     = ["spi_mosi", "spi_cs_n"]
modes    = ["shift", "capture"]
input_ns = [0.0, 18.0]

# SCK is a plain input while scan mode clocks the SPI logic from clk.
[[timing.port]]
name     = ["spi_sck"]
modes    = ["shift", "capture"]
input_ns = [0.0, 0.0]

[[timing.port]]
name      = ["spi_miso"]
modes     = ["shift", "capture"]
output_ns = [0.0, 20.0]

[[timing.port]]
name     = ["jtag_tdi", "jtag_tms"]
modes    = ["shift", "capture"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = ["jtag_tdo"]
modes     = ["shift", "capture"]
output_ns = [0.0, 25.0]

# The tri-state output pads carry the board's 2 pF inside their tables, which
# reach far beyond the Liberty limits of 1.2 ns and 2.22 pF.
[[timing.macro_pin]]
name   = ["u_pad_jtag_tdo/pad", "u_pad_spi_miso/pad"]
reason = "board load of 2 pF on the SPI and JTAG outputs, within the pad's own delay tables"

# Board drivers and loads of every port
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 2000

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# In scan capture the reset synchronizers are bypassed, and the tester changes
# rst_n and jtag_trst_n only with the clock stopped.
[[crossing]]
scheme = "other"
from   = ["rst_n", "jtag_trst_n"]
modes  = ["capture"]
reason = "scan-mode reset bypass, driven by the tester between capture clocks"

[[crossing]]
scheme = "synchroniser"
from   = ["enc_a", "enc_b", "enc_z", "gate_enable", "gate_fault_n*"]
reason = "asynchronous board inputs, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
to     = ["u_core.u_spi.u_select_sync.meta_q"]
reason = "chip select level seen in clk to end a frame and arm the slave"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.toggle_q", "u_core.u_tap.start_level_q", "u_core.u_mbist.done_q", "u_core.u_mbist.ack_q*"]
reason = "SPI word toggle, MBIST start level, done level and start acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core.u_crg.u_core_reset.u_sync.*"]
reason = "rst_n asserts asynchronously and is released through the two-flop reset synchronizer"

# The core reset clears the MBIST results in clk at once, so it clears the
# TAP's done and acknowledge synchronizers with them. Both stages hold zero at
# the release, and done stays zero until a run has finished.
[[crossing]]
scheme = "reset"
from   = ["u_core.u_crg.u_core_reset.u_sync.sync_q"]
to     = ["u_core.u_tap.u_done_sync.*", "u_core.u_tap.u_ack_sync.*"]
reason = "core reset into the TAP's MBIST done and acknowledge synchronizers, released while both stages hold zero"

# The SRAM wrappers register their write data every cycle with no enable, so
# the held SPI data reaches them unqualified. The macro takes that data only
# with a write enable that comes from the synchronized toggle, when the held
# data has long been stable.
[[crossing]]
scheme = "other"
from   = ["u_core.u_spi.held_data_q"]
to     = ["u_core.*write_data_q"]
reason = "held SPI data registered at the SRAM pins and written only under the qualified write enable"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.held_address_q", "u_core.u_spi.held_data_q", "u_core.u_spi.held_write_q"]
reason = "SPI word held in sck until the toggle has crossed into clk and been taken"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_mbist.fail_mask_q", "u_core.u_mbist.first_fail_q", "u_core.u_mbist.pass_q", "u_core.u_mbist.refused_q"]
to     = ["u_core.u_tap.data_q"]
reason = "MBIST results held in clk and captured in tck only while the synchronized done bit is set, no start is pending and the core is out of reset. A start is pending from the update that raises the start level until the synchronized acknowledge returns, which the sequencer raises two clk cycles after the start has changed done and the fields, both bounded to one clk cycle, and the done bit rises with the fields of a finished run. The core reset clears the fields and both synchronizers at once."

# A read's data is registered in clk a few clk cycles after its address word
# and stays held while the 16 turnaround edges pass (640 ns at 25 MHz), before
# the slave loads it into the shift register.
[[crossing]]
scheme = "other"
from   = ["u_core.u_spi.read_data_q"]
to     = ["u_core.u_spi.shift_q"]
reason = "SPI read data held in clk across the 16-edge turnaround before sck loads it"

# The SPI logic is reset by rst_n and while spi_cs_n is high. A release by
# spi_cs_n meets no sck edge, since in mode 0 sck rests low with chip select
# high.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.*"]
reason = "rst_n can be released in mid-frame, where the sck registers may settle anywhere. The clk side takes no request until spi_cs_n has been high for two clk cycles, which holds the frame registers in reset, and the request logic follows the word toggle in that time, so only words of later frames are performed."

# TRST is released with TMS high, so the TAP stays in Test-Logic-Reset
# whatever tck edge meets the release.
[[crossing]]
scheme = "other"
from   = ["jtag_trst_n"]
reason = "asynchronous TAP reset as IEEE 1149.1 allows, released while TMS holds the reset state"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The bench's own macro models, which can hold a stuck bit for the MBIST runs
[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_macro_model.sv", "tb/sram_256x64_model.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_macro_model.sv", "tb/sram_256x32_model.sv"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Power and drop are judged over sustained four-lane evaluation with capture
# running: from the workload's RUN set with capture enabled to its RUN clear,
# leaving out the table loads and the capture read-back with RUN clear.
[power]
from_ns = "sustained_start_ns"
to_ns   = "sustained_end_ns"
