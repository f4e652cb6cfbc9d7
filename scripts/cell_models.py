# ----------------------------------------------------------------------------
# cell_models.py  Run-time simulation models of the kit's cells
# ----------------------------------------------------------------------------
import os
import pathlib
import re

# The kit ships behavioural Verilog for RVT only. The other flavours have the
# same functions, so their models are the RVT files with the suffix renamed.
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


def stdcell_dir():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return pathlib.Path(home) / "platforms" / "asap7" / "verilog" / "stdcell"


def source(group):
    found = sorted(stdcell_dir().glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
    if not found:
        raise SystemExit(f"cell models: no {group} model in {stdcell_dir()}")
    return found[-1].read_text()


def rename(text, flavour):
    return re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)


def flavours_of(netlist):
    text = pathlib.Path(netlist).read_text()
    found = set(re.findall(r"\b\w+_ASAP7_75t_(R|L|SL|SRAM)\b", text))
    if not found:
        raise SystemExit(f"cell models: no kit cell in {netlist}")
    return sorted(found)


def module(text, name):
    match = re.search(rf"^module {name} \(.*?^endmodule", text, re.S | re.M)
    if match is None:
        raise SystemExit(f"cell models: {name} not in the kit's models")
    return match.group(0)


def primitive(text, name):
    match = re.search(rf"^primitive {name} \(.*?^endprimitive", text, re.S | re.M)
    if match is None:
        raise SystemExit(f"cell models: primitive {name} not in the kit's models")
    return match.group(0)


def clock_to_output(text, delay_ns):
    """Sequential outputs switch delay_ns after their event."""
    return re.sub(r"^(\s*)buf \((QN?|GCLK), ", rf"\1buf #({delay_ns}) (\2, ", text, flags=re.M)


def write_icg(out_dir):
    """ICGx1 of the LVT flavour alone, for the RTL, which instantiates it."""
    text = source("SEQ")
    body = "`timescale 1ns/10ps\n\n" + primitive(text, "altos_latch") + "\n\n"
    body += rename(module(text, "ICGx1_ASAP7_75t_R"), "L") + "\n"
    path = pathlib.Path(out_dir) / "ICGx1_ASAP7_75t_L.v"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(body)
    return [str(path)]


def write_library(out_dir, netlist, delay_ns=None):
    """Every group for each flavour that the netlist uses."""
    out_dir = pathlib.Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    paths = []
    for flavour in flavours_of(netlist):
        for group in GROUPS:
            text = rename(source(group), flavour)
            if delay_ns is not None and group == "SEQ":
                text = clock_to_output(text, delay_ns)
            path = out_dir / f"{group}_{flavour}.v"
            path.write_text(text)
            paths.append(str(path))

        # Physical-only cells that a netlist from the database may carry
        empty = rename((stdcell_dir() / "empty.v").read_text(), flavour)
        path = out_dir / f"empty_{flavour}.v"
        path.write_text(empty)
        paths.append(str(path))
    return paths
