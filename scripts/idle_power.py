#!/usr/bin/env python3
"""Idle against full-load power of the shimoni standard cells, from the workload run.

The workload runs on the gate-level netlist in Icarus, the dump is cut into the bench's busy
and idle windows, and OpenROAD reports the power of each at tt. Idle may be at most 15% of busy.

    scripts/idle_power.py build/pnr/results/sky130hd/shimoni/base/6_final.odb --spef FILE
    scripts/idle_power.py build/pnr/results/sky130hd/shimoni/base/1_2_yosys.v

Exit 0 on a pass, 1 on a miss, 2 when no valid figure comes out. The miss is shown with
--idle-window busy, which takes the idle figure from the busy window (a ratio of 100%).
"""

import argparse
import operator
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd"
FLOW = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = [PDK / "verilog/primitives.v", PDK / "verilog/sky130_fd_sc_hd.v"]
CELL_LIBERTY = PDK / "lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_LIBERTY = ROOT / f"build/views/{SRAM}_TT_1p8V_25C.lib"
SRAM_LEF = ROOT / f"build/views/{SRAM}.lef"
SRAM_MODEL = ROOT / "tests/sram_4state.v"
TESTBENCH = ROOT / "tb/shimoni_tb.sv"
CASE = ROOT / "tests/cases/workload"
PLATFORM = FLOW / "platforms/sky130hd"

LIMIT = 0.15
MIN_ANNOTATED = 0.95
PERIOD_TOLERANCE = 0.01
SCOPE = "shimoni_tb/dut"
WINDOW_FIGURES = ("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns")

# The cuts sit a few picoseconds ahead of the clk edges the bench names, so
# that each window holds its first edge and not the one after its last,
# whatever the rounding of the printed figure.
EDGE_MARGIN_PS = 3

# Dumping starts one clk cycle before the busy window, so the quiet run-in
# before it costs no dump. The bench has read params.hex by 0.5 ns.
DUMP_MODULE = """`timescale 1ns / 1ps
module idle_power_dump;
  real start_ns;
  initial begin
    #0.5;
    start_ns = (real'(shimoni_tb.params[1]) - 0.5) * shimoni_tb.period_ns;
    if (start_ns < 1.0)
      start_ns = 1.0;
    $dumpfile("{vcd}");
    #(start_ns - $realtime);
    $dumpvars(1, shimoni_tb.dut);
  end
endmodule
"""

LOAD_NETLIST = """read_lef {{{platform}/lef/sky130_fd_sc_hd.tlef}}
read_lef {{{platform}/lef/sky130_fd_sc_hd_merged.lef}}
read_lef {{{sram_lef}}}
read_liberty {{{cell_liberty}}}
read_liberty {{{sram_liberty}}}
read_verilog {{{design}}}
link_design shimoni
write_db {{{database}}}
"""

NETLIST_SESSION = """{load}
write_verilog {{{netlist}}}

# net to pin table, in the names read_vcd looks up
set table [open {{{pins}}} w]
foreach net [get_nets *] {{
  set names {{}}
  foreach pin [get_pins -quiet -of_objects $net] {{
    lappend names [get_full_name $pin]
  }}
  # supply nets list a NULL port
  foreach port [get_ports -quiet -of_objects $net] {{
    if {{$port ne "NULL"}} {{
      lappend names [get_full_name $port]
    }}
  }}
  if {{[llength $names]}} {{
    puts $table "[get_full_name $net]\\t[join $names \\t]"
  }}
}}
close $table
puts "NETLIST DONE"
"""

POWER_SESSION = """unset -nocomplain ::env(SHIMONI_FLOW_SDC)
read_db {{{database}}}
read_liberty {{{cell_liberty}}}
read_liberty {{{sram_liberty}}}

# state of the layout
set block [ord::get_db_block]
set tree 0
set placed 0
set cells 0
foreach inst [$block getInsts] {{
  incr cells
  if {{[string match clkbuf_* [$inst getName]]}} {{
    set tree 1
  }}
  if {{[$inst isPlaced]}} {{
    incr placed
  }}
}}
set routed 0
foreach net [$block getNets] {{
  if {{[$net getWire] ne "NULL"}} {{
    incr routed
  }}
}}
if {{$tree}} {{
  set ::clock_tree_built 1
}}
read_sdc {{{sdc}}}
source {{{platform}/setRC.tcl}}

# parasitics
set spef {{{spef}}}
if {{$spef ne ""}} {{
  read_spef $spef
  set parasitics "spef $spef"
}} elseif {{$routed > 0}} {{
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file {{{platform}/rcx_patterns.rules}}
  set parasitics "extracted from the routing"
}} elseif {{$cells > 0 && $placed == $cells}} {{
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}} else {{
  set parasitics "none, the design is not placed"
}}
puts "PARASITICS $parasitics"
puts "TREE $tree"
foreach clock {{clk apb_clk}} {{
  puts "PERIOD $clock [get_property [get_clocks $clock] period]"
}}

{windows}
puts "POWER DONE"
"""

