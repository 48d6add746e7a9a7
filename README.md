# Shimoni-SE

Shimoni-SE is the phase-derivative OFDR strain engine of a dynamic strain
interrogator ASIC. It sits between the range FFT and the host DMA, takes one
complex range bin per cycle at 81.92 MHz, compares it with a stored baseline
and with the previous sweep, unwraps the phase in time and along range, and
sends out a 24-bit strain and an 8-bit quality for every bin, 30 cycles later.
It is one flat sky130hd block, `shimoni`, with six 512x32 SRAMs.

![Placement of shimoni](doc/images/placement.png)

The north row holds the baseline trace and the even unwrap bank, the south row
the previous trace and the odd unwrap bank. The logic band between them runs
from the stream input (west) to the strain output (east).

## Targets and results

The design is **not signed off**. The figures below come from the RTL of
commit 8178933 and the flow of commit 4ff7b49. Runs are described in
[runs/](runs/runs.rst).
Timing through the SRAMs rests on their typical-only Liberty, so every timing
figure here is an estimate. Placement figures use ideal clocks.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60, 5% OCV, 0.37 ns uncertainty | 12.207 ns, setup slack >= 0 | placed WNS -0.014 ns, TNS -0.014 ns (1 endpoint); within the 5% of the period asked of placement | P3 |
| hold at ff, 40 ps uncertainty | slack >= 0 | not measured (no clock tree yet) | - |
| sustained rate | 1,024 cycles per 1,024-beat sweep | 1,024 | bench, workload |
| latency | at most 34 + W/2 = 38 cycles | 30 cycles (26 + W/2) | bench, every run |
| window W | 8 to 32, nearest 37,000 cells | 8 | S1, S2 |
| cells | about 37,000 | 75,560 (area 0.412 mm2 of standard cells) | S2 |
| utilisation at the floorplan | 45% | 45.0% | P3 |
| outline | about 1.6:1 | core 2,186.38 x 1,251.20 um, 1.75:1 | P3 |
| max transition | 1.5 ns | no violation after placement repair | P3 |
| signal layers | met1 to met4 | met1 to met4, no signal wire above met4 | P3 |
| skew, insertion delay | 0.6 ns, 3.5 ns | not built yet | - |
| flops behind clock gates | at least 90% | not measured | - |
| idle power | at most 15% of full load | not measured | - |
| hold buffers | under 8% of cell area | not measured | - |
| static IR drop | 2% per rail | not measured | - |
| control outputs after reset, four-state netlist simulation | never unknown | none unknown in 2,651 samples; ID read 0x53480100 | `scripts/four_state_reset.py` on the synthesised netlist |
| RTL coverage | 90% lines and branches | 100% lines, 98.7% branches | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 85% (17 of 20) | sign-off mutants |

What is open: clock tree, scan stitching, routing, GDS, the complete sign-off
run and the project's own checks that need a routed layout. The scan shift
check (`scripts/scan_shift.py`) is written and passes only on a trial
stitching outside the flow, so it is not counted here. The items that
sign-off or the project's scripts have found unmet stand in
[signoff/pending](signoff/pending).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, which replays the generated cases |
| `model/` | bit-exact reference model (Python) |
| `tests/` | model self-test, case generator, generated cases in `tests/cases/` |
| `constraints/` | SDC by mode (`func`, `shift`) and interface |
| `flow/` | OpenROAD-flow-scripts configuration, hooks, floorplan generator, power grid |
| `scripts/` | floorplan and scan check, timing triage |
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
targets: `make synth`, `make floorplan`, `make place`, `make timing`, `make
triage`, `make picture`. Stages rerun when the content of their inputs
changes.

The project needs these tools on the machine: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys (with its
built-in `read_slang`), Verilator 5, Python 3, and the sky130A PDK with
`sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`. `make picture`
also needs ImageMagick. `build/` holds every generated file and is not kept
in the repository.
