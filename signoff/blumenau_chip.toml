# ==============================================================================
# blumenau_chip.toml
# Sign-off configuration of the BLUMENAU-MPC chip
# ==============================================================================

include  = "signoff/blumenau_chip.limits.toml"
design   = "design.json"
patience = 6

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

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

# Board drivers and loads of every port
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 2000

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
