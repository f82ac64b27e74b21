#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# relational_proofs.py : two-copy relational invariants of mutants
# ------------------------------------------------------------------------------

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from invariant_proofs import BUFFER_SOURCES, PATH_SOURCES, VARIANTS, variant_sources  # noqa: E402

# Each job compares the original with one variant under the harness's own
# relation (RELATION), assuming the original's proved invariant. Every other
# register bit of the two copies is claimed equal, from the flattened netlist.
JOBS = {
    "relation_packet_buffer_1169": {
        "top": "buffer_prefetch", "sources": BUFFER_SOURCES, "variant": "packet_buffer_1169",
        "related": ["desc_pair_q", "cand_pair_q"], "defines": [], "depth": 2, "expect": "PASS"},
    "relation_false_packet_buffer_1169": {
        "top": "buffer_prefetch", "sources": BUFFER_SOURCES, "variant": "packet_buffer_1169",
        "related": ["desc_pair_q", "cand_pair_q"], "defines": ["FALSE_RELATION"], "depth": 16,
        "expect": "FAIL"},
    "relation_control_packet_buffer_1169": {
        "top": "buffer_prefetch", "sources": BUFFER_SOURCES, "variant": "port_packet_buffer_1169",
        "related": ["desc_pair_q", "cand_pair_q"], "defines": [], "depth": 16, "expect": "FAIL"},
    # The control again with the outputs compared alone, to show that its
    # difference reaches a port or a macro pin
    "ports_control_packet_buffer_1169": {
        "top": "buffer_prefetch", "sources": BUFFER_SOURCES, "variant": "port_packet_buffer_1169",
        "related": [], "claims": False, "defines": [], "depth": 16, "skip": 15, "expect": "FAIL"},
    "relation_egress_staging_112": {
        "top": "path_region", "sources": PATH_SOURCES, "variant": "egress_staging_112",
        "related": ["core_last", "odu_last", "hit_offset_q", "read_offset"], "defines": [], "clocks": 2,
        "depth": 8, "expect": "PASS"},
    "relation_false_egress_staging_112": {
        "top": "path_region", "sources": PATH_SOURCES, "variant": "egress_staging_112",
        "related": ["core_last", "odu_last", "hit_offset_q", "read_offset"], "defines": ["FALSE_RELATION"],
        "clocks": 2, "depth": 60, "expect": "FAIL"},
    "relation_control_egress_staging_112": {
        "top": "path_region", "sources": PATH_SOURCES, "variant": "port_egress_staging_112",
        "related": ["core_last", "odu_last", "hit_offset_q", "read_offset"], "defines": [], "clocks": 2,
        "depth": 60, "expect": "FAIL"},
    "ports_control_egress_staging_112": {
        "top": "path_region", "sources": PATH_SOURCES, "variant": "port_egress_staging_112",
        "related": [], "claims": False, "defines": [], "clocks": 2, "depth": 40, "skip": 39,
        "expect": "FAIL"},
}

CLIENTS = 8


def netlist(work, job, sources, clients):
    """Flattened two-copy netlist of the harness, as RTLIL and JSON."""
    defines = " ".join(f"-D {define}" for define in job["defines"])
    files = " ".join(source.name for source in sources)
    relation = "-D RELATION -D NETLIST_CLAIMS " if job.get("claims", True) else ""
    script = "; ".join([
        f"read_slang -D VARIANT -D ASSUME_INVARIANT {relation}{defines} "
        f"-G NUM_CLIENTS={clients} --top {job['top']} {files}",
        # The RTL's own assertions are checked elsewhere and are not claims here
        "chformal -remove a:src=rtl_*",
        f"prep -top {job['top']}",
        "flatten",
        "memory_map",
        "opt_clean",
        "write_json product.json",
        "write_rtlil product.il",
    ])
    with open(work / "product.log", "w") as log:
        if subprocess.run(["yosys", "-q", "-p", script], cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"reading {job['top']} failed, see {work / 'product.log'}")
    return json.loads((work / "product.json").read_text())["modules"][job["top"]]


