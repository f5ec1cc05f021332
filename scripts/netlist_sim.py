import os
import re
import shutil
import signal
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELLS = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
SRAM = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v")

MISMATCH = 1
CANNOT_RUN = 2


def cannot_run(name, message):
    print(f"{name}: FAIL (cannot run) {message}")
    sys.exit(CANNOT_RUN)


def need_file(name, path, what):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        cannot_run(name, f"{what} not found: {path}")


def need_tool(name, tool):
    found = shutil.which(tool)
    if not found:
        cannot_run(name, f"{tool} is not on PATH")
    return found


def cell_models(name, build):
    need_file(name, os.path.join(CELLS, "primitives.v"), "cell primitives")
    need_file(name, os.path.join(CELLS, "sky130_fd_sc_hd.v"), "cell models")
    need_file(name, SRAM, "SRAM model")

    # The macro model prints every access and reads its memory array ahead of the
    # declaration, which Icarus rejects, so the run-time copy is quiet and declares it first.
    with open(SRAM) as source:
        text = source.read()
    text = text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
    declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
    if declaration:
        text = text.replace(declaration.group(0), "")
        text = re.sub(r"(parameter T_HOLD[^\n]*\n)", r"\1  " + declaration.group(0), text, count=1)
    os.makedirs(build, exist_ok=True)
    quiet = os.path.join(build, "sram_quiet.v")
    with open(quiet, "w") as copy:
        copy.write(text)
    return [os.path.join(CELLS, "primitives.v"), os.path.join(CELLS, "sky130_fd_sc_hd.v"), quiet]


def run(name, command, log, timeout):
    # iverilog starts its own compiler stages, so a time-out ends the whole process group
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            cannot_run(name, f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")


def compile_sources(name, sources, top, output, log, timeout, options=()):
    iverilog = need_tool(name, "iverilog")
    # The cell models give their flops and latches UNIT_DELAY and every gate
    # none. A flop output 1 ns late keeps a zero-delay clock tree from racing
    # the data past the flops on deeper branches.
    command = [iverilog, "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", top, "-o", output]
    command += list(options) + list(sources)
    return run(name, command, log, timeout)


def simulate(name, image, plusargs, log, timeout):
    vvp = need_tool(name, "vvp")
    status = run(name, [vvp, "-n", image] + list(plusargs), log, timeout)
    with open(log) as output:
        text = output.read()
    if status != 0 or "SIM DONE" not in text:
        tail = "\n".join(text.splitlines()[-10:])
        cannot_run(name, f"simulation ended early (exit {status}), see {log}\n{tail}")
    return text


def scan_width(name, netlist):
    need_file(name, netlist, "netlist")
    with open(netlist) as source:
        match = re.search(r"output\s*\[(\d+):0\]\s*scan_out\s*;", source.read())
    if not match:
        cannot_run(name, f"{netlist} has no scan_out bus")
    return int(match.group(1)) + 1


def read_chains(name, path):
    need_file(name, path, "chain file")
    chains = {}
    with open(path) as rows:
        for number, row in enumerate(rows, 1):
            fields = row.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit():
                cannot_run(name, f"{path}:{number}: unreadable row")
            index, domain, instance = int(fields[0]), fields[1], fields[2]
            chain = chains.setdefault(index, {"domain": domain, "flops": []})
            if chain["domain"] != domain:
                cannot_run(name, f"{path}:{number}: chain {index} leaves domain {chain['domain']}")
            chain["flops"].append(instance.replace("\\", ""))
    if not chains:
        cannot_run(name, f"{path} lists no chain")
    return chains


def escape(identifier):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", identifier):
        return identifier
    return "\\" + identifier + " "


INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_instances(name, netlist):
    need_file(name, netlist, "netlist")
    with open(netlist) as source:
        text = source.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, instance, body = match.groups()
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
        instances[instance.lstrip("\\")] = (cell, pins)
    if not instances:
        cannot_run(name, f"{netlist} holds no cell instance")
    return instances
