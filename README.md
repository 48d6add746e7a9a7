# Shimoni-SE

Shimoni-SE is the phase-derivative OFDR strain engine of a dynamic strain
interrogator ASIC. It sits between the range FFT and the host DMA, takes one
complex range bin per cycle at 81.92 MHz, compares it with a stored baseline
and with the previous sweep, unwraps the phase in time and along range, and
sends out a 24-bit strain and an 8-bit quality for every bin, 30 cycles later.
It is one flat sky130hd block, `shimoni`, with six 512x32 SRAMs.

![Routed layout of shimoni, run R2](doc/images/layout.png)

The north row holds the baseline trace and the even unwrap bank, the south row
the previous trace and the odd unwrap bank. The logic band between them runs
from the stream input (west) to the strain output (east). The picture is the
routed layout of run R2 (`make layout-picture`), without the power grid.

## Targets and results

The design is **not signed off**. The last complete sign-off run, R2, ends in
SIGNOFF FAIL on three checks, and with those items in
[signoff/pending](signoff/pending) they stand open. The figures below come
from R2, built from the RTL of commit 60dc587 and the flow of commit f39f720
(`make signoff`). Runs are described in [runs/](runs/runs.rst). Timing and
power through the SRAMs rest on their typical-only Liberty, so those figures
are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, func, ss_100C_1v60 | 12.207 ns, setup slack >= 0 | +0.211 ns | R2, sign-off slack |
| hold, every corner and mode | slack >= 0 | +0.054 ns (ff) | R2, sign-off slack |
| shift mode, 40 ns | setup and hold slack >= 0 | setup -3.086 ns at ss on one path, rst_n to the APB core-reset status synchroniser (open) | R2, sign-off slack |
| sustained rate | 1,024 cycles per 1,024-beat sweep | 1,024 | bench, workload |
| latency | at most 34 + W/2 = 38 cycles | 30 cycles (26 + W/2) | bench, every run |
| window W | 8 to 32, nearest 37,000 cells | 8 | S1, S2 |
| cells | about 37,000 | 75,409 synthesised, 78,048 placed (open) | R2 |
| utilisation at the floorplan | 45% | 45.5% (48.3% as placed) | R2, `scripts/check_floorplan.py` |
| outline | about 1.6:1 | core 2,186.38 x 1,286.56 um, 1.70:1 | R2 |
| max transition | 1.5 ns | 4 pins over on the APB read data, worst 1.58 ns (open) | R2, sign-off electrical |
| clock-pin slew at tt | 150 ps (sign-off) | 33 of 3,997 pins over, worst 246 ps (open) | R2, sign-off clocks |
| signal layers | met1 to met4 | met1 to met4 | R2, sign-off routing and `scripts/check_floorplan.py` |
| skew, insertion delay at ss | 0.6 ns, 3.5 ns | 0.658 ns, 4.161 ns over every register and SRAM clock pin (open); sign-off's skew 0.550 ns | R2, `scripts/clock_report.py` |
| flops behind clock gates | at least 90% | 92.7% (3,705 of 3,997) | R2, `scripts/clock_report.py` |
| idle power | at most 15% of full load | 5.1% (1.98 against 39.02 mW of standard cells, tt) | R2, `scripts/idle_power.py` |
| hold buffers | under 8% of cell area | 0.12% (56 buffers) | R2, `scripts/hold_buffers.py` |
| static IR drop | 2% per rail | 0.06% (fed over every met5 strap pin, a lower bound) | R2, sign-off ir |
| power, busy window | none | 94.85 mW, of which 41.30 mW SRAM estimate | R2, sign-off power |
| DRC, LVS, antenna | clean | clean | R2, sign-off |
| control outputs after reset, four-state netlist simulation | never unknown | none unknown; ID read 0x53480100 | R2, `scripts/four_state_reset.py --stitched` |
| scan shift through every chain | no bit wrong | 1,232 bits through 9 chains, none wrong | R2, `scripts/scan_shift.py` |
| RTL coverage | 90% lines and branches | 100% lines, 98.7% branches | sign-off coverage, in CI |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 85% (17 of 20) | sign-off mutants, in CI |

What stays open, each with its cause, is listed in
[signoff/pending](signoff/pending) and in [the R2 record](runs/r2.rst). In
short: the shift-mode budget of the core reset pin, 10 ns from a mean clock
arrival of 3.6 ns, cannot fit the 12.2 ns crossing bound; the clock tree is
0.66 ns past its insertion budget; some clock leaves and the APB read data
still drive long wires; and the block has twice the planned cells.

## RTL freeze

The RTL is frozen at commit 60dc587, the last commit that changed `rtl/`.
The routed runs asked for no RTL change: the bank select that missed by
0.13 ns in R1 met with a higher repair margin in R2. From here on an RTL
change needs a reason from a report, a review or a failing test, and names
it in its commit.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, which replays the generated cases |
| `model/` | bit-exact reference model (Python) |
| `tests/` | model self-test, case generator, generated cases in `tests/cases/` |
| `constraints/` | SDC by mode (`func`, `shift`) and interface |
| `flow/` | OpenROAD-flow-scripts configuration, hooks, floorplan generator, power grid |
| `scripts/` | the project's own checks on the layout (floorplan, clock tree, hold buffers, idle power, four-state reset, scan shift) and timing triage |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, verification plan, design review |
| `runs/` | table of runs and records |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test, checks the committed cases against a fresh
generation, runs `signoff run signoff/shimoni.toml --only
lock,design,bench,coverage,mutants`, and then the flow from a clean build
folder through global placement with the early sign-off (`signoff run
--early`), the flow's own constraint checks and the floorplan check. Other
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make
grt`, `make route`, `make final` (GDS), `make timing`, `make triage`, `make
picture`, `make layout-picture`. Stages rerun when the content of their
inputs changes.

The sign-off of the routed block is

    make signoff

It builds every stage from the RTL to the GDS in `build/pnr` (or
`SIGNOFF_WORK`), runs `signoff run signoff/shimoni.toml --record`, and then
the project's checks of the same database: `scripts/check_floorplan.py`,
`scripts/clock_report.py` (insertion delay, skew and gated flops, with
sign-off's parasitics), `scripts/hold_buffers.py`, `scripts/idle_power.py`,
`scripts/four_state_reset.py` and `scripts/scan_shift.py`. Every check runs
even when one before it fails, and the target fails if any did. From a clean
checkout it takes about two hours on 8 cores, a third of it in the idle-power
simulation.

The project needs these tools on the machine: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys (with its
built-in `read_slang`), Verilator 5, Icarus Verilog, KLayout, Python 3, and
the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` under
`$PDK_ROOT`. `make picture` and `make layout-picture` also need ImageMagick.
`build/` holds every generated file and is not kept in the repository.
