# Shimoni-SE

Shimoni-SE is the phase-derivative OFDR strain engine of a dynamic strain
interrogator ASIC. It sits between the range FFT and the host DMA, takes one
complex range bin per cycle at 81.92 MHz, compares it with a stored baseline
and with the previous sweep, unwraps the phase in time and along range, and
sends out a 24-bit strain and an 8-bit quality for every bin, 30 cycles later.
It is one flat sky130hd block, `shimoni`, with six 512x32 SRAMs.

![Routed layout of shimoni, run R8](doc/images/layout.png)

The north row holds the baseline trace and the even unwrap bank, the south row
the previous trace and the odd unwrap bank. The logic band between them runs
from the stream input (west) to the strain output (east). The picture is the
routed layout of run R8 (`make layout-picture WORK=build/pnr` on R8's build),
without the power grid.

## Status

Both revisions are signed off, and every project check passes on both:
`signoff run --release` gives SIGNOFF PASS for the base `shimoni` and for
the production revision `shimoni_eco`. The base goes to engineering
samples, and the production revision is a hold-and-transition ECO on the
base's routed layout (60 ps hold uncertainty, 1.0 ns maximum transition).
Release 1.2 is commit a86d52d, built from runs R8 and E5 ([release
note](doc/release.rst)).

- Base `shimoni` (run R8, `make signoff` in a clean clone of commit
  e1594ce): SIGNOFF PASS, 29 checks passed with `--release` (28 inside `make
  signoff`). Setup +0.051 ns at ss, hold +0.026 ns at ff, no pin over
  1.5 ns. Clock insertion 2.888 - 3.420 ns at ss, skew 0.532 ns.
- Production `shimoni_eco` (run E5, on R8's build): SIGNOFF PASS, 30
  checks passed with `--release` (29 inside `make signoff-eco`). Setup
  +0.069 ns at ss, hold +0.041 ns at ff with 60 ps of uncertainty, no pin
  over 1.0 ns, the frozen layout unchanged, 1.52% of the instances changed.
  Clock insertion 2.879 - 3.396 ns at ss, skew 0.516 ns.

Release 2.0 is in preparation and not signed off. It adds FADE_COUNT, the
number of faded bins of each sweep, to the production revision as a
functional ECO on its routed layout, the revision `shimoni_eco2` (ID
0x53480200; the Shimoni-SE interface, Fade count). Its RTL, model, cases and
testbench are a patch (`eco/fade_count.patch`) that `make eco2-source`
applies to a copy, so the frozen design is unchanged. On that copy
sign-off's design, bench and coverage checks pass, and the mutant check
misses its bar over all modules by one mutant (25 of 30, 85% needed), with
five survivors that change no output; the miss stands in
[signoff/pending](signoff/pending) ([F1](runs/f1.rst)). The ECO script
(`make eco2`) is not finished, and no layout of the revision is signed off.

The clock insertion delay, open in release 1.1 at 3.515 and 3.527 ns, is
met on both revisions by the rebuilt clock tree ([C8](runs/c8.rst), design
review F12 to F14), and has left [signoff/pending](signoff/pending).

`make signoff` exits 0 (run R9). R9 is `make signoff` in a clean clone of
commit 523c060, in an empty build folder, on 8 threads. The end of a working
session stopped its first invocation in the ECO, after the base was built and
signed off; `make signoff` again in the same folder, at commit 4f2d728, built
no base stage again (every stamp held), ran the ECO once, signed off both
revisions, passed every project check on both and exited 0. Its base and ECO
layouts are identical to R8's and E5's (routed DEF and netlist, line for
line), with the same sign-off figures ([runs/e5.rst](runs/e5.rst)). The
release's figures come from R8 and E5, which built the same layouts: R8's
`make signoff` was cut off in the ECO as well, and the ECO, its sign-off and
checks, and the base's idle-power check ran by their own make targets and
scripts on R8's build folder at commit 523c060. On this machine the whole
target takes longer than a working session (detailed routing 2 hours, the
ECO over an hour, each idle-power run over an hour), so no single
uninterrupted invocation has been run.

## Targets and results

Each figure names its run; R8 is `make signoff` of commit e1594ce and E5 the
production ECO on its build (commit 523c060, with the same flow inputs).
Runs are described in [runs/](runs/runs.rst). Timing and power through the
SRAMs rest on their typical-only Liberty, so those figures are estimates.

| target | specification | base `shimoni` | run | production `shimoni_eco` | run |
|---|---|---|---|---|---|
| core clock, func, ss_100C_1v60 | 12.207 ns, setup slack >= 0 | +0.051 ns | R8 | +0.069 ns | E5 |
| hold, every corner and mode | slack >= 0 (40 ps uncertainty base, 60 ps ECO) | +0.026 ns at ff, +0.068 ns at tt | R8 | +0.041 ns at ff, +0.128 ns at tt | E5 |
| shift mode, 40 ns | setup and hold slack >= 0 | +9.216 ns setup at ss, hold as above | R8 | +9.421 ns | E5 |
| max transition | 1.5 ns base, 1.0 ns ECO | 0 over | R8 | 0 over | E5 |
| max load | the cells' limits | 0 over | R8 | 0 over | E5 |
| ECO changes | at most 3% of the instances, a few sites | -- | -- | 1.52% (575 added, 630 resized; 1.42% by sign-off's count), largest move 5 sites and 1 row, no macro or clock-tree cell changed | E5, `scripts/check_eco_changes.py` |
| clock insertion delay at ss | 3.5 ns | 2.888 - 3.420 ns over every register and SRAM clock pin | R8, `scripts/clock_report.py` | 2.879 - 3.396 ns | E5, `scripts/clock_report.py` |
| clock skew | 0.6 ns | 0.532 ns at ss, 0.176 ns at ff | R8, `scripts/clock_report.py` | 0.516 ns at ss, 0.170 ns at ff | E5, `scripts/clock_report.py` |
| clock-pin slew at tt | 150 ps (sign-off) | 0 over, worst 81.0 ps | R8, sign-off clocks | 0 over, worst 81.2 ps | E5 |
| sustained rate | 1,024 cycles per 1,024-beat sweep | 1,024 | bench, workload | same logic | -- |
| latency | at most 34 + W/2 = 38 cycles | 30 cycles (26 + W/2) | bench, every run | same logic | -- |
| cells | about 37,000 (an estimate) | 75,248 synthesised, 79,115 placed | R8 | 79,690 placed | E5 |
| utilisation at the floorplan | 45% | 45.5% (48.3% as placed) | R2 | -- | -- |
| outline | about 1.6:1 | 1.70:1 core (2,186.38 x 1,286.56 um), 1.68:1 die (2,212.14 x 1,316.48 um) | R2, R8 | same | -- |
| flops behind clock gates | at least 90% | 92.7% | R8, `scripts/clock_report.py` | same | -- |
| idle power | at most 15% of full load | 6.5% for the standard cells (2.984 of 45.671 mW; 3.091 of 56.923 mW with the SRAMs' estimate) | R8's build, `scripts/idle_power.py` | 6.5% for the standard cells (2.985 of 46.074 mW) | E5, `scripts/idle_power.py` |
| hold buffers | under 8% of cell area | 0.02% | R8 | 0.03% | E5 |
| static IR drop | 2% per rail | 0.055% (every met5 strap fed, a lower bound) | R8 | 0.055% | E5 |
| DRC, LVS, antenna | clean | clean | R8 | clean | E5 |
| RTL coverage | 90% lines and branches | 100% lines, 99.2% branches | sign-off coverage, in CI and R8 | same RTL | -- |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 90% (18 of 20) | sign-off mutants, in CI and R8 | same RTL | -- |

The outline is 1.70:1 at the core, as derived in the specification (three
macro columns and their channels fix the width), and 1.68:1 at the die,
because the routing margin adds about the same to both sides. The
requirements' 37,000 cells is an estimate. The specification corrects the
planned size to the measured one, unit by unit.

## RTL changes after the freeze

The RTL was frozen at commit 60dc587. Four changes followed, each with its
reason in its commit: the core-in-reset crossing from the core reset
synchroniser's output flop (R2's shift-mode slack report), the APB slave held
until its synchronisers fill after a reset (the testbench case
`first_cycle`), two assertions that every SRAM access falls on an edge
that its section gate passes (finding R15), and the two status crossings of
design review F15 and F16: the length-error toggle changes at most once in
three `clk` cycles, and the sweep count crosses in three flops and reads 0
while CORE_RESET is 1 (the case `length_pairs` and the assertion in
`apb_registers`).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, which replays the generated cases |
| `model/` | bit-exact reference model (Python) |
| `tests/` | model self-test, case generator, generated cases in `tests/cases/` |
| `constraints/` | SDC by mode (`func`, `shift`) and interface |
| `flow/` | OpenROAD-flow-scripts configuration, hooks, floorplan generator, power grid |
| `scripts/` | the project's own checks on the layout (floorplan, clock tree, hold buffers, idle power, four-state reset, scan shift, ECO constraints and changes, hand-off views) and timing triage |
| `eco/` | the production ECO on the routed base (`make eco`), and the release 2.0 revision: its patch (`fade_count.patch`) and its ECO on the production layout (`make eco2`) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | table of runs and records |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's self-test, checks the committed cases against a fresh
generation, runs `signoff run signoff/shimoni.toml --only
lock,design,bench,coverage,mutants` and, on the release 2.0 copy that
`make eco2-source` builds, `signoff run signoff/shimoni_eco2.toml --only
design,bench`, and then the flow from a clean build
folder through global placement with the early sign-off (`signoff run
--early`), the flow's own constraint checks and the floorplan check. Other
targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make
grt`, `make route`, `make final` (GDS), `make timing`, `make triage`, `make
picture`, `make layout-picture` (of `WORK`, by default `build/flow`; `WORK=build/pnr` for the
sign-off build). Stages rerun when the content of their
inputs changes.

The sign-off of the three revisions is

    make signoff

It builds every stage from the RTL to the GDS in `build/pnr` (or
`SIGNOFF_WORK`) and runs `signoff run signoff/shimoni.toml --record`. The
project's checks of the same database run beside it or after it:
`scripts/check_floorplan.py`, `scripts/clock_report.py` (insertion delay,
skew and gated flops, with sign-off's parasitics), `scripts/hold_buffers.py`,
`scripts/idle_power.py`, `scripts/four_state_reset.py` and
`scripts/scan_shift.py`, and `make views` writes the hand-off views under
`build/handoff/shimoni` and checks them against each other
(`scripts/check_views.py`). A sign-off run of the parasitics check alone
(`make signoff-spef`) writes the base's SPEF within minutes, equal to the
whole run's but for its date line, and the ECO starts from it while the
base's sign-off and checks go on beside it. `make
signoff-eco` runs the ECO on the routed base (`make eco`), signs the revision
off with `signoff/shimoni_eco.toml --record`, runs `scripts/check_eco_sdc.py`,
`scripts/check_eco_changes.py` and the same checks on it, and writes its views
under `build/handoff/shimoni_eco`. In the same way `make signoff-eco-spef`
gives the production layout's SPEF, and `make signoff-eco2` builds the
release 2.0 revision on it (`make eco2`), signs it off with
`signoff/shimoni_eco2.toml --record` and runs its checks. Every check runs even when one before it
fails, and the target fails if any did. For a release, `signoff run
signoff/shimoni.toml --release` and `signoff run signoff/shimoni_eco.toml
--release` (each with its own `--out`) apply the release bars to the same
build, where nothing may be open. In R7, from a clean checkout on
8 cores, the base took 65 minutes to its GDS and 14 minutes to sign off,
and the whole target 2 hours 18 minutes. On the slower machine of R8 and
E5 the base took 3 hours 8 minutes to its GDS (detailed routing 2 hours
10 minutes) and 34 minutes to sign off, the ECO 61 minutes and its sign-off
44, and each idle-power run over an hour; the whole target took two invocations
there (R9), the second of which took 3 hours 22 minutes from a built base
to exit 0. When a run is cut off, `make signoff` again in the same
folder builds no stage whose inputs are unchanged. It signs off both
revisions again and runs their checks, but it keeps a finished ECO, whose
stamp leaves out the date line of sign-off's SPEF (two sign-off runs of
R8's base wrote SPEF that differ in that line only).

The project needs these tools on the machine: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys (with its
built-in `read_slang`), Verilator 5, Icarus Verilog, KLayout, Python 3, and
the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` under
`$PDK_ROOT`. `make picture` and `make layout-picture` also need ImageMagick.
`build/` holds every generated file and is not kept in the repository.
