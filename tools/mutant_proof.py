#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# mutant_proof.py : equivalence proofs of surviving mutants
# ------------------------------------------------------------------------------

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

# Each mutant is rebuilt from the RTL by one edit of one line. The RTL's line
# must hold the original text exactly once.
PROOFS = {
    "packet_buffer_642": {
        "module": "packet_buffer",
        "file":   "rtl/packet_buffer.sv",
        "line":   663,
        "before": "crc_a_pad_q == 4'(pad)",
        "after":  "(pad == 7 ? {1'b0, crc_a_pad_q[2:0]} : crc_a_pad_q) == 4'(pad)",
        "change": "bit 3 of crc_a_pad_q stuck at 0 in the comparison with pad 7",
        "clocks": ["clk"],
        "resets": ["rst_n", "ing_rst_n"],
    },
    "packet_buffer_1169": {
        "module": "packet_buffer",
        "file":   "rtl/packet_buffer.sv",
        "line":   1205,
        "before": "!desc_ahead[c][11] &&",
        "after":  "(c == 2 || !desc_ahead[c][11]) &&",
        "change": "the sign test of desc_ahead stuck at 1 in desc_pair_q of client 2",
        "clocks": ["clk"],
        "resets": ["rst_n", "ing_rst_n"],
        "job":    {"unset_registers": "chosen_after_reset"},
        "budget": 1800,
    },
    # The region copy of a client is an output of the staging module, which a
    # core_clk reset during the enable handshake leaves different while the
    # client is inactive, so the proof takes the staging and the port together.
    "egress_staging_112": {
        "module":  "egress_staging",
        "top":     "egress_path",
        "harness": "tb/proofs/egress_path.sv",
        "file":    "rtl/egress_staging.sv",
        "line":    114,
        "before":  "core_last[c] <= 6'd0;",
        "after":   "core_last[c] <= (c == 4 && core_load[c]) ? 6'(cfg_stg_size[7 * c +: 7] - 7'd1) : 6'd0;",
        "change":  "core_rst_n stuck at 1 in the load of core_last of client 4 (line 112)",
        "clocks":  ["core_clk", "odu_clk"],
        "resets":  ["core_rst_n", "core_stop_n", "core_clear_n", "odu_stop_n", "odu_clear_n", "gate_n"],
        "job":     {"control_rule": "off"},
        "budget":  1800,
    },
    "egress_port_115": {
        "module":  "egress_port",
        "top":     "egress_port_read",
        "harness": "tb/proofs/egress_port_read.sv",
        "file":    "rtl/egress_port.sv",
        "line":    119,
        "before":  "mem_raddr    <= look_base + offset_now;",
        "after":   "mem_raddr    <= look_base + offset_now; end else begin mem_raddr <= look_base + offset_now;",
        "change":  "look_hit stuck at 1 as the load condition of mem_raddr (line 115)",
        "clocks":  ["clk"],
        "resets":  ["stop_n", "clear_n", "gate_n"],
        "constants": [],
    },

    # Control: the same stuck bit in the comparison with pad 8 changes the CRC
    # start of pad 8, so this proof must fail.
    "control_packet_buffer_642_pad8": {
        "module": "packet_buffer",
        "file":   "rtl/packet_buffer.sv",
        "line":   663,
        "before": "crc_a_pad_q == 4'(pad)",
        "after":  "(pad == 8 ? {1'b0, crc_a_pad_q[2:0]} : crc_a_pad_q) == 4'(pad)",
        "change": "bit 3 of crc_a_pad_q stuck at 0 in the comparison with pad 8",
        "clocks": ["clk"],
        "resets": ["rst_n", "ing_rst_n"],
        "differs": True,
    },

    # Control: the egress port mutant compared at the module's own pins, where
    # the read address is seen while the read enable is low, so this proof
    # must fail.
    "control_egress_port_115_pins": {
        "module":    "egress_port",
        "file":      "rtl/egress_port.sv",
        "line":      119,
        "before":    "mem_raddr    <= look_base + offset_now;",
        "after":     "mem_raddr    <= look_base + offset_now; end else begin mem_raddr <= look_base + offset_now;",
        "change":    "look_hit stuck at 1 as the load condition of mem_raddr, at the module's pins",
        "clocks":    ["clk"],
        "resets":    ["stop_n", "clear_n", "gate_n"],
        "constants": [],
        "differs":   True,
    },
}

KIT_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBERTY = [KIT_LIB / name for name in (
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "fakeram_256x128.lib",
    "fakeregfile_128x64.lib",
    "fakeregfile_64x64.lib",
)]
CLIENTS = 8


def run(command, log, cwd=None, env=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=env).returncode


def tail(log, lines=15):
    text = Path(log).read_text(errors="replace").splitlines()
    return "\n".join(text[-lines:])


