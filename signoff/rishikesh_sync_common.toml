# ============================================================================
# rishikesh_sync_common.toml : sign-off settings shared by both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Corners: the pad ring's Liberty beside the kit's cells
# ----------------------------------------------------------------------------
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_2p_fault_model.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]
# ----------------------------------------------------------------------------
# Output pads
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_dout_*.u_cell/pad", "u_pad_spi_miso.u_cell/pad"]
reason = "the 16 mA output pad's Liberty capacitance limit (2.1 pF) lies below the 10 pF board load; its tables reach 15 pF"

# ----------------------------------------------------------------------------
# Crossings: asynchronous inputs
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["hit_in"]
reason = "discriminator outputs, asynchronous to clk; each is sampled by a two-flop synchronizer on each clk edge at its pad"

[[crossing]]
scheme = "synchroniser"
from   = ["fc_bcr", "fc_cal"]
reason = "fast commands from the board, asynchronous to clk and held for two crossings; a two-flop synchronizer and an edge detector take them"

# ----------------------------------------------------------------------------
# Crossings: reset
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_spi.*"]
modes  = ["func", "mbist"]
reason = "the SPI side is reset straight from the pad with no spi_sclk synchronizer; rst_n is released at least 100 ns before the first spi_sclk edge, or inside a transfer that the void flag then discards"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "the clk domain is released through its two-flop reset synchronizer"

# ----------------------------------------------------------------------------
# Crossings: SPI and clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_spi.wr_toggle", "u_spi.rd_toggle"]
modes  = ["func", "mbist"]
reason = "write and read request toggles from spi_sclk into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.rd_ack_toggle"]
modes  = ["func", "mbist"]
reason = "read acknowledge toggle from clk back into spi_sclk"

[[crossing]]
scheme = "qualified"
from   = ["u_spi.wr_addr", "u_spi.wr_data", "u_spi.rd_addr"]
modes  = ["func", "mbist"]
reason = "held from the request until the next one; the clk side takes them through a clock gate that the synchronized toggles enable"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rd_data"]
modes  = ["func", "mbist"]
reason = "held from the acknowledge until the next read; the SPI side loads it into its shift register only once the synchronized acknowledge matches its request"

# ----------------------------------------------------------------------------
# The flow's views: pads and bond pads come with the chip's DEF
# ----------------------------------------------------------------------------
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# ----------------------------------------------------------------------------
# Scan, added by the layout flow
# ----------------------------------------------------------------------------

# Held in functional mode, where the stitched chains and the rewired scan
# output multiplexers must act as the RTL. Shift itself is tested by the
# project's scan shift simulation of the placed netlist.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches 8 chains by location from hit_in[3:0] and hit_in[27:24] to the test multiplexers of dout[7:0]; with scan_en and test_mode at 0 every flop loads D and the port shows the data"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches ahead of each chain's falling-edge segment, transparent while clk is low, so that every flop holds one bit per shift cycle; they feed only scan inputs"

# ----------------------------------------------------------------------------
# Power: the power-virus run of the testbench, over its 20,000 counted cycles
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
