#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_cases.py : writes the testbench cases under tests/cases
# ------------------------------------------------------------------------------

import random
import sys
import textwrap
from dataclasses import dataclass, field
from pathlib import Path

import gfp_model as model
from gfp_model import Beat, ClientConfig, data_words, WORD_BYTES

CASES_DIR         = Path(__file__).resolve().parent.parent / "tests" / "cases"
GENERATOR         = "model/make_cases.py"

EQUAL_BUF_WORDS   = 84
EQUAL_STG_WORDS   = 4
EQUAL_RATE        = model.RATE_ONE // 12
# block's own XOFF latency as estimated in the specification, pkt_clk cycles
XOFF_LATENCY      = 12
XOFF_INFLOW_WORDS = model.XOFF_REACTION + XOFF_LATENCY

# ------------------------------------------------------------------------------
# Packets
# ------------------------------------------------------------------------------

FAULT_TEXT = {
    "":           "correct",
    "early":      "ing_tlast early on data beat {arg}, padded",
    "early_desc": "ing_tlast on the descriptor, padded",
    "late":       "ing_tlast on the {arg} beat after beat D, trimmed",
    "keep":       "ing_tkeep {arg:04x} on the last beat",
    "keep_mid":   "ing_tkeep {arg:04x} on data beat 1 only, not an error",
    "dest":       "ing_tdest {arg}",
}
ORDINALS = {1: "first", 2: "second", 3: "third"}


@dataclass
class Packet:
    client:    int
    length:    int
    pfi:       int
    upi:       int
    payload:   bytes
    fault:     str = ""
    fault_arg: int = 0

    @property
    def dest(self):
        return self.fault_arg if self.fault == "dest" else self.client

    @property
    def in_error(self):
        return self.fault in ("early", "early_desc", "late", "keep")

    def data_beat(self, index):
        chunk = self.payload[index * WORD_BYTES:(index + 1) * WORD_BYTES]
        return chunk + bytes(WORD_BYTES - len(chunk))

    def beats(self, rng):
        count = data_words(self.length)
        head = model.descriptor(self.length, self.pfi, self.upi)
        if self.fault == "early_desc" or count == 0:
            return [Beat(head, last=True, dest=self.dest)]

        sent = self.fault_arg if self.fault == "early" else count
        beats = [Beat(head, dest=self.dest)]
        for index in range(sent):
            keep = 0xFFFF
            if self.fault == "keep_mid" and index == 0:
                keep = self.fault_arg
            beats.append(Beat(self.data_beat(index), keep, dest=self.dest))

        if self.fault == "late":
            for _ in range(self.fault_arg):
                beats.append(Beat(rng.randbytes(WORD_BYTES), dest=self.dest))
        elif self.fault == "keep":
            beats[-1] = Beat(beats[-1].data, self.fault_arg, dest=self.dest)
        elif self.fault != "early":
            beats[-1] = Beat(beats[-1].data, model.last_keep(self.length), dest=self.dest)
        beats[-1] = Beat(beats[-1].data, beats[-1].keep, last=True, dest=self.dest)
        return beats

    def expected_payload(self):
        """Payload after pad or trim, worked out from the fault, not from the beats."""
        if self.fault == "early_desc":
            return bytes(self.length)
        if self.fault == "early":
            kept = self.payload[:self.fault_arg * WORD_BYTES]
            return kept + bytes(self.length - len(kept))
        return self.payload

    def describe(self):
        arg = ORDINALS[self.fault_arg] if self.fault == "late" else self.fault_arg
        return FAULT_TEXT[self.fault].format(arg=arg)


def make_packet(rng, client, length, fault="", fault_arg=0, pfi=None):
    if pfi is None:
        pfi = rng.randrange(2)
    return Packet(client, length, pfi, rng.randrange(256), rng.randbytes(length),
                  fault, fault_arg)


def random_packets(rng, client, count, shortest, longest):
    return [make_packet(rng, client, rng.randint(shortest, longest)) for _ in range(count)]