WINDOW_STEP = """puts "WINDOW {name}"
read_vcd -scope {scope} {{{vcd}}}
report_activity_annotation
report_power -digits 6
"""

WATCHED = ("clk", "apb_clk", "apb_penable", "m_axis_tvalid", "m_axis_tlast", "m_axis_tdata")
COMMAND = re.compile(rb"^\$\S*\n", re.M)
VECTOR_CHANGE = re.compile(rb"^b(\S+) (\S+)\n", re.M)
ID = operator.itemgetter(slice(1, None))
VALUE = operator.itemgetter(slice(0, 1))

GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\b(.*)$")
GROUP_VALUES = re.compile(r"^\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$")
ANNOTATION = re.compile(r"^(vcd|saif|input|unannotated)\s+(\d+)$")


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return Path(log).read_text(errors="replace")


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} not found on PATH")
    return path


def openroad(script, log, timeout, threads):
    return run([tool("openroad"), "-no_splash", "-exit", "-threads", str(threads), str(script)],
               log, timeout)


# Netlist and pin table
def prepare_netlist(design, work, timeout, threads):
    netlist, pins = work / "netlist.v", work / "pins.tsv"
    for path in (netlist, pins):
        path.unlink(missing_ok=True)
    if design.suffix == ".odb":
        database = design.resolve()
        load = f"read_db {{{database}}}"
    else:
        database = (work / "netlist.odb").resolve()
        load = LOAD_NETLIST.format(platform=PLATFORM, sram_lef=SRAM_LEF, cell_liberty=CELL_LIBERTY,
                                   sram_liberty=SRAM_LIBERTY, design=design.resolve(),
                                   database=database)
    script = work / "netlist.tcl"
    script.write_text(NETLIST_SESSION.format(load=load, netlist=netlist.resolve(), pins=pins.resolve()))
    output = openroad(script, work / "netlist.log", timeout, threads)
    if "NETLIST DONE" not in output or not netlist.is_file() or not pins.is_file():
        raise CheckError(f"openroad wrote no netlist, see {work / 'netlist.log'}")

    # Only the top module's nets are dumped, which covers every pin of a flat netlist.
    modules = sum(1 for line in netlist.open() if line.startswith("module "))
    if modules != 1:
        raise CheckError(f"{netlist} has {modules} modules, a flat netlist is needed")
    return database, netlist, pins


# Gate-level run of the workload
def simulate(netlist, testbench, work, timeout):
    dump_module = work / "dump.v"
    vcd = (work / "workload.vcd").resolve()
    dump_module.write_text(DUMP_MODULE.format(vcd=vcd))
    image = work / "workload.vvp"
    for path in (image, vcd):
        path.unlink(missing_ok=True)
    run([tool("iverilog"), "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1",
         "-s", "shimoni_tb", "-s", "idle_power_dump", "-o", str(image.resolve())]
        + [str(path) for path in CELL_MODELS]
        + [str(SRAM_MODEL), str(netlist.resolve()), str(testbench), str(dump_module.resolve())],
        work / "compile.log", timeout)

    # Cells switch without delay and flops 1 ns after their edge, so the
    # activity holds no glitches.
    started = time.time()
    output = run([tool("vvp"), "-n", str(image.resolve()), "+test=workload"],
                 work / "simulate.log", timeout)
    seconds = time.time() - started

    figures = dict(re.findall(r"^FIGURE (\w+) (-?[\d.]+)$", output, re.M))
    missing = [name for name in WINDOW_FIGURES if name not in figures]
    if missing:
        raise CheckError(f"the bench printed no {', '.join(missing)}, see {work / 'simulate.log'}")
    period = re.search(r"^run workload, clk period ([\d.]+) ns$", output, re.M)
    if period is None:
        raise CheckError(f"the bench printed no clk period, see {work / 'simulate.log'}")

    # Icarus 13 takes $isunknown of the bench's two-bit concatenations as
    # unknown, so the bench counts an error at every output check and its
    # verdict says nothing. The dump's output stream is checked instead.
    if re.search(r"^BENCH (PASS|FAIL)$", output, re.M) is None:
        raise CheckError(f"the bench did not finish, see {work / 'simulate.log'}")
    if not vcd.is_file():
        raise CheckError("the simulation wrote no dump")
    windows = {name: float(figures[name]) for name in WINDOW_FIGURES}
    return vcd, windows, float(period.group(1)), seconds


