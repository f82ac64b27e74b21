#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# invariant_proofs.py : invariant and assumed-equivalence proofs of mutants
# ------------------------------------------------------------------------------

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Variants are rebuilt from the RTL by one edit of one line, in a copy of the
# module under a name of its own. The RTL's line must hold the text once.
BUFFER_SOURCES = ["rtl/packet_buffer.sv", "rtl/ram_sp_256x128.sv", "tb/proofs/macro_pins.sv",
                  "tb/proofs/buffer_prefetch.sv"]
PATH_SOURCES = ["rtl/sync_bit.sv", "rtl/ram_2clk_64x64.sv", "rtl/egress_staging.sv", "rtl/egress_port.sv",
                "tb/proofs/egress_path.sv", "tb/proofs/macro_pins.sv", "tb/proofs/path_region.sv"]

VARIANTS = {
    "packet_buffer_1169": {
        "file":   "rtl/packet_buffer.sv",
        "module": "packet_buffer",
        "line":   1205,
        "before": "!desc_ahead[c][11] &&",
        "after":  "(c == 2 || !desc_ahead[c][11]) &&",
        "change": "sign test of desc_ahead stuck at 1 in desc_pair_q of client 2",
    },
    # Control: the same stuck sign test in desc_visible_q of client 2 lets a
    # negative desc_ahead choose a descriptor fetch
    "control_packet_buffer_1169": {
        "file":   "rtl/packet_buffer.sv",
        "module": "packet_buffer",
        "line":   1204,
        "before": "!desc_ahead[c][11] &&",
        "after":  "(c == 2 || !desc_ahead[c][11]) &&",
        "change": "sign test of desc_ahead stuck at 1 in desc_visible_q of client 2",
    },
    # Control of the relational proof: the whole pair flag of client 2 stuck
    # at 1, so a descriptor is followed by its first word before that word
    # is written
    "port_packet_buffer_1169": {
        "file":   "rtl/packet_buffer.sv",
        "module": "packet_buffer",
        "line":   1205,
        "before": "!desc_ahead[c][11] && (desc_ahead[c] > 12'd1);",
        "after":  "c == 2 || (!desc_ahead[c][11] && (desc_ahead[c] > 12'd1));",
        "change": "desc_pair_q of client 2 loaded with 1 out of reset",
    },
    "egress_staging_112": {
        "file":   "rtl/egress_staging.sv",
        "module": "egress_staging",
        "line":   114,
        "before": "core_last[c] <= 6'd0;",
        "after":  "core_last[c] <= (c == 4 && core_load[c]) ? 6'(cfg_stg_size[7 * c +: 7] - 7'd1) : 6'd0;",
        "change": "core_rst_n stuck at 1 in the load of core_last of client 4",
    },
    # Control: the same stuck reset in the load of core_base of client 4, whose
    # copy gives the staging read address
    "control_egress_staging_112": {
        "file":   "rtl/egress_staging.sv",
        "module": "egress_staging",
        "line":   113,
        "before": "core_base[c] <= 6'd0;",
        "after":  "core_base[c] <= (c == 4 && core_load[c]) ? cfg_stg_base[6 * c +: 6] : 6'd0;",
        "change": "core_rst_n stuck at 1 in the load of core_base of client 4",
    },
    # Control of the relational proof: the load of core_last of client 4
    # takes the reset value, so its writes wrap on every word
    "port_egress_staging_112": {
        "file":   "rtl/egress_staging.sv",
        "module": "egress_staging",
        "line":   117,
        "before": "core_last[c] <= 6'(cfg_stg_size[7 * c +: 7] - 7'd1);",
        "after":  "core_last[c] <= c == 4 ? 6'd0 : 6'(cfg_stg_size[7 * c +: 7] - 7'd1);",
        "change": "core_rst_n stuck at 0 in the load of core_last of client 4",
    },
}

