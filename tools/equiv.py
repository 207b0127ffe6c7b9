#!/usr/bin/env python3
"""Prove a gate netlist of the joint detector equal to its RTL with eqcheck."""

import argparse
import os
import re
import shutil
import subprocess
import sys

TOP = "joint_detector"
SCAN_OUTPUTS = "scan_out"
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def drop_output(text, port):
    """Turn an output port into an inner wire, so that the chain ends are not compared."""
    header = re.search(r"module\s+" + TOP + r"\s*\((.*?)\);", text, re.DOTALL)
    if not header:
        raise ValueError(f"module {TOP} not found")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        raise ValueError(f"port {port} not found")
    kept = ", ".join(name for name in ports if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + port + r"\s*;",
                          r"\1wire\2" + port + ";", text, count=1, flags=re.MULTILINE)
    if count != 1:
        raise ValueError(f"declaration of {port} not found")
    return text


def link_or_copy(source, target):
    try:
        os.link(source, target)
    except OSError:
        shutil.copy2(source, target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate netlist to prove")
    parser.add_argument("--work", required=True, help="work folder, emptied first")
    parser.add_argument("--stages", help="stage folder of synthesis, as hints")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file")
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--equiv", default="eqcheck")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("rtl", nargs="+", help="RTL files, package first")
    args = parser.parse_args()

    # The checker refuses a path through a link and inputs in its own folder.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # Reference from the RTL
    reference = os.path.join(inputs, "ref.v")
    findings = os.path.join(inputs, "ref.findings")
    command = [args.synth, "ref", "--top", TOP, "-o", reference, "--findings", findings,
               "--remove-port", SCAN_OUTPUTS, "--all-boxes", "--threads", str(args.threads)]
    for lib in args.lib:
        command += ["--lib", os.path.realpath(lib)]
    command += [os.path.realpath(path) for path in args.rtl]
    result = subprocess.run(command, cwd=work)
    if result.returncode != 0:
        print(f"EQUIV FAIL: reference not written (exit {result.returncode})")
        return 1

    # An x or undriven net in the RTL may take any value in the netlist.
    with open(findings) as found:
        kinds = {line.split()[0] for line in found if line.strip()}
    golden_x = "dont_care" if kinds & X_FINDINGS else "free"
    print(f"reference findings: {' '.join(sorted(kinds)) or 'none'}; golden_x: {golden_x}")

    # Netlist copy without the scan outputs
    with open(args.netlist) as source:
        text = drop_output(source.read(), SCAN_OUTPUTS)
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(text)

    hints = os.path.join(inputs, "stages")
    if args.stages:
        # Hard links save copying 150 MB of stages; the checker refuses only symbolic links.
        shutil.copytree(os.path.realpath(args.stages), hints, copy_function=link_or_copy)
    else:
        os.makedirs(hints)

    here = os.path.dirname(os.path.abspath(__file__))
    with open(os.path.join(here, "equiv.yaml")) as template:
        job = template.read()
    libs = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    for key, value in (("@TOP@", TOP), ("@LIBS@", libs), ("@GOLDEN_X@", golden_x),
                       ("@THREADS@", str(args.threads)), ("@WALL@", str(args.wall))):
        job = job.replace(key, value)
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write(job)

    result = subprocess.run([args.equiv, "--config", "job.yaml"], cwd=work)
    verdict = {0: "PASS: equivalent", 1: "FAIL: not equivalent", 2: "FAIL: no answer"}
    print(f"EQUIV {verdict.get(result.returncode, 'FAIL: refused or could not run')} "
          f"(exit {result.returncode}, {work}/report.json)")
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
