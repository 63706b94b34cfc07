include = "signoff/edm_chip.limits.toml"
design = "revision4/design.json"

# Release 1.7: revision 0x04 at 100 MHz with release 1.4's flow settings, a
# new layout of every mask. The layout's folder and the power window are
# variables, so that the same checks can be run on another release's layout
# (-D layout=...) and in another window (-D power_from=... -D power_to=...).
[vars]
layout = "build/release_1.7"
power_from = "second_start_ns"
power_to = "second_end_ns"

[files]
synth = "$layout/synth/edm_chip.v"
def = "$layout/final/edm_chip.def"
gds = "$layout/final/edm_chip.gds"

# Ports, pins, pin order and outline stay those of release 1.0, so that the
# die drops into the same package and board. make signoff builds 1.0's final
# layout first.
[frozen]
start = "build/final/edm_chip.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.7 is a new layout of release 1.0 for the same package and board"

# Targets of the low-power part, which release 1.7 keeps, beside the locked limits: the core period,
# the one-period bound on crossings and asynchronous inputs, setup kept at
# 0.30 ns, the project's hold bar at the fast corner, and power in the
# second-shot window.
[[goal]]
figure = "period_ns"
max = 10.0

[[goal]]
figure = "max_delays_ns"
max = 10.0

[[goal]]
figure = "setup_slack_ns"
min = 0.30

[[goal]]
figure = "hold_slack_ns"
min = 0.10

# Release 1.2's layout in this window (start figure, runs/power_1_4.rst):
# 57.589 mW, of which clock 6.909, registers 13.993 and logic 4.493. The
# goal is that figure less 10% of those three parts, 2.540 mW, rounded down.
[[goal]]
figure = "power_mw"
max = 55.04

# The final DEF places pad and bond pad cells, whose views are read with the
# technology and the standard cells.
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# MODES
# The core clock and every bound of one core period run at 10 ns.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "10.0" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { CORE_PERIOD = "10.0" }

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CORE_PERIOD = "10.0" }

# MACROS
# The models are the kit's, with a core that can hold one cell stuck in the
# macro that +stuck_macro names. make bench-models builds the first file.
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["build/sim/bist_models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/sram/edm_sram_2p_stuck_cell.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["build/sim/bist_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/sram/edm_sram_2p_stuck_cell.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["build/sim/bist_models/RM_IHPSG13_1P_256x16_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram/edm_sram_1p_stuck_cell.sv"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["build/sim/bist_models/RM_IHPSG13_1P_1024x32_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram/edm_sram_1p_stuck_cell.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/sim/bist_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "tb/sram/edm_sram_1p_stuck_cell.sv"]

# CORNERS
# The pad cells' views join each locked corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PADS
[[timing.macro_pin]]
name = ["u_pad_host_clk.u_cell/pad", "u_pad_host_valid.u_cell/pad", "u_pad_host_data_*.u_cell/pad", "u_pad_ring_dout.u_cell/pad"]
reason = "the 10 pF board load is above the output pad's characterized max_capacitance (2.6 pF at the slow corner) but inside its tables, which reach 30 pF"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and chains are added in the layout; the RTL ties the scan outputs low, so both are compared in functional mode"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["laser_trig"]
to = ["u_core.u_capture.u_trig_sync.u_stage1"]
reason = "the laser trigger is asynchronous to adc_clk; its rising edge is found after two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.ack", "u_core.u_ring.req"]
reason = "four-phase handshake between the ring and the register file, each level taken through two stages"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "rst_n and ring_rst_n are asserted asynchronously and released through two stages on their own clocks"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.u_sync_core_reset.u_stage2", "u_core.u_clock_reset.u_sync_ring_reset.u_stage2"]
modes = ["func", "bist"]
reason = "each domain's reset release is taken into the other domain through two stages, so that either side sees the other leave reset"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.cmd_addr", "u_core.u_ring.cmd_wdata", "u_core.u_ring.cmd_write"]
reason = "the command is held by the ring from before req rises until ack returns, and the register file takes it only on the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.rsp_error", "u_core.u_regs.rsp_rdata"]
reason = "the response is held by the register file from before ack rises until req falls, and the ring takes it only on the synchronized ack"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "laser_trig"]
modes = ["capture", "shift"]
reason = "in test mode the tester drives the resets straight past their synchronizers and holds them, with laser_trig, steady while it pulses scan_clk"

# POWER
# Power and IR drop are taken in frame 2's second shot, where both channels
# read, add and write every bin while frame 1 is fitted. The workload run
# prints the window's edges.
[power]
from_ns = "$power_from"
to_ns = "$power_to"

# DECKS
# The kit's recommended TopMetal2 rule TM2.bR, which its main deck leaves
# out, runs beside it.
[decks]
own = ["signoff/rules/topmetal2_wide.drc"]
