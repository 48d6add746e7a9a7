# Shimoni-SE

Shimoni-SE is the phase-derivative OFDR strain engine of a dynamic strain
interrogator ASIC. It sits between the range FFT and the host DMA, takes one
complex range bin per cycle at 81.92 MHz, compares it with a stored baseline
and with the previous sweep, unwraps the phase in time and along range, and
sends out a 24-bit strain and an 8-bit quality for every bin, 30 cycles later.
It is one flat sky130hd block, `shimoni`, with six 512x32 SRAMs.

![Routed layout of shimoni, run R11](doc/images/layout.png)

The north row holds the baseline trace and the even unwrap bank, the south row
the previous trace and the odd unwrap bank. The logic band between them runs
from the stream input (west) to the strain output (east). The picture is the
routed layout of run R11 (`make layout-picture WORK=build/pnr` on R11's
build), without the power grid.

## Status

Release 1.3 (commit 669ca7b, runs R11 and E8, [release
note](doc/release.rst)) is the last
release: both revisions signed off, every project check passing on both,
from the RTL with the two status crossings mended (design review F15 and
F16, [RTL changes after the freeze](#rtl-changes-after-the-freeze)). It
supersedes release 1.2 (commit a86d52d, runs R8 and E5), whose RTL has both
faults: LENGTH_ERROR can stay clear after two length errors one `clk` cycle
apart, and a read of SWEEP_COUNT at a core reset can return a count that
never existed.

- Base `shimoni` (R11, `make WORK=build/pnr final` at commit 97a72ef's
  flow inputs, then `make signoff-base`; [runs/r11.rst](runs/r11.rst)):
  SIGNOFF PASS, 29 checks passed, and 30 with `--release`. Setup +0.187 ns
  at ss, hold +0.038 ns at ff, no pin over 1.5 ns. The project's clock
  report passes: skew 0.417 ns and insertion 2.960 to 3.377 ns at ss. The
  floorplan, hold-buffer, four-state and scan-shift checks pass, and the 15
  hand-off views. Idle power is 7.1% of full load for the standard cells
  (3.262 of 45.638 mW; 3.368 of 56.889 mW with the SRAMs' estimate).
- Production `shimoni_eco` (E8, `make eco` and `make signoff-eco` on R11's
  build at commit ae9d328): SIGNOFF PASS, 30 checks passed, and 31 with
  `--release`. Setup +0.244 ns at ss, hold +0.049 ns at ff with 60 ps of
  uncertainty, no pin over 1.0 ns. The ECO changed 1.79% of the instances
  (710 added with their antenna diodes, 712 resized), and the ECO
  constraint, ECO change, hold-buffer, four-state and scan-shift checks
  pass, and the 15 hand-off views. The project's clock report passes (skew
  0.407 ns, insertion 2.966 to 3.373 ns at ss). Idle power is 7.1% of full load for the
  standard cells (3.263 of 46.197 mW; 3.369 of 57.449 mW with the SRAMs'
  estimate).

The ECO judges each net by sign-off's SPEF of the base as well as by the
global-route estimate that it repairs with: E7, the ECO on the same build
before that, missed the 1.0 ns transition by 2 ps on one net that the
estimate read a quarter lighter than the SPEF. The first layout of the
mended RTL, R10 with its ECO E6 ([runs/r10.rst](runs/r10.rst)), missed the
specification's clock skew by 1 ps (0.601 ns); R11 balances the clock
sections more tightly.

Release 2.0 is in preparation and not signed off. It adds FADE_COUNT, the
number of faded bins of each sweep, to the production revision as a
functional ECO on its routed layout, the revision `shimoni_eco2` (ID
0x53480200; the Shimoni-SE interface, Fade count). Its RTL, model, cases and
testbench are a patch (`eco/fade_count.patch`) that `make eco2-source`
applies to a copy, so the frozen design is unchanged. On that copy,
rebased onto the mended status crossings, sign-off's design, bench,
coverage and mutant checks passed in [R10](runs/r10.rst) (mutants 26 of 30
and 17 of 20). `make eco2` builds the
revision's layout on the production layout in five steps. In run F3
([runs/f3.rst](runs/f3.rst)) they built the revision's GDS: the finish
step's antenna repair, which crashed in F2 on gaps in the diodes' names,
left no antenna violation, and its repair of the nets that extraction of
the routing put over a limit (three nets, 4 cells added) ran before the
fill. Its sign-off (`make signoff-eco2`) passed 29 checks, among them
antenna, electrical, slack (setup +0.289 ns, hold +0.048 ns), DRC, LVS,
equivalence and frozen, and failed one: mutants, 25 of 30 (83.3% against
the specification's 85%), where mutant 19, which R10's run proved to change
no output, survived in three runs, one of them on an otherwise idle machine. So the revision is still not signed off, and that
miss is open.

The clock insertion delay, open in release 1.1 at 3.515 and 3.527 ns, is
met since the clock tree was rebuilt ([C8](runs/c8.rst), design review F12
to F14): 3.420 ns in R8 and 3.377 ns in R11, at ss.

`make signoff` runs the base, the production ECO and the release 2.0 ECO
with their sign-offs, checks and views. No invocation of the whole target
has exited 0 since run R9 (commit 4f2d728, the RTL of release 1.2). Run F2
([runs/f2.rst](runs/f2.rst)) ran it in an empty build folder on a new
machine: the base and production steps passed with the same sign-off
figures as R11 and E8, and the release 2.0 step stopped. Run F3
([runs/f3.rst](runs/f3.rst)) then built the release 2.0 revision on that
folder with `make eco2` and ran `make signoff-eco2`, which exits 1 on the
mutants miss above; the whole target was not run again after those changes.
R11 and E8 ran the base and production steps by their own targets
(`final`, `signoff-spef`, `signoff-base`, `signoff-checks`, `views`, `eco`,
`signoff-eco`) in one build folder.

## Targets and results

Each figure names its run: R11 is the base built from the mended RTL (at
commit 97a72ef's flow inputs) and E8 the production ECO on its build (at
commit ae9d328), release 1.3's. Runs are described in [runs/](runs/runs.rst).
Timing and power through the SRAMs rest on their typical-only Liberty, so
those figures are estimates.

| target | specification | base `shimoni` | run | production `shimoni_eco` | run |
|---|---|---|---|---|---|
| core clock, func, ss_100C_1v60 | 12.207 ns, setup slack >= 0 | +0.187 ns | R11 | +0.244 ns | E8 |
| hold, every corner and mode | slack >= 0 (40 ps uncertainty base, 60 ps ECO) | +0.038 ns at ff, +0.126 ns at tt | R11 | +0.049 ns at ff, +0.138 ns at tt | E8 |
| shift mode, 40 ns | setup and hold slack >= 0 | +9.371 ns setup at ss, hold as above | R11 | +9.371 ns | E8 |
| max transition | 1.5 ns base, 1.0 ns ECO | 0 over | R11 | 0 over | E8 |
| max load | the cells' limits | 0 over | R11 | 0 over | E8 |
| ECO changes | at most 3% of the instances, a few sites | -- | -- | 1.79% (710 added, 712 resized), largest move 5 sites and 1 row, no macro or clock-tree cell changed | E8, `scripts/check_eco_changes.py` |
| clock insertion delay at ss | 3.5 ns | 2.960 - 3.377 ns over every register and SRAM clock pin | R11, `scripts/clock_report.py` | 2.966 - 3.373 ns | E8, `scripts/clock_report.py` |
| clock skew | 0.6 ns | 0.417 ns at ss, 0.169 ns at ff | R11, `scripts/clock_report.py` | 0.407 ns at ss, 0.163 ns at ff | E8, `scripts/clock_report.py` |
| clock-pin slew at tt | 150 ps (sign-off) | 0 over, worst 78.2 ps | R11, sign-off clocks | 0 over, worst 78.8 ps | E8 |
| sustained rate | 1,024 cycles per 1,024-beat sweep | 1,024 | bench, workload | same logic | -- |
| latency | at most 34 + W/2 = 38 cycles | 30 cycles (26 + W/2) | bench, every run | same logic | -- |
| cells | about 37,000 (an estimate) | 75,240 synthesised, 79,270 placed | R11 | 79,980 placed | E8 |
| utilisation at the floorplan | 45% | 45.5% (48.3% as placed) | R2 | -- | -- |
| outline | about 1.6:1 | 1.70:1 core (2,186.38 x 1,286.56 um), 1.68:1 die (2,212.14 x 1,316.48 um) | R2, R11 | same | -- |
| flops behind clock gates | at least 90% | 92.3% (3,705 of 4,016) | R11, `scripts/clock_report.py` | same | -- |
| idle power | at most 15% of full load | 7.1% for the standard cells (3.262 of 45.638 mW; 3.368 of 56.889 mW with the SRAMs' estimate) | R11, `scripts/idle_power.py` | 7.1% (3.263 of 46.197 mW; 3.369 of 57.449 mW with the SRAMs' estimate) | E8, `scripts/idle_power.py` |
| hold buffers | under 8% of cell area | 0.04% | R11 | 0.07% | E8 |
| static IR drop | 2% per rail | 0.055% (every met5 strap fed, a lower bound) | R11 | 0.055% | E8 |
| DRC, LVS, antenna | clean | clean | R11 | clean | E8 |
| RTL coverage | 90% lines and branches | 100% lines, 99.2% branches | sign-off coverage, in CI, R10 and R11 | same RTL | -- |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 90% (18 of 20) | sign-off mutants, in CI, R10 and R11 | same RTL | -- |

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
R8's base wrote SPEF that differ in that line only). In R10, on 8 threads
and the present machine, the base took 2 hours 25 minutes up to its final
stage (detailed routing 1 hour 46 minutes with its antenna rounds). In R11
and E7, from the clock tree on, the tree took 6 minutes, global routing and
repair 25, detailed routing 2 hours 8 minutes and the final stage's three
tries 32; the base's sign-off took 38 minutes, the ECO 82 minutes beside it
and the base's idle-power run 62 minutes. E8's ECO took 84 minutes and its
sign-off 35.

The project needs these tools on the machine: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys (with its
built-in `read_slang`), Verilator 5, Icarus Verilog, KLayout, Python 3, and
the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` under
`$PDK_ROOT`. `make picture` and `make layout-picture` also need ImageMagick.
`build/` holds every generated file and is not kept in the repository.
