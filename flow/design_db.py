"""Open and save a stage's layout in OpenROAD's Python"""

import os
import re
import sys

from openroad import Design, Tech
import odb

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
MACRO_LEFS = ["fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_128x64"]


def lef_files():
    files = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    for vt in ("R", "L", "SL"):
        files.append(os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    for macro in MACRO_LEFS:
        files.append(os.path.join(PLATFORM, "lef", f"{macro}.lef"))
    files += os.environ.get("FLOW_EXTRA_LEFS", "").split()
    return files


def open_def(path):
    tech = Tech()
    for lef in lef_files():
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(path)
    return tech, design, design.getBlock()


def save_def(design, path):
    # Write under a temporary name so that an interrupted stage leaves no output
    partial = path + ".partial"
    design.writeDef(partial)
    os.replace(partial, path)
    print(f"wrote {path}")


def stage_path(name):
    return os.path.join(os.environ["FLOW_DIR"], name)


def um(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def to_um(block, value):
    return value / block.getDbUnitsPerMicron()


CLOCK_PASS_PINS = {"ICG": "CLK", "BUF": "A", "INV": "A", "CKINV": "A", "HB": "A"}


def clock_source(iterm):
    """Clock port behind a clock pin, through buffers, inverters and clock gates"""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        ports = [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        kind = re.match(r"[A-Z]*", driver.getMaster().getName()).group(0)
        if kind not in CLOCK_PASS_PINS:
            return None
        iterm = driver.findITerm(CLOCK_PASS_PINS[kind])
    return None


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)