# Dump cutting
class Window:
    def __init__(self, name, start_ns, end_ns, path):
        self.name = name
        self.start_ns, self.end_ns = start_ns, end_ns
        self.path = path
        self.start = self.end = None
        self.handle = None
        self.done = False
        self.counts = {}

    def place(self, ticks_per_ns):
        margin = round(EDGE_MARGIN_PS * ticks_per_ns / 1000)
        self.start = round(self.start_ns * ticks_per_ns) - margin
        self.end = round(self.end_ns * ticks_per_ns) - margin


def read_header(handle):
    scopes, variables, timescale = [], [], None
    while True:
        line = handle.readline()
        if not line:
            raise CheckError("the dump ends inside its header")
        words = line.split()
        if not words:
            continue
        if words[0] == b"$timescale":
            while b"$end" not in words:
                words += handle.readline().split()
            timescale = b"".join(words[1:words.index(b"$end")]).decode()
        elif words[0] == b"$scope":
            scopes.append(words[2].decode())
        elif words[0] == b"$upscope":
            scopes.pop()
        elif words[0] == b"$var" and "/".join(scopes) == SCOPE:
            width, identifier, name = int(words[2]), words[3], words[4].decode()
            bits = None
            if width > 1:
                found = re.fullmatch(r"\[(\d+):(\d+)\]", words[5].decode())
                if found is None:
                    raise CheckError(f"unparsed dump variable {line.decode().strip()}")
                msb, lsb = int(found.group(1)), int(found.group(2))
                step = -1 if msb >= lsb else 1
                bits = list(range(msb, lsb + step, step))
                if len(bits) != width:
                    raise CheckError(f"unparsed dump variable {line.decode().strip()}")
            variables.append((identifier, name, bits))
        elif words[0] == b"$enddefinitions":
            break

    # Icarus puts a comment and an empty $dumpall ahead of the first time.
    first = handle.readline()
    while first and not first.startswith(b"#"):
        first = handle.readline()
    found = re.fullmatch(r"(\d+)(fs|ps|ns)", timescale or "")
    if found is None:
        raise CheckError(f"unexpected dump timescale {timescale}")
    ticks_per_ns = {"fs": 1e6, "ps": 1e3, "ns": 1.0}[found.group(2)] / int(found.group(1))
    return variables, timescale, ticks_per_ns, first


def bit_id(identifier, bit, longest):
    # Bits of a vector get ids longer than any the simulator gave, so they
    # can't meet one of them.
    return identifier + b"~" * longest + str(bit).encode()


def vcd_pin_name(pin):
    # read_vcd takes brackets in an instance name for a bus index, so they
    # are escaped there and left alone in the port name after the last /.
    instance, slash, port = pin.rpartition("/")
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", instance) + slash + port


def load_pins(path):
    pins = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        pins[fields[0].replace("\\", "")] = [vcd_pin_name(pin) for pin in fields[1:]]
    return pins