# Each job proves its claim or must be refused. The invariant is proved
# alone first; the equivalence then assumes it of the original copy.
JOBS = {
    "prefetch_invariant": {"top": "buffer_prefetch", "sources": BUFFER_SOURCES, "defines": [],
                           "depth": 4, "expect": "PASS"},
    "prefetch_false":     {"top": "buffer_prefetch", "sources": BUFFER_SOURCES, "defines": ["FALSE_INVARIANT"],
                           "depth": 16, "expect": "FAIL"},
    "packet_buffer_1169": {"top": "buffer_prefetch", "sources": BUFFER_SOURCES,
                           "defines": ["VARIANT", "ASSUME_INVARIANT"], "variant": "packet_buffer_1169",
                           "related": ["desc_pair_q", "cand_pair_q"], "depth": 4, "expect": "PASS"},
    "control_packet_buffer_1169": {"top": "buffer_prefetch", "sources": BUFFER_SOURCES,
                                   "defines": ["VARIANT", "ASSUME_INVARIANT"],
                                   "variant": "control_packet_buffer_1169", "depth": 40, "expect": "FAIL"},
    "region_invariant":   {"top": "path_region", "sources": PATH_SOURCES, "defines": [], "clocks": 2,
                           "depth": 8, "expect": "PASS"},
    "region_false":       {"top": "path_region", "sources": PATH_SOURCES, "defines": ["FALSE_INVARIANT"],
                           "clocks": 2, "depth": 48, "expect": "FAIL"},
    "egress_staging_112": {"top": "path_region", "sources": PATH_SOURCES,
                           "defines": ["VARIANT", "ASSUME_INVARIANT"], "variant": "egress_staging_112",
                           "related": ["core_last", "odu_last", "hit_offset_q", "read_offset"], "clocks": 2,
                           "depth": 8, "expect": "PASS"},
    "control_egress_staging_112": {"top": "path_region", "sources": PATH_SOURCES,
                                   "defines": ["VARIANT", "ASSUME_INVARIANT"],
                                   "variant": "control_egress_staging_112", "clocks": 2, "depth": 48,
                                   "expect": "FAIL"},
}

CLIENTS = 8


def variant_sources(work, name):
    variant = VARIANTS[name]
    lines = Path(variant["file"]).read_text().split("\n")
    index = variant["line"] - 1
    if lines[index].count(variant["before"]) != 1:
        sys.exit(f"{variant['file']}:{variant['line']} does not hold '{variant['before']}' once")
    lines[index] = lines[index].replace(variant["before"], variant["after"])
    text = "\n".join(lines)
    module = variant["module"]
    text, count = re.subn(rf"^module {module}\b", f"module {module}_variant", text, flags=re.M)
    if count != 1:
        sys.exit(f"{variant['file']} does not declare module {module} once")
    target = work / f"{module}_variant.sv"
    target.write_text(text)
    sources = [target]

    # The staging variant is reached through a copy of the egress path
    if module == "egress_staging":
        path = Path("tb/proofs/egress_path.sv").read_text()
        path = re.sub(r"^module egress_path\b", "module egress_path_variant", path, flags=re.M)
        path = re.sub(r"^(\s*)egress_staging #\(", r"\1egress_staging_variant #(", path, flags=re.M)
        target = work / "egress_path_variant.sv"
        target.write_text(path)
        sources.append(target)
    return sources


def relation_file(work, job, sources, clients):
    """Claims that each register of the original copy equals the variant's.

    Registers named in the job's related list, and every net that shares a
    bit with them, are left to the harness, which relates them by hand."""
    defines = " ".join(f"-D {define}" for define in job["defines"])
    files = " ".join(source.name for source in sources)
    script = f"read_slang {defines} -G NUM_CLIENTS={clients} --top {job['top']} {files}; " \
             f"prep -top {job['top']}; write_json registers.json"
    with open(work / "registers.log", "w") as log:
        if subprocess.run(["yosys", "-q", "-p", script], cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"reading {job['top']} for its registers failed, see {work / 'registers.log'}")
    module = json.loads((work / "registers.json").read_text())["modules"][job["top"]]

    flops = set()
    memories = []
    for cell in module["cells"].values():
        if "dff" in cell["type"]:
            flops.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
        elif cell["type"] == "$mem_v2":
            memories.append((cell["parameters"]["MEMID"].lstrip("\\"), int(cell["parameters"]["OFFSET"], 2),
                             int(cell["parameters"]["SIZE"], 2)))

    nets = {name: net["bits"] for name, net in module["netnames"].items() if not net["hide_name"]}
    excluded = set()
    for name, bits in nets.items():
        if name.startswith("u_original.") and name.split(".")[-1] in job["related"]:
            excluded.update(bits)

    claims = []
    seen = set()
    for name, bits in sorted(nets.items()):
        if not name.startswith("u_original.") or "u_variant." + name[11:] not in nets:
            continue
        # Bits that synthesis held constant are equal anyway
        drawn = [bit for bit in bits if isinstance(bit, int)]
        if not drawn or not all(bit in flops for bit in drawn):
            continue
        if excluded.intersection(bits) or tuple(bits) in seen:
            continue
        seen.add(tuple(bits))
        claims.append(name[11:])
    # Arrays are claimed word by word, because a claim on a whole array was
    # seen to compare fewer words than it holds
    for memory, offset, size in memories:
        if memory.startswith("u_original.") and memory.split(".")[-1] not in job["related"]:
            claims += [f"{memory[11:]}[{word}]" for word in range(offset, offset + size)]

    lines = ["// relation.svh : generated by scripts/invariant_proofs.py, not kept", "", "always_comb begin"]
    lines += [f"  assert (u_original.{claim} == u_variant.{claim});" for claim in claims]
    lines += ["end", ""]
    target = work / "relation.svh"
    target.write_text("\n".join(lines))
    return target, len(claims)