def mutate(source, target, proof):
    text = Path(source).read_text().split("\n")
    index = proof["line"] - 1
    if text[index].count(proof["before"]) != 1:
        sys.exit(f"{proof['file']}:{proof['line']} does not hold '{proof['before']}' once")
    text[index] = text[index].replace(proof["before"], proof["after"])
    Path(target).write_text("\n".join(text))


def reference(work, sources, top, output, threads, clients):
    command = ["gatesyn", "ref", "--top", top, "-G", f"NUM_CLIENTS={clients}", "--threads", str(threads),
               "--findings", str(output) + ".findings", "-o", str(output)]
    for library in LIBERTY:
        command += ["--lib", str(library)]
    log = work / (output.stem + ".log")
    if run(command + [str(source) for source in sources], log) != 0:
        sys.exit(f"reference {output} failed:\n{tail(log)}")


def synthesize(work, sources, top, output, threads, clients):
    env = dict(os.environ,
               PROOF_TOP=top, PROOF_SOURCES=" ".join(str(source) for source in sources),
               PROOF_LIBERTY=" ".join(str(library) for library in LIBERTY), PROOF_NETLIST=str(output),
               PROOF_STAGES=str(work / "in" / "stages"), PROOF_THREADS=str(threads),
               PROOF_PARAMETER=f"NUM_CLIENTS={clients}")
    log = work / "synthesis.log"
    script = Path(__file__).resolve().parent / "mutant_synth.tcl"
    if run(["gatesyn", str(script)], log, env=env) != 0:
        sys.exit(f"synthesis of the mutant failed:\n{tail(log)}")


def prove(work, name, golden, top, clocks, resets, constants, extra, threads, budget):
    job = work / f"{name}.yaml"
    libraries = ", ".join(f"'{library}'" for library in LIBERTY)
    job.write_text("\n".join([
        "input_paths:",
        f"  - ['in/{golden}', 'in/{golden}.boxes']",
        f"  - ['in/mutant_net.v', 'in/{golden}.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        "clock: [" + ", ".join(clocks) + "]",
        "reset: {" + ", ".join(f"{reset}: 0" for reset in resets) + "}",
        "reset_cycles: 4",
        "coarse_cells: true",
        "golden_x: free",
        "constants: {" + ", ".join(f"{name}: 0" for name in constants) + "}" if constants else "",
        *[f"{key}: {value}" for key, value in extra.items()],
        "hints: ['in/stages']",
        f"budget_wall_s: {budget}",
        f"threads: {threads}",
        f"report_json: '{name}.json'",
        f"log_file: '{name}.log'",
        "",
    ]))
    status = run(["eqcheck", "--config", job.name], work / f"{name}.out", cwd=work)
    verdict = [line for line in (work / f"{name}.out").read_text(errors="replace").splitlines() if "Verdict" in line]
    return status, verdict[-1] if verdict else "no verdict line"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/mutant_proofs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("--clients", type=int, default=CLIENTS, help="NUM_CLIENTS of the proved modules")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    failed = 0
    for name in arguments.names or sorted(PROOFS):
        proof = PROOFS[name]
        top = proof.get("top", proof["module"])
        differs = proof.get("differs", False)

        # eqcheck refuses a path through a symbolic link
        work = Path(arguments.build).resolve() / name
        shutil.rmtree(work, ignore_errors=True)
        (work / "in" / "rtl").mkdir(parents=True)
        (work / "in" / "mutant_rtl").mkdir()
        for source in sorted(Path("rtl").glob("*.sv")) + ([Path(proof["harness"])] if "harness" in proof else []):
            shutil.copy(source, work / "in" / "rtl")
            shutil.copy(source, work / "in" / "mutant_rtl")
        mutate(proof["file"], work / "in" / "mutant_rtl" / Path(proof["file"]).name, proof)
        original = sorted((work / "in" / "rtl").glob("*.sv"))
        mutated = sorted((work / "in" / "mutant_rtl").glob("*.sv"))

        # The mutant's netlist is proved equal to the mutated RTL and to the
        # original RTL, so the two RTLs are equal.
        reference(work, original, top, work / "in" / "golden.v", arguments.threads, arguments.clients)
        reference(work, mutated, top, work / "in" / "mutant.v", arguments.threads, arguments.clients)
        synthesize(work, mutated, top, work / "in" / "mutant_net.v", arguments.threads, arguments.clients)

        print(f"{name}: {proof['file']}:{proof['line']}, {proof['change']}, {arguments.clients} clients", flush=True)
        for golden, against in (("mutant.v", "mutated"), ("golden.v", "original")):
            status, verdict = prove(work, "against_" + against, golden, top, proof["clocks"], proof["resets"],
                                    proof.get("constants", ["scan_en"]), proof.get("job", {}), arguments.threads,
                                    proof.get("budget", arguments.budget))
            expected = 1 if differs and against == "original" else 0
            print(f"  mutant netlist against the {against} RTL: exit {status} (expected {expected})", flush=True)
            print(f"  {verdict.split('] ')[-1]}", flush=True)
            failed += status != expected
            if status != 0 and not differs:
                break

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