def cut_dump(vcd, windows, pin_table, expected, period_ns):
    """Writes one dump per window, times from 0, with a variable for each pin.

    Also samples the output stream before each clk edge, as the bench does, and
    returns the beats that differ from the expected ones.
    """
    pins = load_pins(pin_table)
    with open(vcd, "rb") as handle:
        variables, timescale, ticks_per_ns, pending = read_header(handle)
        if not variables:
            raise CheckError(f"the dump holds no net of {SCOPE}")
        for window in windows:
            window.place(ticks_per_ns)

        # header shared by the cut dumps
        declarations, mapped, vectors, ports = [], set(), {}, {}
        pin_total = sum(len(names) for names in pins.values())
        longest = max(len(identifier) for identifier, _, _ in variables)
        for identifier, name, bits in variables:
            net = name.replace("\\", "")
            if bits is None:
                ports[net] = [identifier]
                members = [(identifier, net)]
            else:
                ports[net] = vectors[identifier] = [bit_id(identifier, bit, longest) for bit in bits]
                members = list(zip(vectors[identifier], (f"{net}[{bit}]" for bit in bits)))
            for member, member_net in members:
                for pin in pins.get(member_net, ()):
                    declarations.append(b"$var wire 1 %s %s $end\n" % (member, pin.encode()))
                    mapped.add(member)
        if not declarations:
            raise CheckError("no net of the dump matches a pin of the design")
        header = (b"$timescale %s $end\n" % timescale.encode()
                  + b"".join(b"$scope module %s $end\n" % part.encode() for part in SCOPE.split("/"))
                  + b"".join(declarations)
                  + b"$upscope $end\n" * len(SCOPE.split("/"))
                  + b"$enddefinitions $end\n")

        missing = [name for name in WATCHED if name not in ports]
        if missing:
            raise CheckError(f"the dump has no port {missing[0]}")
        rises = {name: b"\n1" + ports[name][0] + b"\n" for name in ("clk", "apb_clk", "apb_penable")}
        valid, last, data = ports["m_axis_tvalid"][0], ports["m_axis_tlast"][0], ports["m_axis_tdata"]

        state, beats, sampled = {}, {}, []
        first_time = None
        while not all(window.done for window in windows):
            chunk = handle.read(1 << 26)
            pending += chunk
            if chunk:
                split = pending.rfind(b"\n#")
                if split < 0:
                    continue
                ready, pending = pending[:split + 1], pending[split + 1:]
            else:
                ready, pending = pending, b""
            if not ready.strip():
                break
            if not ready.startswith(b"#"):
                raise CheckError("the dump's changes do not start with a time")

            for block in ready[1:].split(b"\n#"):
                stamp, _, body = block.partition(b"\n")
                moment = int(stamp)
                if first_time is None:
                    first_time = moment
                    late = [window.name for window in windows if window.start <= moment]
                    if late:
                        raise CheckError(f"the dump starts after the {late[0]} window")
                body = expand(body, vectors)
                marked = b"\n" + body

                # outputs as they stand just before a clk edge
                if first_time < moment and rises["clk"] in marked:
                    cycle = round(moment / ticks_per_ns / period_ns - 0.5)
                    sampled.append(cycle)
                    if state.get(valid) != b"0":
                        beats[cycle] = (state.get(valid), state.get(last),
                                        b"".join(state.get(bit, b"x") for bit in data))

                for window in windows:
                    if window.handle is None and not window.done and moment >= window.start:
                        window.handle = open(window.path, "wb")
                        window.handle.write(header + b"#0\n$dumpvars\n")
                        window.handle.write(b"".join(value + key + b"\n" for key, value in state.items()
                                                     if key in mapped))
                        window.handle.write(b"$end\n")
                    if window.handle is not None and moment >= window.end:
                        window.handle.write(b"#%d\n" % (window.end - window.start))
                        window.handle.close()
                        window.handle = None
                        window.done = True

                lines = body[:-1].split(b"\n")
                state.update(zip(map(ID, lines), map(VALUE, lines)))
                for window in windows:
                    if window.handle is not None:
                        window.handle.write(b"#%d\n" % (moment - window.start) + body)
                        for name, pattern in rises.items():
                            window.counts[name] = window.counts.get(name, 0) + marked.count(pattern)

    for window in windows:
        if not window.done:
            if window.handle is not None:
                window.handle.close()
            raise CheckError(f"the dump ends before the {window.name} window does")

    # output stream against the case's expected beats
    wrong = []
    for cycle in sampled:
        seen, due = beats.get(cycle), expected.get(cycle)
        if seen is not None and due is not None and seen[0] == b"1":
            if seen[1:] != (b"%d" % due[0], format(due[1], "032b").encode()):
                wrong.append(cycle)
        elif seen is not None or due is not None:
            wrong.append(cycle)
    return ticks_per_ns, len(declarations), pin_total, len(sampled), wrong


def split_vector(found, vectors):
    value, identifier = found.group(1).lower(), found.group(2)
    members = vectors.get(identifier)
    if members is None:
        return b""
    fill = value[:1] if value[:1] in (b"x", b"z") else b"0"
    value = fill * (len(members) - len(value)) + value
    return b"".join(value[index:index + 1] + member + b"\n" for index, member in enumerate(members))


