# ============================================================================
# alnwick_demod.toml
# Sign-off configuration of the chip
# ============================================================================

include  = "signoff/alnwick_demod.limits.toml"
design   = "design.json"
patience = 2

# The full run reads the platform's views of the kit by default and leaves
# out the pads' LEF when it reads a DEF, so the list names it.
[platform]
lef = [
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
]

# The flow folder can be moved with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/alnwick_demod.v"
def   = "$flow/final/alnwick_demod.def"
gds   = "$flow/final/alnwick_demod.gds"

# The kit's extra rules are left out, as at a release of over 10,000 cells,
# to keep a full run within the hour.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Corners: the pads' own Liberty beside the kit's cells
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
# Supply feed points
# ----------------------------------------------------------------------------
# Points on the core ring in front of the six VDD and six VSS core pads, and
# on the rails of the I/O supply pads, for the 2,782.08 um die with the pad
# ring 55 um in. `make power-sources` prints them anew for the floorplan in
# the build.
[power]
sources.VDD = [["TopMetal1", 2533.92, 1083.00], ["TopMetal2", 652.00, 2533.92], ["TopMetal2", 1763.00, 2533.92], ["TopMetal2", 483.00, 248.16], ["TopMetal2", 1804.00, 248.16], ["TopMetal1", 248.16, 1143.00]]
sources.VSS = [["TopMetal1", 2518.92, 1699.00], ["TopMetal2", 1207.00, 2518.92], ["TopMetal2", 2040.00, 2518.92], ["TopMetal2", 1308.00, 263.16], ["TopMetal2", 2299.00, 263.16], ["TopMetal1", 263.16, 1639.00]]
sources.IOVDD = [["TopMetal2", 2620.75, 312.00], ["TopMetal2", 374.00, 2620.75], ["TopMetal2", 318.00, 161.25], ["TopMetal2", 161.25, 318.00]]
sources.IOVSS = [["TopMetal2", 2679.75, 2470.00], ["TopMetal2", 2318.00, 2679.75], ["TopMetal2", 2465.00, 102.25], ["TopMetal2", 102.25, 2465.00]]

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
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "extest"
sdc  = ["constraints/extest.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Tester budgets on the link pins in test modes
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["smp_frame", "smp_data*", "host_ready"]
modes     = ["shift", "capture"]
input_pct = [10.0, 30.0]

[[timing.port]]
name       = ["host_clk", "host_valid", "host_data*", "irq"]
modes      = ["shift", "capture"]
output_pct = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Board test
# ----------------------------------------------------------------------------
# The core keeps its clocks in extest, where the locked limits give tck alone,
# so the specification's limits of the core, sample-link and host clocks are
# given again for that mode.
[[timing.clock]]
name           = "clk"
modes          = ["extest"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "smp_clk"
modes          = ["extest"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "hclk"
modes          = ["extest"]
period_ns      = 34.78
uncertainty_ns = [0.05, 0.3]

# Pins with a boundary-scan cell against tck, as a board test drives them
# (interface specification, section Pins)
[[timing.port]]
name     = ["smp_data*", "smp_frame", "host_ready", "pps", "rst_n"]
modes    = ["extest"]
input_ns = [0.0, 20.0]

[[timing.port]]
name      = ["host_clk", "host_valid", "host_data*", "irq"]
modes     = ["extest"]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Board loads on the output pads
# ----------------------------------------------------------------------------
[[timing.port]]
name    = "*"
load_ff = 5000.0

[[timing.macro_pin]]
name   = ["u_pad_host_clk/pad", "u_pad_host_valid/pad", "u_pad_host_data_*/pad", "u_pad_tdo/pad", "u_pad_irq/pad"]
reason = "the board load of 5 pF lies beyond the pads' Liberty limit of about 2.6 pF, though within their timing tables"

# ----------------------------------------------------------------------------
# Registers clocked apart
# ----------------------------------------------------------------------------
[[timing.offset]]
name   = ["u_core.hclk_count*"]
reason = "the hclk divider takes its clock from a trunk spur of its own, about 1.3 ns ahead of the core registers, so that hclk and the forwarded host_clk, against which the host pins are timed, meet the core mean; in shift and capture it drives host_clk as a port register"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = []
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree"

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["clk", "smp_clk", "smp_frame", "smp_data", "host_ready", "pps", "rst_n", "u_core.u_host_tx.host_data", "u_core.u_host_tx.host_valid", "u_core.u_ctrl.irq", "u_core.hclk_count[1]"]
to     = ["u_bsc_*.capture_stage"]
reason = "boundary-scan capture stages sample their pins and the core's outputs on tck, and a value that moves near that edge has no defined captured value (interface specification, section Test access port)"

[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["u_bsc_host_data_*.capture_stage"]
modes  = ["capture"]
reason = "in capture mode the host_data cells capture the scan-out, the last element of each chain, which the stitch picks by place, and a capture stage samples it on tck with no defined value near that edge"

[[crossing]]
scheme = "other"
from   = ["smp_frame", "smp_data", "host_ready"]
modes  = ["extest"]
reason = "in a board test the pins carry the test's values, which the core takes without use, and the core is reset before functional use"

[[crossing]]
scheme = "synchroniser"
from   = ["pps"]
reason = "GPS pulse per second from an outside pin"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_smp_rx.u_fifo.write_gray", "u_core.u_smp_rx.u_fifo.read_gray"]
reason = "Gray pointers of the sample FIFO, one synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_smp_rx.u_error_event.count_gray", "u_core.u_smp_rx.u_lost_event.count_gray"]
reason = "link error and lost-sample events, counted in Gray code into the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_smp_rx.u_error_event.seen_gray", "u_core.u_smp_rx.u_lost_event.seen_gray"]
reason = "link error and lost-sample events taken by the core, counted in Gray code back into the sample clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_tap.bist_req", "u_core.u_mbist.bist_done", "u_core.u_mbist.running", "u_core.u_mbist.req_taken"]
reason = "TAP request and BIST acknowledge between the test clock and the core clock"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_smp_rx.u_fifo.entries"]
reason = "sample FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_mbist.bist_fail"]
reason = "BIST fail bits, held while the TAP reads them behind the synchronized done flag"

[[crossing]]
scheme   = "reset"
from     = ["rst_n"]
modes    = ["func", "bist", "extest"]
gated_by = ["u_core.u_mbist.running"]
reason   = "chip reset, asserted at once and released through one synchronizer a domain, and held while the BIST runs"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_reset_ctrl.u_chip_sync.stage2", "u_core.u_reset_ctrl.u_smp_sync.stage2", "u_core.u_mbist.running"]
reason = "core reset and BIST hold, taken into the sample and host domains through their own synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "in test mode the reset pad drives every asynchronous reset straight, as scan needs"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
reason = "TAP reset, asynchronous to every clock as IEEE 1149.1 has it. It resets the TAP, and the BIST request handshake through one synchronizer in the core clock"
