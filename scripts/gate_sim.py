# ===========================================================================
# gate_sim.py -- netlists, cell models and runs of the simulator
# ===========================================================================

import glob
import json
import os
import re
import shlex
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
FLAVORS = ["R", "L", "SL"]
PHYSICAL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")


class CannotRun(Exception):
    pass


# The design file sets the grade, so a run without one stops rather than
# taking release 1.0's
def design():
    name = os.environ.get("DESIGN_JSON")
    if not name:
        raise CannotRun("DESIGN_JSON names no design file")
    try:
        with open(os.path.join(ROOT, name)) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CannotRun("the design file %s cannot be read: %s" % (name, error))


def clock_period_ns(settings, port):
    periods = [clock.get("period_ns") for clock in settings.get("clocks") or [] if clock.get("port") == port]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)) or periods[0] <= 0:
        raise CannotRun("the design file gives no single period for %s" % port)
    return periods[0]


def functional_sdc(settings):
    names = (settings.get("flow") or {}).get("sdc") or []
    if len(names) != 1:
        raise CannotRun("the design file names %d functional SDC files, not one" % len(names))
    path = os.path.join(ROOT, names[0])
    require(path)
    return path


def project_files(names):
    return [os.path.join(ROOT, name) for name in names]


def require(*paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun("missing file %s" % path)


# Fill, tap and decap cells have no function and no model, so the copy for
# the simulator leaves them out
def netlist_copy(netlist, work):
    require(netlist)
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, "netlist.v")
    dropped = 0
    with open(netlist) as source, open(path, "w") as copy:
        for line in source:
            if PHYSICAL.match(line):
                dropped += 1
            else:
                copy.write(line)
    return path, dropped


# The kit ships models of its RVT cells only. LVT and SLVT cells have the
# same function, so they get renamed copies. The copies lose their timing
# sections and cell marks, because the simulator records no activity inside
# a cell that has them; the delayed inputs of the timing checks become the
# plain inputs.
def untimed(text):
    text = re.sub(r"`(end)?celldefine", "", text)
    text = re.sub(r"//\s*Timing\b.*?\bendspecify\b", "", text, flags=re.S)
    return re.sub(r"\bdelayed_(\w+)", r"\1", text)


def cell_models(work):
    sources = sorted(glob.glob(os.path.join(PLATFORM, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise CannotRun("no cell models under %s" % PLATFORM)
    folder = os.path.join(work, "cells")
    os.makedirs(folder, exist_ok=True)
    paths = []
    for source in sources:
        with open(source) as handle:
            text = untimed(handle.read())
        stem = os.path.basename(source)[:-2]
        for flavor in FLAVORS:
            path = os.path.join(folder, "%s_%s.v" % (stem, flavor))
            with open(path, "w") as copy:
                copy.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavor, text))
            paths.append(path)
    return paths


def macro_models():
    paths = project_files(["models/fakeram_256x64.sv", "models/fakeregfile_64x64.sv"])
    require(*paths)
    return paths


# The command template comes from the tool settings and holds {top}, and for
# activity runs the fields of the activity template too
def run(template, top, files, arguments, log, timeout, **fields):
    command = shlex.split(template.format(top=top, **fields)) + files + arguments
    with open(log, "w") as handle:
        handle.write("# " + " ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun("the simulator ran past %d s (%s)" % (timeout, log))
        except OSError as error:
            raise CannotRun("the simulator did not start: %s" % error)
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle][1:]
    return status, lines