def expand(body, vectors):
    """Drops dump commands and splits vector changes into bits."""
    if body and not body.endswith(b"\n"):
        body += b"\n"
    if b"$" in body:
        body = COMMAND.sub(b"", body)
    if body.startswith(b"b") or b"\nb" in body:
        body = VECTOR_CHANGE.sub(lambda found: split_vector(found, vectors), body)
    return body


def expected_beats(case):
    beats = {}
    for line in (case / "expect.hex").read_text().splitlines():
        if line.startswith("//") or not line.strip():
            continue
        word = int(line, 16)
        if word == (1 << 96) - 1:
            break
        beats[word >> 72] = ((word >> 32) & 1, word & 0xFFFFFFFF)
    return beats


# Power
def measure(database, windows, spef, sdc, work, timeout, threads):
    steps = "\n".join(WINDOW_STEP.format(name=window.name, scope=SCOPE, vcd=window.path.resolve())
                      for window in windows)
    script = work / "power.tcl"
    script.write_text(POWER_SESSION.format(
        database=database, cell_liberty=CELL_LIBERTY, sram_liberty=SRAM_LIBERTY, sdc=sdc,
        platform=PLATFORM, spef=spef or "", windows=steps))
    output = openroad(script, work / "power.log", timeout, threads)
    if "POWER DONE" not in output.splitlines():
        raise CheckError(f"the power session did not finish, see {work / 'power.log'}")

    parasitics = re.search(r"^PARASITICS (.+)$", output, re.M)
    tree = re.search(r"^TREE ([01])$", output, re.M)
    periods = dict((name, float(value)) for name, value in
                   re.findall(r"^PERIOD (\w+) ([\d.]+)$", output, re.M))
    if parasitics is None or tree is None or set(periods) != {"clk", "apb_clk"}:
        raise CheckError(f"unparsed power session output, see {work / 'power.log'}")
    layout = f"parasitics {parasitics.group(1)}, " + ("propagated clocks" if tree.group(1) == "1"
                                                      else "ideal clocks")

    results = {}
    for section in output.split("\nWINDOW ")[1:]:
        name, _, text = section.partition("\n")
        groups, annotation = {}, {}
        for line in text.splitlines():
            found = GROUP.match(line)
            if found:
                values = GROUP_VALUES.match(found.group(2))
                if values is None:
                    raise CheckError(f"unparsed report line '{line}', see {work / 'power.log'}")
                groups[found.group(1)] = [float(value) for value in values.groups()]
            found = ANNOTATION.match(line)
            if found:
                annotation[found.group(1)] = int(found.group(2))
        if "Total" not in groups or "Macro" not in groups:
            raise CheckError(f"no power report for the {name} window, see {work / 'power.log'}")
        if "vcd" not in annotation or "unannotated" not in annotation:
            raise CheckError(f"no activity annotation for the {name} window, see {work / 'power.log'}")
        results[name] = {"total": groups["Total"][3], "macro": groups["Macro"][3],
                         "annotated": annotation["vcd"],
                         "unannotated": annotation["unannotated"]}
    missing = [window.name for window in windows if window.name not in results]
    if missing:
        raise CheckError(f"no report for the {missing[0]} window, see {work / 'power.log'}")
    return layout, periods, results


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("design", type=Path, help="database (.odb) or netlist (.v)")
    parser.add_argument("--spef", type=Path, help="parasitics of the database")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/shimoni_func.sdc")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/idle_power")
    # The gate-level workload run reached 62% of its span in 3600 s on a
    # 15-core machine that was also running the production ECO (run R8),
    # and took 74 to 79 minutes there beside a sign-off run (E5), so an hour
    # is not enough; a run that ends on the limit still fails the check.
    parser.add_argument("--timeout", type=int, default=3 * 3600,
                        help="seconds for each tool run")
    parser.add_argument("--threads", type=int, default=4)
    # the release 2.0 revision runs its own patched testbench and cases
    parser.add_argument("--testbench", type=Path, default=TESTBENCH)
    parser.add_argument("--case", type=Path, default=CASE, help="the workload's case folder")
    parser.add_argument("--idle-window", choices=["idle", "busy"], default="idle",
                        help="bench window that gives the idle figure; busy makes the check fail")
    args = parser.parse_args()

    started = time.time()
    try:
        args.work = args.work.resolve()
        args.work.mkdir(parents=True, exist_ok=True)
        design, sdc = args.design.resolve(), args.sdc.resolve()
        spef = args.spef.resolve() if args.spef else None
        testbench, case = args.testbench.resolve(), args.case.resolve()
        for path in CELL_MODELS + [CELL_LIBERTY, SRAM_LIBERTY, SRAM_LEF, SRAM_MODEL, testbench,
                                   case / "expect.hex", design, sdc] + ([spef] if spef else []):
            if not Path(path).is_file():
                raise CheckError(f"no such file {path}")

        database, netlist, pins = prepare_netlist(design, args.work, args.timeout, 1)
        vcd, figures, period_ns, seconds = simulate(netlist, testbench, args.work, args.timeout)

        idle_from = "busy" if args.idle_window == "busy" else "idle"
        windows = [Window("busy", figures["busy_start_ns"], figures["busy_end_ns"],
                          args.work / "busy.vcd"),
                   Window("idle", figures[f"{idle_from}_start_ns"], figures[f"{idle_from}_end_ns"],
                          args.work / "idle.vcd")]
        for window in windows:
            window.path.unlink(missing_ok=True)
        ticks_per_ns, pin_count, pin_total, edges, wrong = cut_dump(
            vcd, windows, pins, expected_beats(case), period_ns)
        if wrong:
            raise CheckError(f"the netlist's output stream differs from {case}"
                             f"/expect.hex in {len(wrong)} of {edges} cycles, first at cycle {wrong[0]}")
        # the raw dump is as large as the cut ones and is not read again
        vcd.unlink()
        layout, periods, results = measure(database, windows, spef, sdc, args.work,
                                           args.timeout, args.threads)
    except CheckError as error:
        print(f"idle_power: FAIL {error} ({time.time() - started:.0f} s)")
        return 2

    # summary
    shown = args.design.absolute()
    print(f"idle_power: {shown.relative_to(ROOT) if shown.is_relative_to(ROOT) else shown}, {layout}")
    print(f"idle_power: workload run {seconds:.0f} s in Icarus, output as expected in {edges} "
          f"cycles, {pin_count} of {pin_total} pins in the dump")
    print(f"{'window':6} {'from ns':>11} {'to ns':>11} {'clk ns':>7} {'apb ns':>7} {'APB ops':>7} "
          f"{'annotated':>9} {'total mW':>9} {'SRAM mW':>8} {'cells mW':>9}")
    problems = []
    cells = {}
    for window in windows:
        result = results[window.name]
        span_ns = (window.end - window.start) / ticks_per_ns
        clk = span_ns / window.counts["clk"] if window.counts.get("clk") else float("inf")
        apb = span_ns / window.counts["apb_clk"] if window.counts.get("apb_clk") else float("inf")
        annotated = result["annotated"] / max(1, result["annotated"] + result["unannotated"])
        cells[window.name] = result["total"] - result["macro"]
        print(f"{window.name:6} {window.start_ns:11.3f} {window.end_ns:11.3f} {clk:7.3f} {apb:7.3f} "
              f"{window.counts.get('apb_penable', 0):7d} {100 * annotated:8.1f}% "
              f"{1e3 * result['total']:9.3f} {1e3 * result['macro']:8.3f} "
              f"{1e3 * cells[window.name]:9.3f}")
        for name, measured in (("clk", clk), ("apb_clk", apb)):
            if abs(measured - periods[name]) > PERIOD_TOLERANCE * periods[name]:
                problems.append(f"{name} runs at {measured:.3f} ns in the {window.name} window, "
                                f"the SDC gives {periods[name]:.3f} ns")
        if annotated < MIN_ANNOTATED:
            problems.append(f"the dump annotates {100 * annotated:.1f}% of the pins in the "
                            f"{window.name} window, below {100 * MIN_ANNOTATED:.0f}%")
    if cells["busy"] <= 0:
        problems.append("the busy window shows no standard-cell power")
    if problems:
        for problem in problems:
            print(f"idle_power: {problem}")
        print(f"idle_power: FAIL no valid measurement ({time.time() - started:.0f} s)")
        return 2

    ratio = cells["idle"] / cells["busy"]
    print(f"idle/busy standard cells {100 * ratio:.1f}%, limit {100 * LIMIT:.0f}%"
          + ("" if args.idle_window == "idle" else ", idle figure taken from the busy window"))
    if ratio > LIMIT:
        print(f"idle_power: FAIL ({time.time() - started:.0f} s)")
        return 1
    print(f"idle_power: PASS ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