def stream_order(queues, rates, clients):
    """Merges per-client packet lists in the order in which each client's
    buffer space comes free: by the buffer words that the client's earlier
    admitted packets take, divided by the client's rate. Ties go to the lower
    client, so packets of one length keep a fixed round-robin order."""
    keyed = []
    for client, packets in queues.items():
        position = 0
        for packet in packets:
            keyed.append((position / rates[client], client, packet))
            if admitted(packet, clients):
                position += 1 + data_words(packet.length)
    keyed.sort(key=lambda item: item[:2])
    return [packet for _, _, packet in keyed]


# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

def equal_clients(count, buf_words=EQUAL_BUF_WORDS, stg_words=EQUAL_STG_WORDS,
                  rate=EQUAL_RATE):
    clients = [ClientConfig() for _ in range(model.CLIENT_SLOTS)]
    for client in range(count):
        clients[client] = ClientConfig(
            enable=True,
            buf_base=client * buf_words, buf_size=buf_words,
            stg_base=client * stg_words, stg_size=stg_words,
            rate=rate)
    return clients


def place_regions(clients, buf_sizes=None, stg_sizes=None):
    """Resizes regions and packs them from word 0 in client order."""
    buf_base = stg_base = 0
    for client, cfg in enumerate(clients):
        if not cfg.enable:
            continue
        cfg.buf_size = (buf_sizes or {}).get(client, cfg.buf_size)
        cfg.stg_size = (stg_sizes or {}).get(client, cfg.stg_size)
        cfg.buf_base, cfg.stg_base = buf_base, stg_base
        buf_base += cfg.buf_size
        stg_base += cfg.stg_size


def admitted(packet, clients):
    words = 1 + data_words(packet.length)
    return 0 < packet.length and words <= clients[packet.dest].buf_size


def set_xoff(case):
    """XOFF_WORDS = 1 + ceil(Lmax/16) + W for every enabled client.

    Lmax leaves out a first packet of more than W data beats. Its region is
    empty when it arrives, and ing_xoff has risen before its last beat."""
    largest = {}
    seen = set()
    for packet in case.packets:
        client = packet.dest
        if client >= model.NUM_CLIENTS or not admitted(packet, case.clients):
            continue
        if client in seen or data_words(packet.length) <= XOFF_INFLOW_WORDS:
            largest[client] = max(largest.get(client, 0), packet.length)
        seen.add(client)

    for client, cfg in enumerate(case.clients):
        if not cfg.enable:
            continue
        cfg.xoff_words = 1 + data_words(largest.get(client, 0)) + XOFF_INFLOW_WORDS
        if cfg.xoff_words > cfg.buf_size:
            raise ValueError(f"{case.name}: client {client} needs XOFF_WORDS "
                             f"{cfg.xoff_words} above its region of {cfg.buf_size}")


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

@dataclass
class Case:
    name:     str
    seed:     int
    summary:  str
    clients:  list
    packets:  list = field(default_factory=list)
    rates:    bool = False
    notes:    list = field(default_factory=list)


def case_workload():
    rng = random.Random(1001)
    case = Case("workload", 1001,
                "Sustained workload. Every client stays backlogged while the ingress runs.",
                equal_clients(12), rates=True)
    queues = {c: random_packets(rng, c, 18, 256, 640) for c in range(12)}
    case.packets = stream_order(queues, [EQUAL_RATE] * 12, case.clients)
    set_xoff(case)
    case.notes.append(
        "Requests go to clients 0 to 11 in turn, one in every odu_clk slot. The ingress "
        "feeds frames faster than the egress drains them, so XOFF paces it and every "
        "client stays backlogged until the ingress runs out. The steady part ends when "
        "the last ingress beat is accepted.")
    return case


def case_short():
    rng = random.Random(1002)
    case = Case("short", 1002,
                "Short packets. The ingress limits the rate of frames.",
                equal_clients(12), rates=True)
    queues = {c: [make_packet(rng, c, WORD_BYTES * rng.randint(4, 11) + rng.randint(1, 4))
                  for _ in range(24)] for c in range(12)}
    case.packets = stream_order(queues, [EQUAL_RATE] * 12, case.clients)
    set_xoff(case)
    case.notes.append(
        "Every length lies 1 to 4 bytes past a whole number of words, so the last data "
        "beat of each packet is nearly empty and the ingress-limited rate stays clearly "
        "below the egress rate. The testbench drives the ingress without gaps and "
        "requests a word in every odu_clk slot, clients 0 to 11 in turn. The measured "
        "rate of frames must then match the ingress-limited rate below.")
    return case


