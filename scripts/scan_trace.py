# ----------------------------------------------------------------------------
# scan_trace.py  Clock domains and scan chains traced in the database
# ----------------------------------------------------------------------------
import re

import odb

CLOCK_PORTS = ("core_clk", "apb_pclk", "tap_tck")
CHAINS      = 16

SCAN_FLOP   = re.compile(r"SDF[HL]x\d")
LOCKUP      = re.compile(r"DLLx\d")
BUFFER      = re.compile(r"(BUF|HB\dx|CKINVDC|INV)")
INVERTING   = re.compile(r"(INV|CKINVDC)")


def master_name(inst):
    return inst.getMaster().getName()


def is_scan_flop(inst):
    return bool(SCAN_FLOP.match(master_name(inst)))


def is_lockup(inst):
    return bool(LOCKUP.match(master_name(inst)))


def is_buffer(inst):
    return bool(BUFFER.match(master_name(inst)))


def output_term(inst):
    terms = [term for term in inst.getITerms() if term.isOutputSignal()]
    return terms[0] if len(terms) == 1 else None


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


# ============================================================================
# Clock domains
# ============================================================================
def clock_domain(term, depth=0):
    """Clock port behind a clock pin, through buffers, inverters and gates."""
    net = term.getNet()
    if net is None or depth > 64:
        return None
    for port in net.getBTerms():
        return port.getName()
    source = driver(net)
    if source is None:
        return None
    inst = source.getInst()
    if is_buffer(inst):
        return clock_domain(inst.findITerm("A"), depth + 1)
    if master_name(inst).startswith("ICG"):
        return clock_domain(inst.findITerm("CLK"), depth + 1)
    return None


# ============================================================================
# Chains
# ============================================================================
def scan_sinks(net, inverted=False, depth=0):
    """Scan inputs, lockup latches and scan_out ports fed by a net, through
    buffers and inverters, each with the inversion on the way."""
    found = []
    if depth > 64:
        return found
    for port in net.getBTerms():
        if port.getIoType() == "OUTPUT" and port.getName().startswith("scan_out"):
            found.append((port, inverted))
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        pin = term.getMTerm().getName()
        if is_scan_flop(inst) and pin == "SI":
            found.append((term, inverted))
        elif is_lockup(inst) and pin == "D":
            found.append((term, inverted))
        elif is_buffer(inst):
            out = output_term(inst)
            if out is not None and out.getNet() is not None:
                flip = bool(INVERTING.match(master_name(inst)))
                found += scan_sinks(out.getNet(), inverted ^ flip, depth + 1)
    return found


def trace_chain(block, index, limit=100000):
    """Elements from scan_in[index] to its scan_out, or an error text."""
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        return None, f"scan_in[{index}] missing or unconnected"
    elements = []
    inverted = False
    net = port.getNet()
    seen = set()
    while len(elements) < limit:
        sinks = scan_sinks(net)
        if len(sinks) != 1:
            names = ", ".join(describe(sink) for sink, _ in sinks[:3])
            return elements, f"after {len(elements)} elements the chain has {len(sinks)} scan loads ({names})"
        sink, flip = sinks[0]
        inverted ^= flip
        if isinstance(sink, odb.dbBTerm):
            return {"elements": elements, "scan_out": sink.getName(), "inverted": inverted}, None
        inst = sink.getInst()
        if inst.getId() in seen:
            return elements, f"loop at {inst.getName()}"
        seen.add(inst.getId())
        if is_scan_flop(inst):
            inverted = not inverted
            out = inst.findITerm("QN") or output_term(inst)
            kind = "flop"
            clock = clock_domain(inst.findITerm("CLK"))
        else:
            out = output_term(inst)
            kind = "lockup"
            clock = clock_domain(inst.findITerm("CLK"))
        elements.append({"name": inst.getName(), "kind": kind, "clock": clock, "inst": inst})
        if out is None or out.getNet() is None:
            return elements, f"{inst.getName()} drives nothing"
        net = out.getNet()
    return elements, f"longer than {limit} elements"


def describe(sink):
    if isinstance(sink, odb.dbBTerm):
        return sink.getName()
    return f"{sink.getInst().getName()}/{sink.getMTerm().getName()}"