def register_pairs(module, related):
    """Pairs every register bit of the original with the variant's bit of the
    same name. A bit is left out when any of its names ends in a related
    register, because the harness relates those by hand."""
    flops = set()
    for cell in module["cells"].values():
        if cell["type"] in ("$dff", "$ff", "$adff", "$sdff", "$dffe", "$sdffe", "$adffe", "$aldff",
                            "$dlatch", "$sr", "$dffsr"):
            flops.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
        elif "dff" in cell["type"] or "latch" in cell["type"]:
            sys.exit(f"register cell {cell['type']} is not handled")

    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (len(item[0]), item[0])):
        if net["hide_name"]:
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, index))

    def is_related(bit):
        return any(re.sub(r"(\[\d+\])+$", "", name.split(".")[-1]) in related for name, _ in names.get(bit, []))

    wires = {name: net["bits"] for name, net in module["netnames"].items()}
    groups = {}
    paired = set()
    for bit in sorted(flops):
        own = [(name, index) for name, index in names.get(bit, []) if name.startswith("u_original.")]
        if not own:
            continue
        for name, index in own:
            twin = "u_variant." + name[len("u_original."):]
            if twin in wires and wires[twin][index] in flops:
                key = (name[len("u_original."):], is_related(bit))
                groups.setdefault(key, []).append(index)
                paired.add(wires[twin][index])
                break
        else:
            sys.exit(f"register bit {own[0][0]}[{own[0][1]}] has no twin in the variant")

    # Every register bit of the variant must have its twin
    for bit in flops:
        own = [name for name, _ in names.get(bit, []) if name.startswith("u_variant.")]
        if own and bit not in paired:
            sys.exit(f"register bit of {own[0]} has no twin in the original")
    return groups


def claims_rtlil(groups):
    """An equality claim per register. The related registers get none."""
    lines = []
    for number, ((name, related), indices) in enumerate(sorted(groups.items())):
        if related:
            continue
        width = len(indices)
        original = " ".join(f"\\u_original.{name} [{index}]" for index in reversed(indices))
        variant = " ".join(f"\\u_variant.{name} [{index}]" for index in reversed(indices))
        equal = f"$claims$equal${number}"
        lines += [
            f"  wire {equal}",
            f"  cell $eq $claims$eq${number}",
            "    parameter \\A_SIGNED 0",
            "    parameter \\B_SIGNED 0",
            f"    parameter \\A_WIDTH {width}",
            f"    parameter \\B_WIDTH {width}",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {{ {original} }}",
            f"    connect \\B {{ {variant} }}",
            f"    connect \\Y {equal}",
            "  end",
            f"  attribute \\src \"claim {name}\"",
            f"  cell $assert $claims$assert${number}",
            f"    connect \\A {equal}",
            "    connect \\EN 1'1",
            "  end",
        ]
    return lines


def insert_claims(work, module, top, lines):
    """Adds the claims to the top, and gives the variant's macros the
    original's read data register, so that both copies read one value."""
    text = (work / "product.il").read_text().split("\n")
    shared = []
    for name, cell in module["cells"].items():
        if ".u_macro.data_q" in name and name.startswith("$driver$u_variant."):
            shared.append(name)
            start = text.index(f"  cell {cell['type']} {name}")
            end = text.index("  end", start)
            del text[start:end + 1]
            wire = name[len("$driver$"):]
            lines.append(f"  connect \\{wire} \\u_original.{wire[len('u_variant.'):]}")
    if not shared:
        sys.exit("no macro read data register found in the variant")
    start = text.index(f"module \\{top}")
    end = text.index("end", start)
    text[end:end] = lines
    (work / "claims.il").write_text("\n".join(text))
    return len(shared)