def case_resize():
    rng = random.Random(1003)
    low, high, others, ramp = EQUAL_RATE, model.RATE_ONE // 4, 4468, 1024
    clients = equal_clients(12, rate=others)
    clients[0].rate = low
    clients[0].ramp = ramp
    buf_sizes = {c: 164 if c == 0 else 76 for c in range(12)}
    stg_sizes = {c: model.staging_words_needed(high if c == 0 else others) for c in range(12)}
    place_regions(clients, buf_sizes, stg_sizes)
    case = Case("resize", 1003,
                "Hitless resize of client 0 up and down in mid-traffic, and rejected "
                "region writes.", clients)

    queues = {0: random_packets(rng, 0, 32, 256, 640)}
    queues.update({c: random_packets(rng, c, 14, 256, 640) for c in range(1, 12)})
    order_rates = [2 * others if c == 0 else others for c in range(12)]
    case.packets = stream_order(queues, order_rates, case.clients)
    set_xoff(case)

    up = model.ramp_steps(low, high, ramp)
    down = model.ramp_steps(high, low, ramp)
    case.notes += [
        f"Client 0 starts at RATE {low} with RAMP {ramp}, and its staging region is sized "
        f"for RATE {high}, the highest rate it reaches. Clients 1 to 11 stay at RATE "
        f"{others}. The testbench requests words for each client in proportion to its "
        "current rate.",
        f"About 1.5 us after the first ingress beat the testbench writes RATE {high} "
        f"(0x{high:04x}) to client 0 (address 0x10c). The current rate in STATUS[15:0] "
        f"then takes {len(up)} steps of {model.RAMP_INTERVAL} core_clk cycles: "
        + ", ".join(map(str, up)) + ". STATUS[16] is high until it lands.",
        f"About 4.5 us after the first beat it writes RATE {low} (0x{low:04x}), and the "
        f"rate comes down in {len(down)} steps: " + ", ".join(map(str, down)) + ".",
        "Every frame of client 0 must arrive intact through both ramps.",
        "Rejected writes, made while client 0 is enabled: BUF_REGION (0x104) with "
        f"0x{model.ClientConfig(buf_size=80).buf_region_register():08x} and STG_REGION "
        f"(0x108) with 0x{model.ClientConfig(stg_size=8).stg_region_register():08x}. "
        "Each ends with apb_pslverr high, and the registers read back "
        f"0x{clients[0].buf_region_register():08x} and "
        f"0x{clients[0].stg_region_register():08x}. Traffic is not disturbed.",
    ]
    return case


def case_stage_odd():
    rng = random.Random(1004)
    odd = {0: (3, 4369), 1: (5, 13107), 2: (9, 32768)}
    rest = (model.RATE_ONE - sum(rate for _, rate in odd.values())) // 9
    clients = equal_clients(12, rate=rest)
    for client, (_, rate) in odd.items():
        clients[client].rate = rate
    place_regions(clients,
                  buf_sizes={c: 60 for c in range(12)} | {0: 84, 1: 128, 2: 256},
                  stg_sizes={client: words for client, (words, _) in odd.items()})
    case = Case("stage_odd", 1004,
                "Staging regions of 3, 5 and 9 words, whose Gray counts wrap at odd sizes.",
                clients)

    counts = {c: max(4, round(200 * clients[c].rate / model.RATE_ONE)) for c in range(12)}
    queues = {c: random_packets(rng, c, counts[c], 64, 640 if c < 3 else 400)
              for c in range(12)}
    case.packets = stream_order(queues, [clients[c].rate for c in range(12)], case.clients)
    set_xoff(case)
    case.notes.append(
        "The staging regions of clients 0, 1 and 2 hold exactly the staging target of "
        "their rates, and the buffer regions are sized for the rates. The testbench "
        "requests words for each client in proportion to its RATE, and the rates add "
        "up to the full egress.")
    return case


