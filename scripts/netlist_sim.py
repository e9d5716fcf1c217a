"""Gate-level simulation helpers for the own checks."""

import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)


class CheckError(Exception):
    pass


def say(tag, message):
    print(f"{tag}: {message}", flush=True)


def run(tag, command, log, cwd=None, env=None, timeout=3600):
    say(tag, f"running {os.path.basename(command[0])}, log in {log}")
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} ran past {timeout} s")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-5:]
        for line in tail:
            say(tag, "  " + line)
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode}")
    say(tag, f"{os.path.basename(command[0])} done in {time.time() - start:.0f} s")


def need_files(paths):
    for path in paths:
        if not path or not os.path.isfile(path):
            raise CheckError(f"missing input {path or '(none given)'}")


def fingerprint(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def write_netlist(tag, def_path, lefs, netlist, work):
    """Write a Verilog netlist of a DEF with OpenROAD."""
    need_files([def_path] + lefs)
    say(tag, f"netlist of {def_path} (sha256 {fingerprint(def_path)})")
    env = dict(os.environ, LEF_FILES=" ".join(lefs), DEF_FILE=def_path, NETLIST_OUT=netlist)
    run(tag, ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(SCRIPTS, "def_netlist.tcl")],
        os.path.join(work, "netlist.log"), env=env, timeout=900)
    need_files([netlist])


def module_texts(text):
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", text, re.S | re.M):
        modules[match.group(1)] = match.group(0)
    return modules


def used_masters(netlist):
    masters = set()
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters.add(match.group(1))
    return masters


def cell_models(tag, netlist, liberty_files, model_files, work):
    """Write a model of every cell of the netlist that no model file holds.

    Cells come from their Liberty functions through Yosys. Liberty gives the
    clock gate no function, so each clock gate master gets a renamed copy of
    the clock gate model among the model files.
    """
    need_files(liberty_files + model_files)
    given = {}
    for path in model_files:
        with open(path) as handle:
            given.update(module_texts(handle.read()))
    missing = sorted(used_masters(netlist) - set(given))
    say(tag, f"{len(missing)} cell masters need models")

    # read the Liberty functions
    script = []
    for index, path in enumerate(liberty_files):
        plain = os.path.join(work, f"lib{index}.lib")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source, open(plain, "w") as target:
            shutil.copyfileobj(source, target)
        script.append(f"read_liberty -ignore_miss_func {plain}")
    everything = os.path.join(work, "liberty_cells.v")
    script.append(f"write_verilog -noattr {everything}")
    with open(os.path.join(work, "liberty_cells.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    run(tag, ["yosys", "-q", "-s", os.path.join(work, "liberty_cells.ys")], os.path.join(work, "liberty_cells.log"),
        env=dict(os.environ, TMPDIR="/tmp"), timeout=600)
    with open(everything) as handle:
        from_liberty = module_texts(handle.read())

    # pick the needed cells
    gate_model = next((name for name in given if name.startswith("ICG")), None)
    texts = []
    unknown = []
    for master in missing:
        if master.startswith("ICG"):
            if gate_model is None:
                unknown.append(master)
                continue
            texts.append(re.sub(rf"\b{gate_model}\b", master, given[gate_model]))
        elif master in from_liberty:
            texts.append(from_liberty[master])
        else:
            unknown.append(master)
    if unknown:
        raise CheckError(f"no model for {len(unknown)} masters, first {unknown[0]}")
    models = os.path.join(work, "cell_models.v")
    with open(models, "w") as handle:
        handle.write("\n\n".join(texts) + "\n")
    say(tag, f"wrote {len(texts)} cell models to {models}")
    return models


def top_ports(netlist, top):
    """Ports of the top module as (direction, width, name)."""
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"no module {top} in {netlist}")
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                match.group(1), re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, width, name))
    if not ports:
        raise CheckError(f"module {top} in {netlist} has no ports")
    return ports


def verilate(tag, files, top, work, threads, extra=(), timeout=7200):
    """Build a Verilator binary of a testbench and its netlist."""
    need_files(files)
    binary = os.path.abspath(os.path.join(work, "obj", top))

    # Compile the C++ at low optimization. At the default a netlist of
    # 92,000 cells took 1.7 times as long to build, and the runs are short.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--x-assign",
               "unique", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0", *extra, "--top-module", top, "-j", str(threads),
               "--Mdir", os.path.join(work, "obj"), "-o", top]
    run(tag, command + files, os.path.join(work, "verilate.log"), timeout=timeout)
    need_files([binary])
    return binary


def last_error(log):
    """The last error line of a tool log, for a failure message."""
    found = ""
    with open(log, errors="replace") as handle:
        for line in handle:
            if line.startswith("Error:") or line.startswith("%Error") or line.startswith("[ERROR"):
                found = line.strip()
    return found


def verdict(name, passed, figure):
    print(f"{name}: {'PASS' if passed else 'FAIL'} {figure}", flush=True)
    return 0 if passed else 1


def fail(name, reason):
    print(f"{name}: FAIL {reason}", flush=True)
    return 1


def main_guard(name, body):
    try:
        code = body()
    except CheckError as error:
        code = fail(name, str(error))
    except Exception as error:
        code = fail(name, f"crashed: {type(error).__name__}: {error}")
    sys.exit(code)
