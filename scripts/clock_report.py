#!/usr/bin/env python3
"""Clock skew, insertion delay and clock-gated share of a shimoni database.

    scripts/clock_report.py --db build/pnr/results/sky130hd/shimoni/base/4_cts.odb

Sinks are every register clock pin and every SRAM clk0 pin. Each corner is
timed in an OpenROAD session of its own. The exit code is 1 when a limit is
missed and 2 when the report can't be made.
"""

import argparse
import os
import subprocess
import sys
import tempfile

KIT = "{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib"
CORNERS = {"ss": "ss_100C_1v60", "ff": "ff_n40C_1v95"}
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
RCX_RULES = "{flow}/platforms/sky130hd/rcx_patterns.rules"

SESSION = r"""
read_db {db}
read_liberty {liberty}
read_liberty {sram_liberty}
set ::clock_tree_built 1
read_sdc {sdc}
source {flow}/platforms/sky130hd/setRC.tcl
{parasitics}

set block [ord::get_db_block]
set sinks {{}}
foreach clock [all_clocks] {{
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {{
    if {{[get_property [get_cells -of_objects $pin] ref_name] eq "{sram}"}} {{
      continue
    }}
    lappend sinks [list [get_name $clock] $pin]
  }}
}}
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] getName] eq "{sram}"}} {{
    set pin [get_pins [$inst getName]/clk0]
    lappend sinks [list [get_name [lindex [get_property $pin clocks] 0]] $pin]
  }}
}}
foreach sink $sinks {{
  lassign $sink clock pin
  puts "SINK $clock [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}}

# gated flops: a clock gate between the port and the pin
proc behind_gate {{term}} {{
  for {{set depth 0}} {{$depth < 64}} {{incr depth}} {{
    set net [$term getNet]
    if {{$net eq "NULL" || [llength [$net getBTerms]]}} {{
      return 0
    }}
    set driver NULL
    foreach candidate [$net getITerms] {{
      if {{[$candidate isOutputSignal]}} {{
        set driver $candidate
      }}
    }}
    if {{$driver eq "NULL"}} {{
      return 0
    }}
    set inst [$driver getInst]
    if {{[string match *lclkp* [[$inst getMaster] getName]]}} {{
      return 1
    }}
    set term [$inst findITerm A]
    if {{$term eq "NULL"}} {{
      return 0
    }}
  }}
  return 0
}}
foreach inst [$block getInsts] {{
  if {{[regexp {{^sky130_fd_sc_hd__s?e?df}} [[$inst getMaster] getName]]}} {{
    puts "FLOP [$inst getName] [behind_gate [$inst findITerm CLK]]"
  }}
}}
puts "REPORT DONE"
"""


def give_up(text):
    print(f"clock_report: {text}", file=sys.stderr)
    sys.exit(2)


def parasitics_command(kind, flow, spef=None):
    if spef is not None:
        return f"read_spef {spef}"
    if kind == "placement":
        return "estimate_parasitics -placement"
    if kind == "global_route":
        return "estimate_parasitics -global_routing"
    return f"extract_parasitics -ext_model_file {RCX_RULES.format(flow=flow)}"


def run_corner(args, corner):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    spef = None
    if args.spef_dir is not None:
        spef = os.path.join(args.spef_dir, f"{CORNERS[corner]}.spef")
        if not os.path.exists(spef):
            give_up(f"{spef} not found")
    script = SESSION.format(
        db=args.db, sdc=args.sdc, flow=flow, sram=SRAM,
        liberty=KIT.format(pdk=pdk, corner=CORNERS[corner]),
        sram_liberty=f"build/views/{SRAM}_TT_1p8V_25C.lib",
        parasitics=parasitics_command(args.parasitics, flow, spef))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        path = handle.name
    try:
        result = subprocess.run([args.openroad, "-no_splash", "-exit", path],
                                capture_output=True, text=True)
    finally:
        os.unlink(path)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "REPORT DONE" not in lines:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        give_up(f"the {corner} session failed")
    sinks, flops = [], {}
    for line in lines:
        words = line.split()
        if words[:1] == ["SINK"]:
            try:
                sinks.append((words[1], words[2], float(words[3]), float(words[4])))
            except (IndexError, ValueError):
                give_up(f"no arrival in '{line}'")
        elif words[:1] == ["FLOP"]:
            flops[words[1]] = words[2] == "1"
    return sinks, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--sdc", default="constraints/shimoni_func.sdc")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS),
                        help="default: ss and ff")
    parser.add_argument("--parasitics", choices=["placement", "global_route", "extract"],
                        default="placement")
    parser.add_argument("--spef-dir", help="folder with one SPEF a corner, named as the Liberty corner "
                        "(sign-off's parasitics folder); replaces --parasitics")
    parser.add_argument("--max-skew", type=float, default=0.6, help="ns")
    parser.add_argument("--max-insertion", type=float, default=3.5, help="ns")
    parser.add_argument("--min-gated", type=float, default=90.0, help="percent of flops")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    if not os.path.exists(args.db):
        give_up(f"{args.db} not found")

    failed = 0
    flops = {}
    print(f"{'corner':<7}{'clock':<9}{'sinks':>6}{'min':>8}{'max':>8}{'skew':>8}  earliest / latest sink")
    for corner in args.corner or ["ss", "ff"]:
        sinks, flops = run_corner(args, corner)
        clocks = sorted({clock for clock, *_ in sinks})
        if not sinks or "clk" not in clocks:
            give_up(f"no clk sinks found at {corner}")
        for clock in clocks:
            group = sorted((late, pin) for name, pin, late, _ in sinks if name == clock)
            skew = group[-1][0] - group[0][0]
            print(f"{corner:<7}{clock:<9}{len(group):>6}{group[0][0]:>8.3f}{group[-1][0]:>8.3f}"
                  f"{skew:>8.3f}  {group[0][1]} / {group[-1][1]}")
            srams = [(late, pin) for name, pin, late, _ in sinks if name == clock and pin.endswith("/clk0")]
            if srams:
                print(f"{'':<7}{'':<9}{len(srams):>6}{min(srams)[0]:>8.3f}{max(srams)[0]:>8.3f}"
                      f"{'':>8}  SRAM clk0 pins")
            if skew > args.max_skew or group[-1][0] > args.max_insertion:
                failed += 1
                print(f"FAIL   {corner} {clock}: skew {skew:.3f} ns (limit {args.max_skew}), "
                      f"insertion {group[-1][0]:.3f} ns (limit {args.max_insertion})")

    gated = sum(flops.values())
    share = 100.0 * gated / len(flops) if flops else 0.0
    print(f"gated flops {gated} of {len(flops)}, {share:.1f} %")
    if share < args.min_gated:
        failed += 1
        print(f"FAIL   gated share {share:.1f} % (limit {args.min_gated} %)")
    print("clock_report: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