def case_tlast():
    rng = random.Random(1005)
    case = Case("tlast", 1005,
                "Early and late ing_tlast and wrong ing_tkeep mixed with correct packets.",
                equal_clients(12))
    faults = {
        1:  [(200, "early", 2, 1), (333, "late", 1, 1), (77, "keep", 0x001F, 1)],
        4:  [(150, "early_desc", 0, 1), (96, "late", 3, 0), (250, "keep", 0x07FF, 1)],
        7:  [(300, "early", 1, 0), (45, "keep", 0x0FFF, 0), (180, "keep_mid", 0x00FF, 1)],
        10: [(256, "late", 2, 1), (160, "keep", 0x7FFF, 1), (390, "early", 24, 1)],
    }
    queues = {}
    for client in range(12):
        packets = random_packets(rng, client, 10, 64, 400)
        for slot, (length, fault, arg, pfi) in zip((2, 5, 8), faults.get(client, [])):
            packets[slot] = make_packet(rng, client, length, fault, arg, pfi)
        queues[client] = packets
    largest = (EQUAL_BUF_WORDS - 1) * WORD_BYTES
    queues[2].insert(0, make_packet(rng, 2, largest, pfi=1))
    case.packets = stream_order(queues, [EQUAL_RATE] * 12, case.clients)
    set_xoff(case)
    case.notes += [
        "Every packet after a faulty one must arrive intact. A padded or trimmed packet "
        "has pFCS inverted when PFI is 1 and is unchanged otherwise. Data in lanes that "
        "ing_tkeep leaves clear is stored as received.",
        f"Client 2's first packet of {largest} bytes fills its empty region of "
        f"{EQUAL_BUF_WORDS} words exactly and must be admitted.",
    ]
    return case


def case_region():
    rng = random.Random(1006)
    case = Case("region", 1006,
                "Packets of the largest length stated for 12 equal regions at full rate, "
                "and packets that admission must drop.", equal_clients(12), rates=True)
    queues = {c: [make_packet(rng, c, 640) for _ in range(15)] for c in range(12)}
    oversize = (EQUAL_BUF_WORDS - 1) * WORD_BYTES + 1
    queues[3].insert(6, make_packet(rng, 3, oversize, pfi=1))
    queues[8].insert(4, make_packet(rng, 8, 0, pfi=0))
    queues[9].insert(7, make_packet(rng, 9, 320, "dest", 13, pfi=1))
    case.packets = stream_order(queues, [EQUAL_RATE] * 12, case.clients)
    set_xoff(case)
    case.notes += [
        f"Client 3's packet of {oversize} bytes needs {1 + data_words(oversize)} words, "
        "one more than its region, so it is dropped whatever the fill. Client "
        "8's packet of length 0 is dropped. The packet with ing_tdest 13 is dropped and "
        "counted in BAD_DEST_CNT. ing_xoff[13] is always high, so the testbench sends "
        "that one packet regardless.",
        "The other packets are 640 bytes, the largest that 12 equal regions of 84 "
        "words carry at full rate. Requests go to clients 0 to 11 in turn in every "
        "odu_clk slot, and the rate of frames over the steady part is expected at the "
        "egress rate.",
    ]
    return case


