include = "signoff/shimoni.limits.toml"
design = "design.json"

# Production revision: the base's routed layout after the hold-and-transition
# ECO (make eco). The base's build folder under build/, pnr unless named.
[vars]
work = "pnr"

# The ECO changes no logic, so the synthesised netlist stays the base's.
[files]
synth = "build/$work/results/sky130hd/shimoni/base/1_2_yosys.v"
odb = "build/$work/eco/results/sky130hd/shimoni/base/6_final.odb"
gds = "build/$work/eco/results/sky130hd/shimoni/base/6_final.gds"

# Against the base's routed layout. Cells may be added and resized, and
# resized cells moved a few sites; nothing that the rules fix may change.
[frozen]
start = "build/$work/results/sky130hd/shimoni/base/6_final.odb"
keep = ["logic", "ports", "clock_tree", "pins", "pin_order", "outline"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# run-time copy with ANTENNAGATEAREA 0.06 on each input pin (make views)
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Full load: power and drop from the workload's busy window, ten sweeps at
# the sustained duty
[power]
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# functional mode first, as the main one
[[mode]]
name = "func"
sdc = ["constraints/eco/shimoni_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/shimoni_eco_shift.sdc"]

# The SRAM Liberty limits addr0, wmask0 and addr1 to 0.04 ns, below what any
# sky130hd cell drives; these pins are held to the SDC's 1.0 ns instead.
[[timing.macro_pin]]
name = ["u_*/u_sram/addr0*", "u_*/u_sram/wmask0*", "u_*/u_sram/addr1*"]
reason = "the kit's 0.04 ns input slew limit lies below what any cell drives"

# The registers are narrower than the APB bus. Read data above bit 15 carries
# only the ID word, and write data above bit 15 reaches no register.
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[20]", "apb_prdata[21]",
         "apb_prdata[23]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "bits of the ID word that are 0, and no other register is wider than 16 bits"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
         "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
         "apb_pwdata[31]"]
reason = "no writable register is wider than 16 bits"

# Synthesis drops the angle registers' low bits that the quadrant fold and
# the angle table keep at 0, so the bits that they feed have no proved match.
[[retimed]]
registers = ["u_cordic_base.z_stage*", "u_cordic_prev.z_stage*"]
reason = "constant low bits of the CORDIC angle pipeline removed by synthesis"

# Scan flops replace the plain ones after synthesis and the flow stitches the
# chains, so the synthesised netlist has neither.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Clock-domain crossings between clk and apb_clk, as the specification lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers/config_request*", "u_apb_registers/capture_request*"]
reason = "configuration and capture request levels into two-flop synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers/config_threshold*", "u_apb_registers/config_scale*"]
reason = "held while the request is up, loaded on the synchronised configuration request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_control/config_acknowledge*", "u_core_control/reload_request*",
        "u_core_control/capture_acknowledge*", "u_core_control/baseline_valid*"]
reason = "acknowledge, reload and baseline levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_control/sweep_count*"]
stages = 3
reason = "the Gray-coded sweep count, one flop more than the core-reset level"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_control/gap_toggle*", "u_core_control/length_toggle*"]
stages = 3
reason = "error event toggles into three-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset/stage*"]
to = ["u_apb_registers/u_core_reset_sync/*"]
reason = "the core reset synchroniser's output level for the APB core-reset indicator"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its own two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins drive the flops directly, past the synchronisers"

# The ECO adds or resizes at most 3% of the base's placed cells (fill, taps
# and decaps aside).
[[goal]]
figure = "eco_change_pct"
value = "(cells_added + cells_resized) * 100 / (placed_cells - cells_added + cells_removed)"
max = 3