def job_file(work, name, job, threads, budget):
    # A proof races signal correspondence followed by property-directed
    # reachability on the AIG against k-induction on SMT. A job that must be
    # refused runs bounded: bmc3 unrolls both copies into one hashed AIG, where
    # their equal logic merges, so it reaches a trace far sooner than SMT does.
    # With three threads a third engine first merges the signals that
    # correspond in every reachable state, which took the buffer's two copies
    # from 11,249 latches to none in the proof.
    if job["expect"] == "PASS":
        mode = "prove"
        engines = ["abc scorr; pdr", "smtbmc yices"] if threads > 1 else ["abc scorr; pdr"]
    elif "skip" in job:
        mode = "bmc"
        engines = ["smtbmc yices"]
    else:
        mode = "bmc"
        engines = ["smtbmc yices", "abc bmc3"] if threads > 1 else ["smtbmc yices"]
        engines += ["abc scorr; bmc3"] if threads > 2 else []
    text = [
        "[options]",
        f"mode {mode}",
        f"depth {job['depth']}",
        f"timeout {budget}",
        "multiclock on" if job.get("clocks", 1) > 1 else "",
        # Only the steps from skip on are checked, which spares the solver the
        # proofs that the outputs agree before; any trace that it finds is real.
        # Claims of registers are better checked from step 0, because each step
        # that passes is assumed in the next.
        f"skip {job['skip']}" if "skip" in job else "",
        "",
        "[engines]",
        *engines,
        "",
        "[script]",
        "read_rtlil claims.il",
        f"hierarchy -top {job['top']}",
        "setundef -undriven -anyseq",
        # Both copies power up alike, with every register at 0
        "setundef -zero -init",
        "",
        "[files]",
        str(work / "claims.il"),
        "",
    ]
    path = work / f"{name}.sby"
    path.write_text("\n".join(text))
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/relational_proofs")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--budget", type=int, default=1200, help="wall seconds of each job")
    parser.add_argument("--clients", type=int, default=CLIENTS, help="NUM_CLIENTS of the proved modules")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    if not 1 <= arguments.threads <= 4:
        sys.exit("--threads must be 1 to 4")
    unknown = [name for name in arguments.names if name not in JOBS]
    if unknown:
        sys.exit(f"no job named {', '.join(unknown)}")

    failed = 0
    for name in arguments.names or list(JOBS):
        job = JOBS[name]
        work = Path(arguments.build).resolve() / f"{name}_c{arguments.clients}"
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        start = time.monotonic()

        # RTL copies carry a prefix that the assertion filter matches
        sources = []
        for source in job["sources"]:
            prefix = "rtl_" if source.startswith("rtl/") else ""
            target = work / (prefix + Path(source).name)
            shutil.copy(source, target)
            sources.append(target)
        for source in variant_sources(work, job["variant"]):
            target = source.with_name("rtl_" + source.name)
            source.rename(target)
            sources.append(target)

        module = netlist(work, job, sources, arguments.clients)
        groups = register_pairs(module, job["related"])
        macros = insert_claims(work, module, job["top"], claims_rtlil(groups) if job.get("claims", True) else [])
        bits = sum(len(indices) for (_, related), indices in groups.items() if not related)
        related = sum(len(indices) for (_, related), indices in groups.items() if related)
        count = sum(1 for _, related in groups if not related)
        if job.get("claims", True):
            print(f"{name}: {bits} register bits in {count} registers claimed equal, {related} related by the "
                  f"harness ({', '.join(job['related'])}), {macros} macros sharing read data", flush=True)
        else:
            print(f"{name}: outputs compared alone, {macros} macros sharing read data", flush=True)

        sby = job_file(work, name, job, arguments.threads, arguments.budget)
        with open(work / f"{name}.log", "w") as log:
            subprocess.run(["sby", "-f", "-j", str(arguments.threads), "-d", str(work / "run"), str(sby)],
                           stdout=log, stderr=subprocess.STDOUT)
        seconds = time.monotonic() - start

        # Only PASS and FAIL are verdicts; a time-out or an unknown is neither
        status_file = work / "run" / "status"
        status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
        lines = (work / f"{name}.log").read_text(errors="replace").splitlines()
        summary = [line.split("] ", 1)[-1] for line in lines if "summary:" in line or "DONE" in line]

        passed = status == job["expect"]
        failed += not passed
        miss = "" if passed else ", NOT PROVED" if job["expect"] == "PASS" else ", NOT REFUSED"
        print(f"{name}: {arguments.clients} clients, {VARIANTS[job['variant']]['change']}", flush=True)
        print(f"  {status} (expected {job['expect']}) in {seconds:.0f} s{miss}", flush=True)
        for line in summary[-6:]:
            print(f"  {line}", flush=True)

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