def case_xoff():
    rng = random.Random(1007)
    clients = equal_clients(12)
    small = 48
    place_regions(clients, buf_sizes={5: small})
    case = Case("xoff", 1007,
                "A small region for client 5, so that its XOFF toggles.", clients)
    queues = {c: random_packets(rng, c, 15, 256, 640) for c in range(12)}
    queues[5] = random_packets(rng, 5, 16, 128, 192)
    order_rates = [EQUAL_RATE // 2 if c == 5 else EQUAL_RATE for c in range(12)]
    case.packets = stream_order(queues, order_rates, case.clients)
    set_xoff(case)
    case.notes.append(
        f"Client 5 has a region of {small} words and XOFF_WORDS {clients[5].xoff_words}, "
        f"so ing_xoff[5] is high while more than {small - clients[5].xoff_words} words "
        "are held. It rises after every packet of client 5 is admitted and falls once "
        "the frame has drained. The testbench holds the ingress at a client-5 "
        "descriptor while ing_xoff[5] is high. No packet may be dropped.")
    return case


def case_resets():
    rng = random.Random(1008)
    case = Case("resets", 1008,
                "Moderate traffic on all clients for the reset runs.", equal_clients(12))
    queues = {c: random_packets(rng, c, 12, 128, 640) for c in range(12)}
    case.packets = stream_order(queues, [EQUAL_RATE] * 12, case.clients)
    set_xoff(case)
    case.notes += [
        "The expect files hold the streams without any reset. The testbench applies "
        "one reset per run, in mid-traffic with frames in progress, and compares as "
        "follows.",
        "pkt_rst_n: each client's frames must be its expected frames in order, some "
        "of them missing. Across the run at most one frame may differ, the one whose "
        "packet was cut by the reset after its frame had started. It keeps its length, "
        "its missing payload is zero, its pFCS is inverted, and LEN_ERR_CNT counts it. "
        "The port discards beats up to the next ing_tlast, so the testbench resumes at "
        "the next descriptor.",
        "core_rst_n: every register is cleared and every client is disabled. Frames "
        "completed before the reset must match in order. The testbench then programs "
        "the configuration again, restarts its decoders, since each scrambler is "
        "cleared when its client goes live, and resends the packets whose frames were "
        "not yet delivered whole.",
        "odu_rst_n: the words in staging are lost, so a stream loses words and the "
        "decoder hunts for the next core header. Frames decoded before the reset and "
        "after resynchronization must be expected frames in order, with the frame cut "
        "by the reset and any frame passed over while hunting missing.",
        "presetn: traffic must match the expect files exactly, and the configuration "
        "reads back unchanged.",
    ]
    return case


CASES = [case_workload, case_short, case_resize, case_stage_odd,
         case_tlast, case_region, case_xoff, case_resets]

# ------------------------------------------------------------------------------
# Writing
# ------------------------------------------------------------------------------

def check_case(case, result):
    """Holds the parsed ingress against the packets as built, and every
    expected stream against its own decapsulation."""
    expected = [packet for packet in case.packets
                if packet.dest < model.NUM_CLIENTS and admitted(packet, case.clients)]
    if len(expected) != len(result.packets):
        raise AssertionError(f"{case.name}: {len(result.packets)} packets admitted, "
                             f"{len(expected)} expected")
    for packet, stored in zip(expected, result.packets):
        if (stored.client, stored.length, stored.pfi, stored.upi) != \
                (packet.client, packet.length, packet.pfi, packet.upi):
            raise AssertionError(f"{case.name}: packet fields differ")
        if stored.payload != packet.expected_payload() or stored.error != packet.in_error:
            raise AssertionError(f"{case.name}: client {packet.client} packet of "
                                 f"{packet.length} bytes ({packet.describe()}) differs")

    for client in range(model.NUM_CLIENTS):
        stream = result.stream_of(client)
        frames = [model.decapsulate(frame) for frame in model.split_frames(stream)]
        stored = result.packets_of(client)
        if [frame.payload for frame in frames] != [packet.payload for packet in stored]:
            raise AssertionError(f"{case.name}: client {client} stream does not decode")
        for frame, packet in zip(frames, stored):
            if frame.pfi and frame.fcs_ok == packet.error:
                raise AssertionError(f"{case.name}: client {client} pFCS mark wrong")


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]

    def line(row):
        cells = [str(cell).rjust(width) if isinstance(cell, int) else str(cell).ljust(width)
                 for cell, width in zip(row, widths)]
        return "  ".join(cells).rstrip()

    rule = "  ".join("-" * width for width in widths)
    return [line(header), rule] + [line(row) for row in rows]


def paragraph(text):
    return [""] + textwrap.wrap(text, 96)


