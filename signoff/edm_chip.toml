include = "signoff/edm_chip.limits.toml"
design = "design.json"

[files]
synth = "build/synth/edm_chip.v"
def = "build/final/edm_chip.def"
gds = "build/final/edm_chip.gds"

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
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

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
# Power and IR drop are taken in the workload's peak window, while both
# channels accumulate and a fit runs. The workload run prints its edges.
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# DECKS
# The kit's recommended TopMetal2 rule TM2.bR, which its main deck leaves
# out, runs beside it.
[decks]
own = ["signoff/rules/topmetal2_wide.drc"]
