#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# decap_capacitance.py  Supply capacitance of decap and idle cells
# ----------------------------------------------------------------------------
import math
import os
import pathlib
import re
import subprocess
import sys

ROOT        = pathlib.Path(__file__).resolve().parent.parent
OUTPUT      = ROOT / "build" / "decap"
KIT         = pathlib.Path("/opt/pdk/asap7")
NETLIST     = KIT / "netlist" / "asap7sc7p5t_28_L.sp"
MODELS      = KIT / "models" / "ngspice" / "7nm_TT.pm"
OSDI        = KIT / "models" / "osdi" / "bsimcmg.osdi"
FLOW_HOME   = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LEF         = FLOW_HOME / "platforms" / "asap7" / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef"
NGSPICE     = pathlib.Path("/usr/local/bin/ngspice")
SUPPLY      = 0.7
TEMPERATURE = 25
ROW_HEIGHT  = 0.27
FREQUENCIES = [1e7, 1e8, 1e9, 1e10]
CELLS       = ["DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10", "INVx1", "SDFHx1"]

# The OSDI build of BSIM-CMG has no VERSION, COREMOD, CAPMOD or NSEG, and
# ignores them on the kit's cards. Any other ignored parameter stops the run.
IGNORED_PARAMETERS = {"version", "coremod", "capmod", "nseg"}


def fail(text):
    raise SystemExit(f"decap capacitance: {text}")


# ============================================================================
# Kit views
# ============================================================================
def subcircuits(cell, netlist):
    pattern = rf"^\.subckt\s+((?:PM_)?{re.escape(cell)}(?:%\S+)?)\s.*?^\.ends"
    found = {match.group(1): match.group(0) for match in re.finditer(pattern, netlist, re.M | re.S)}
    if cell not in found:
        fail(f"{cell} is not in {NETLIST}")
    body = "\n".join(found.values())

    # OSDI devices must be N instances, and BSIM-CMG sizes by fins, not width.
    return re.sub(r"^M(\S+)(.*)$",
                  lambda match: "NM" + match.group(1) + re.sub(r"\s+W=\S+", "", match.group(2)),
                  body, flags=re.M)


def ports(cell, netlist):
    match = re.search(rf"^\.subckt\s+{re.escape(cell)}\s+(.*)$", netlist, re.M)
    return match.group(1).split()


def abstract(cell, lef):
    match = re.search(rf"^MACRO {re.escape(cell)}\n(.*?)^END {re.escape(cell)}", lef, re.M | re.S)
    if not match:
        fail(f"{cell} is not in {LEF}")
    size = re.search(r"SIZE\s+(\S+)\s+BY", match.group(1))
    inputs = re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+INPUT", match.group(1))
    if not size:
        fail(f"no size for {cell} in {LEF}")
    return float(size.group(1)), set(inputs)


# ============================================================================
# Simulation
# ============================================================================
# AC analysis gives the linear capacitance at the bias without time step error.
def deck(cell, body, pins, inputs, currents):

    # Pin ties
    nodes = []
    for pin in pins:
        if pin == "VDD":
            nodes.append("vdd")
        elif pin == "VSS" or pin in inputs:
            nodes.append("0")
        else:
            nodes.append(pin.lower())
    return f"""* {cell} supply capacitance
.control
pre_osdi {OSDI}
.endc
.include {MODELS}
.temp {TEMPERATURE}

{body}

xcell {" ".join(nodes)} {cell}
vsupply vdd 0 dc {SUPPLY} ac 1

.control
set num_threads=1
ac dec 1 {FREQUENCIES[0]:g} {FREQUENCIES[-1]:g}
wrdata {currents} i(vsupply)
.endc
.end
"""


def simulate(cell, text):
    deck_path = OUTPUT / f"{cell}.sp"
    log_path = OUTPUT / f"{cell}.log"
    currents = OUTPUT / f"{cell}.txt"
    deck_path.write_text(text)
    currents.unlink(missing_ok=True)
    with open(log_path, "w") as log:
        result = subprocess.run([str(NGSPICE), "-b", str(deck_path)], stdout=log, stderr=subprocess.STDOUT,
                                env={**os.environ, "OMP_NUM_THREADS": "1"})

    # Log checks
    log = log_path.read_text()
    if result.returncode != 0 or re.search(r"\berror\b|interrupted", log, re.I):
        fail(f"ngspice failed on {cell}, see {log_path}")
    ignored = set(re.findall(r"unrecognized parameter \((\w+)\)", log)) - IGNORED_PARAMETERS
    if ignored:
        fail(f"model parameters ignored for {cell}: {', '.join(sorted(ignored))}, see {log_path}")
    if not currents.is_file():
        fail(f"no AC result for {cell}, see {log_path}")

    # Capacitance per frequency
    capacitance = {}
    for line in currents.read_text().splitlines():
        if not line.strip():
            continue
        try:
            frequency, _, imaginary = (float(field) for field in line.split())
        except ValueError:
            fail(f"cannot parse '{line}' in {currents}")
        capacitance[frequency] = -imaginary / (2 * math.pi * frequency) * 1e15
    if len(capacitance) != len(FREQUENCIES) or not all(value > 0 for value in capacitance.values()):
        fail(f"unexpected AC result for {cell} in {currents}")
    return [capacitance[frequency] for frequency in sorted(capacitance)]


# ============================================================================
# Cells
# ============================================================================
for path in (NGSPICE, NETLIST, MODELS, OSDI, LEF):
    if not path.is_file():
        fail(f"missing {path}")
OUTPUT.mkdir(parents=True, exist_ok=True)
netlist = NETLIST.read_text()
lef = LEF.read_text()

# Table
names = sys.argv[1:] or CELLS
print(f"{'cell':<22} {'width um':>9} {'fF':>8} {'fF/um2':>8} {'fF 10GHz':>9}")
for name in names:
    cell = f"{name}_ASAP7_75t_L"
    body = subcircuits(cell, netlist)
    width, inputs = abstract(cell, lef)
    text = deck(cell, body, ports(cell, netlist), inputs, OUTPUT / f"{cell}.txt")
    capacitance = simulate(cell, text)
    area = width * ROW_HEIGHT
    print(f"{cell:<22} {width:>9.3f} {capacitance[0]:>8.3f} {capacitance[0] / area:>8.2f} {capacitance[-1]:>9.3f}")