def job_file(work, name, job, sources, clients, threads, budget):
    defines = " ".join(f"-D {define}" for define in job["defines"])
    files = " ".join(source.name for source in sources if source.suffix == ".sv")

    # Two engines race: k-induction on SMT and property-directed reachability
    # on the AIG. The first verdict stands.
    engines = ["smtbmc yices", "abc pdr"] if threads > 1 else ["abc pdr"]
    text = [
        "[options]",
        "mode prove",
        f"depth {job['depth']}",
        f"timeout {budget}",
        "multiclock on" if job.get("clocks", 1) > 1 else "",
        "",
        "[engines]",
        *engines,
        "",
        "[script]",
        f"read_slang {defines} -G NUM_CLIENTS={clients} --top {job['top']} {files}",
        # The RTL's own assertions are checked elsewhere and are not claims here
        "chformal -remove a:src=rtl_*",
        f"prep -top {job['top']}",
        "memory_map",
        "opt_clean",
        "setundef -undriven -anyseq",
        # Both copies of a comparison power up alike, with every register at 0
        "setundef -zero -init" if "variant" in job else "",
        "",
        "[files]",
        *[str(source) for source in sources],
        "",
    ]
    path = work / f"{name}.sby"
    path.write_text("\n".join(text))
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/invariant_proofs")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--budget", type=int, default=1800, help="wall seconds of each job")
    parser.add_argument("--clients", type=int, default=CLIENTS, help="NUM_CLIENTS of the proved modules")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    if not 1 <= arguments.threads <= 4:
        sys.exit("--threads must be 1 to 4")

    failed = 0
    for name in arguments.names or list(JOBS):
        job = JOBS[name]
        work = Path(arguments.build).resolve() / f"{name}_c{arguments.clients}"
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)

        # RTL copies carry a prefix that the script's source filter matches
        sources = []
        for source in job["sources"]:
            prefix = "rtl_" if source.startswith("rtl/") else ""
            target = work / (prefix + Path(source).name)
            shutil.copy(source, target)
            sources.append(target)
        if "variant" in job:
            for source in variant_sources(work, job["variant"]):
                target = source.with_name("rtl_" + source.name)
                source.rename(target)
                sources.append(target)

        # A comparison proved by induction claims the relation of the copies
        # as well, so that the claim is inductive
        if "related" in job:
            relation, count = relation_file(work, job, sources, arguments.clients)
            print(f"{name}: {count} register groups claimed equal besides {', '.join(job['related'])}", flush=True)
            job = dict(job, defines=job["defines"] + ["RELATION"])
            sources.append(relation)

        sby = job_file(work, name, job, sources, arguments.clients, arguments.threads, arguments.budget)
        start = time.monotonic()
        with open(work / f"{name}.log", "w") as log:
            subprocess.run(["sby", "-f", "-j", str(arguments.threads), "-d", str(work / "run"), str(sby)],
                           stdout=log, stderr=subprocess.STDOUT)
        seconds = time.monotonic() - start

        status_file = work / "run" / "status"
        status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
        lines = (work / f"{name}.log").read_text(errors="replace").splitlines()
        summary = [line.split("] ", 1)[-1] for line in lines if "summary:" in line or "DONE" in line]

        change = f", {VARIANTS[job['variant']]['change']}" if "variant" in job else ""
        passed = status == job["expect"]
        failed += not passed
        print(f"{name}: {arguments.clients} clients{change}", flush=True)
        print(f"  {status} (expected {job['expect']}) in {seconds:.0f} s", flush=True)
        for line in summary[-6:]:
            print(f"  {line}", flush=True)

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
