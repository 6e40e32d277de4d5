include = "signoff/comber_afc.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder; a layout built elsewhere is judged with -D build=FOLDER.
[vars]
build = "build/flow"

[files]
synth = "$build/synth/comber_afc.v"
def = "$build/final/comber_afc.def"
gds = "$build/final/comber_afc.gds"

# POWER
# Release 1.3 goal: sign-off's power at the workload (test=workload) at the typical corner.
[[goal]]
figure = "power_mw"
max = 3.5

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# PAD RING
# The pad cells and bond pads are the kit's I/O library, which sign-off does not load by default.
# The pads that the RTL instantiates take behavioural models with inputs and outputs in place of
# the bond pin's inout, which the simulator cannot drive from the top's ports.
[[macro]]
name = "sg13g2_IOPadIn"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/models/pad_cells.sv"]
[[macro]]
name = "sg13g2_IOPadOut16mA"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/models/pad_cells.sv"]
[[macro]]
name = "sg13g2_IOPadVdd"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/models/pad_cells.sv"]
[[macro]]
name = "sg13g2_IOPadVss"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/models/pad_cells.sv"]
[[macro]]
name = "sg13g2_IOPadIOVdd"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/models/pad_cells.sv"]
[[macro]]
name = "sg13g2_IOPadIOVss"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
model = ["tb/models/pad_cells.sv"]
[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
[[macro]]
name = "sg13g2_Filler200"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
[[macro]]
name = "sg13g2_Filler400"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
[[macro]]
name = "sg13g2_Filler1000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
[[macro]]
name = "sg13g2_Filler2000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
[[macro]]
name = "sg13g2_Filler4000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
[[macro]]
name = "sg13g2_Filler10000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"
# The bond pads stand in the GDS alone, drawn by the merge over each pad, and are in no netlist.
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"

# BOARD LOAD
# Each output pad drives the 10 pF board load, which its tables cover (to 30 pF) while its own
# slew and capacitance limits (1.2 ns, 2 to 6.5 pF) lie below it.
[[timing.macro_pin]]
name = ["u_pad_host_sdout/u_cell/pad", "u_pad_host_mic_sdout/u_cell/pad", "u_pad_spi_miso/u_cell/pad", "u_pad_irq/u_cell/pad",
        "u_pad_scan_out0/u_cell/pad", "u_pad_scan_out1/u_cell/pad", "u_pad_scan_out2/u_cell/pad", "u_pad_scan_out3/u_cell/pad"]
reason = "the specification's 10 pF board load on every output pad, within the range of the pad's timing tables"

# SHIFT-MODE BIT CLOCKS
# The shift constraints define the bit clocks and spi_sck as in operation, although the clock
# muxes pass clk in their place. They carry the specification's uncertainty in shift too.
[[timing.clock]]
name = "codec_bclk"
modes = ["shift"]
period_ns = 244.14
uncertainty_ns = [0.05, 0.25]
optional = true
[[timing.clock]]
name = "link_bclk"
modes = ["shift"]
period_ns = 244.14
uncertainty_ns = [0.05, 0.25]
optional = true
[[timing.clock]]
name = "host_bclk"
modes = ["shift"]
period_ns = 244.14
uncertainty_ns = [0.05, 0.25]
optional = true
[[timing.clock]]
name = "spi_sck"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]
optional = true

# SPARE FLOPS
# Once the tree stands, the constraints give the spare flops a clock at their tied clock pins, so
# that the timer does not count them as unclocked. It starts and ends no path, and a netlist
# without spares has none.
[[timing.clock]]
name = "spare_flops"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.25]
optional = true
[[timing.clock]]
name = "spare_flops"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]
optional = true

# CLOCK-DOMAIN CROSSINGS
# The SPI target has no reset synchronizer, because spi_sck runs only inside a transfer. rst_n
# clears it asynchronously, and a transfer that is running at the release is ignored to its end.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "spi_sck stops outside a transfer, so rst_n is released while spi_cs_n is high or the transfer then running is ignored to its end"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n from the pad, released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.soft_reset", "u_core.u_reset_ctrl.u_codec_sync.stage2", "u_core.u_reset_ctrl.u_codec_soft_sync.stage2",
        "u_core.u_reset_ctrl.u_link_sync.stage2", "u_core.u_reset_ctrl.u_link_soft_sync.stage2",
        "u_core.u_reset_ctrl.u_host_sync.stage2", "u_core.u_reset_ctrl.u_host_soft_sync.stage2"]
reason = "soft resets enter each port domain through its reset synchronizer, and each port's reset enters clk through the synchronizer of the crossing's core end"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_codec_rx.toggle", "u_core.u_link_rx.toggle", "u_core.u_host_port.u_ref_rx.toggle",
        "u_core.u_host_port.ack_toggle", "u_core.u_host_port.u_tx.request_toggle", "u_core.u_host_port.u_tx.take_toggle",
        "u_core.u_host_port.u_tx.slip_toggle", "u_core.u_spi.req_toggle"]
reason = "each transfer between domains is announced by a toggle through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_port.publish_count"]
reason = "the three-bit publish count changes one bit a publish, at most once a block, and each bit passes a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_port.u_tx.u_count_sync0.stage2", "u_core.u_host_port.u_tx.u_count_sync1.stage2",
        "u_core.u_host_port.u_tx.u_count_sync2.stage2"]
reason = "the transmitter's synchronized publish count returns to clk through a two-flop synchronizer a bit; it changes one bit at a time while host_bclk runs, and a mixed value read in the cycle of a jump after a restart only widens the next count's choice"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_codec_rx.hold_slot0", "u_core.u_codec_rx.hold_slot1", "u_core.u_link_rx.hold_slot0", "u_core.u_link_rx.hold_slot1",
        "u_core.u_host_port.u_ref_rx.hold_slot0"]
reason = "a frame's samples are held in the port domain and taken in clk one cycle after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_port.first_triple", "u_core.u_host_port.next_triple"]
reason = "the output triple is held in clk and taken by the transmitter after the synchronized acknowledge toggle; the sample 0 register of a count is written only at a publish that changes the count to it, never while the count is the one the transmitter holds or the one in its synchronizer's last stage as returned to clk, which follows that stage within five core cycles; with the serial clocks four times fast a register written before the core sees the count still settles a few ns before the next host_bclk edge at the half-period and one-period bounds of its paths"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_port.u_tx.request_bank", "u_core.u_host_port.u_tx.request_index"]
reason = "the transmitter's read request is held in host_bclk and taken in clk after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_port.u_tx.held_count"]
reason = "the publish count of the bank that the transmitter took is held in host_bclk and taken in clk after the synchronized take toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_addr", "u_core.u_spi.req_wdata", "u_core.u_spi.req_write"]
reason = "the register request is held in spi_sck and taken in clk after the synchronized request toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.spi_rdata"]
reason = "read data is loaded in clk within about 25 core cycles of the request and held through the dummy byte, so it is stable for several core periods before spi_sck samples it; the register read test checks the data at 20 MHz"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into four chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain changes from its bit-clock flops to the clk flops through one lockup latch, which holds the data for the half cycle between the two trees in shift"

# DRC
# The kit's extra rules are left out, as at a release of a design over 10,000 cells. With them
# the deck runs for over an hour on this die.
[decks]
extra_rules = false
