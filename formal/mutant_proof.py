#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_proof.py  Proof that a mutant changes no output
# ----------------------------------------------------------------------------
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

TIMEOUT = 900

# Scale tile set-up, which a mutant can replace with keys of its own. Each
# renamed file is copied under module names of its own, with the mutant in it.
SETUP = {
    "sources": ["rtl/tosb_pkg.sv", "rtl/tosb_clock_gate.sv", "formal/icg_model.sv",
                "rtl/tosb_hold_buffer.sv", "rtl/tosb_scale_tile.sv"],
    "miter":   "formal/scale_tile_miter.sv",
    "renames": {
        "rtl/tosb_scale_tile.sv":  [["module tosb_scale_tile", "module tosb_scale_tile_mutant"],
                                    ["  tosb_hold_buffer #(", "  tosb_hold_buffer_mutant #("]],
        "rtl/tosb_hold_buffer.sv": [["module tosb_hold_buffer", "module tosb_hold_buffer_mutant"]],
    },
}

arguments = argparse.ArgumentParser()
arguments.add_argument("mutants", help="JSON file of mutants")
arguments.add_argument("--expect-fail", action="store_true",
                       help="pass only when the proof finds a difference")
arguments.add_argument("--work", default="build/formal")
options = arguments.parse_args()

if shutil.which("sby") is None:
    sys.exit("FAIL  mutant proof: sby not found")


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"FAIL  mutant proof: '{old.strip()}' found {text.count(old)} times in {where}")
    return text.replace(old, new)


failed = []
for name, mutant in json.load(open(options.mutants)).items():
    work = pathlib.Path(options.work) / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    setup = {key: mutant.get(key, value) for key, value in SETUP.items()}
    missing = [path for path in setup["sources"] + [setup["miter"]] if not pathlib.Path(path).is_file()]
    if missing:
        sys.exit(f"FAIL  mutant proof: {name} needs {', '.join(missing)}")

    # Mutated copies under their own module names
    copies = {path: pathlib.Path(path).read_text() for path in setup["renames"]}
    if mutant["file"] not in copies:
        sys.exit(f"FAIL  mutant proof: {name} is not in {' or '.join(copies)}")
    copies[mutant["file"]] = replace_once(copies[mutant["file"]], mutant["from"], mutant["to"], mutant["file"])
    for path, renames in setup["renames"].items():
        for old, new in renames:
            copies[path] = replace_once(copies[path], old, new, path)
        (work / ("mutant_" + pathlib.Path(path).name)).write_text(copies[path])

    # Proof by property-directed reachability, with every flop starting at 0
    top = pathlib.Path(setup["miter"]).stem
    files = [str(pathlib.Path(path).resolve()) for path in setup["sources"] + [setup["miter"]]]
    files += [str((work / ("mutant_" + pathlib.Path(path).name)).resolve()) for path in setup["renames"]]
    names = " ".join(pathlib.Path(path).name for path in files)
    (work / "proof.sby").write_text(f"""[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top {top} {names}
prep -top {top}
setundef -zero -init
async2sync

[files]
""" + "\n".join(files) + "\n")

    try:
        run = subprocess.run(["sby", "-f", "-d", str(work / "proof"), str(work / "proof.sby")],
                             capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL  mutant proof: {name} undecided after {TIMEOUT} s")
    (work / "proof.log").write_text(run.stdout + run.stderr)
    status = (work / "proof" / "status")
    verdict = status.read_text().split()[0] if status.is_file() else "ERROR"
    print(f"{name:24s} {verdict:6s} {mutant['reason']}")
    if verdict not in ("PASS", "FAIL"):
        print("\n".join(run.stdout.splitlines()[-15:]))
        failed.append(name)
    elif (verdict == "PASS") == options.expect_fail:
        failed.append(name)

if failed:
    what = "proved equal" if options.expect_fail else "not proved equal"
    sys.exit(f"FAIL  mutant proof: {', '.join(failed)} {what}")
print("PASS  mutant proof" + (": every mutant differs" if options.expect_fail else ": every mutant proved equal"))