def notes_text(case, beats, result):
    lengths = [packet.length for packet in case.packets]
    faults = [packet for packet in case.packets if packet.fault]
    lines = [f"{case.name} : {case.summary}"]
    lines += paragraph(f"Generated by {GENERATOR} (seed {case.seed}). Run the generator "
                       "again rather than editing this folder.")
    lines += paragraph(f"{len(case.packets)} packets in {len(beats)} ingress beats, lengths "
                       f"{min(lengths)} to {max(lengths)} bytes, PFI and UPI random unless "
                       f"stated. {len(result.packets)} packets are admitted and "
                       f"{len(result.dropped)} dropped.")

    if faults:
        lines += ["", "Packets planted with faults or drops, in ingress order:"]
        rows = []
        for index, packet in enumerate(case.packets):
            if packet.fault or not admitted(packet, case.clients):
                what = packet.describe() if packet.fault else "dropped by admission"
                rows.append([index, packet.dest, packet.length, packet.pfi, what])
        lines += table(["packet", "tdest", "length", "PFI", "fault"], rows)
    elif result.dropped:
        lines += ["", "Dropped packets:"]
        lines += table(["tdest", "length", "reason"], [list(item) for item in result.dropped])

    lines += ["", "Configuration (also in config.hex and config2.hex):"]
    rows = []
    for client, cfg in enumerate(case.clients):
        if cfg.enable:
            rows.append([client, cfg.buf_base, cfg.buf_size, cfg.stg_base, cfg.stg_size,
                         cfg.rate, cfg.ramp, cfg.xoff_words,
                         model.staging_target(cfg.rate, cfg.stg_size)])
    lines += table(["client", "buf base", "buf size", "stg base", "stg size", "RATE",
                    "RAMP", "XOFF_WORDS", "target"], rows)

    lines += ["", "Expected per client (expect_cNN.hex holds the bytes, idle frames "
              "excluded, before scrambling):"]
    rows = []
    for client in range(model.NUM_CLIENTS):
        stored = result.packets_of(client)
        if not case.clients[client].enable:
            continue
        rows.append([client, len(stored), sum(packet.pfi for packet in stored),
                     len(result.stream_of(client)),
                     result.len_err_cnt[client], result.drop_cnt[client]])
    lines += table(["client", "frames", "with pFCS", "bytes", "LEN_ERR_CNT", "DROP_CNT"],
                   rows)
    lines += [f"BAD_DEST_CNT: {result.bad_dest_cnt}",
              "FRAME_CNT of each client equals its frame count once the run has drained."]

    if case.rates:
        pairs = [(packet.length, packet.pfi) for packet in result.packets]
        ingress = model.ingress_limited_gbps(pairs)
        lines += ["",
                  "Rates, from 7.2 Gb/s x frame bytes / (1 + ceil(L/16)) summed over the "
                  "admitted packets:",
                  f"  ingress-limited frame rate  {ingress:7.2f} Gb/s",
                  f"  egress rate                 {model.EGRESS_GBPS:7.2f} Gb/s",
                  f"  expected egress_gbps        {min(ingress, model.EGRESS_GBPS):7.2f} Gb/s"
                  " (the lesser of the two)",
                  "  specification bar           103.70 Gb/s (applies to the workload run)"]

    for text in case.notes:
        lines += paragraph(text)
    return "\n".join(lines) + "\n"


def write_case(case):
    model.check_config(case.clients)
    rng = random.Random(case.seed)
    beats = [beat for packet in case.packets for beat in packet.beats(rng)]
    result = model.parse_ingress(beats, case.clients)
    check_case(case, result)

    folder = CASES_DIR / case.name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*"):
        stale.unlink()

    write_lines(folder / "config.hex",
                [f"{cfg.config_word():032x}" for cfg in case.clients])
    write_lines(folder / "config2.hex",
                [f"{cfg.config2_word():016x}" for cfg in case.clients])
    write_lines(folder / "ingress.hex",
                [beat.to_hex() for beat in beats] + [model.BEAT_SENTINEL])
    for client in range(model.NUM_CLIENTS):
        stored = result.packets_of(client)
        if not stored:
            continue
        stream = result.stream_of(client)
        write_lines(folder / f"expect_c{client:02d}.hex",
                    [model.word_hex(word) for word in model.pack_words(stream)])
        write_lines(folder / f"expect_c{client:02d}_len.hex",
                    [f"{len(packet.frame()):04x}" for packet in stored] + ["ffff"])
    (folder / "notes.txt").write_text(notes_text(case, beats, result))
    return len(case.packets), len(beats)


def main(names):
    cases = [make() for make in CASES]
    unknown = set(names) - {case.name for case in cases}
    if unknown:
        sys.exit(f"unknown case: {' '.join(sorted(unknown))}")
    for case in cases:
        if names and case.name not in names:
            continue
        packets, beats = write_case(case)
        print(f"{case.name:10s} {packets:4d} packets {beats:6d} beats")


if __name__ == "__main__":
    main(sys.argv[1:])
