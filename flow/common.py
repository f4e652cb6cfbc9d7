# ----------------------------------------------------------------------------
# common.py  Database set-up shared by the Python stages
# ----------------------------------------------------------------------------
import os

import openroad
from openroad import Design, Tech


def setting(name):
    return os.environ[name]


def threads():
    openroad.set_thread_count(int(setting("THREADS")))


def load_netlist():
    tech = Tech()
    tech.readLef(setting("TECH_LEF"))
    for lef in setting("STD_LEFS").split() + setting("MACRO_LEFS").split():
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(setting("NETLIST"))
    design.link(setting("DESIGN"))
    return tech, design


def load_database(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return tech, design


def is_macro(inst):
    return inst.getMaster().isBlock()


def micron(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def to_micron(block, value):
    return value / block.getDbUnitsPerMicron()
