#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_cases.py : writes the testbench cases under tests/cases
# ------------------------------------------------------------------------------

import argparse
import random
import textwrap
from dataclasses import dataclass, field
from pathlib import Path

import gfp_model as model
from gfp_model import Beat, ClientConfig, data_words, WORD_BYTES

CASES_DIR         = Path(__file__).resolve().parent.parent / "tests" / "cases"
GENERATOR         = "model/make_cases.py"
BUILT_FOR         = "Written for NUM_CLIENTS = {}."

EQUAL_STG_WORDS   = 4
LONGEST_WORKLOAD  = 640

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

def equal_buffer_words(count):
    """Equal buffer regions for count clients, in whole multiples of four words."""
    return model.BUFFER_WORDS // count // 4 * 4


def equal_rate(count):
    return model.RATE_ONE // count


def longest_packet(buf_words, cap=LONGEST_WORKLOAD):
    return min(cap, model.largest_at_full_rate(buf_words))


def equal_clients(count, buf_words=None, stg_words=EQUAL_STG_WORDS, rate=None):
    buf_words = equal_buffer_words(count) if buf_words is None else buf_words
    rate = equal_rate(count) if rate is None else rate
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
    cfg = clients[packet.dest]
    return cfg.enable and 0 < packet.length and words <= cfg.buf_size


def set_xoff(case):
    """XOFF_WORDS by the rule of the specification for every enabled client.

    Lmax leaves out a first packet of more than W data beats. Its region is
    empty when it arrives, and ing_xoff has risen before its last beat."""
    largest = {}
    seen = set()
    for packet in case.packets:
        client = packet.dest
        if client >= case.num_clients or not admitted(packet, case.clients):
            continue
        if client in seen or data_words(packet.length) <= model.XOFF_INFLOW_WORDS:
            largest[client] = max(largest.get(client, 0), packet.length)
        seen.add(client)

    for client, cfg in enumerate(case.clients):
        if not cfg.enable:
            continue
        cfg.xoff_words = model.xoff_words(largest.get(client, 0))
        if cfg.xoff_words > cfg.buf_size:
            raise ValueError(f"{case.name}: client {client} needs XOFF_WORDS "
                             f"{cfg.xoff_words} above its region of {cfg.buf_size}")


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

@dataclass
class Case:
    name:        str
    seed:        int
    num_clients: int
    summary:     str
    clients:     list
    packets:     list = field(default_factory=list)
    rates:       bool = False
    notes:       list = field(default_factory=list)


def case_workload(n=model.NUM_CLIENTS):
    rng = random.Random(1001)
    clients = equal_clients(n)
    buf_words = clients[0].buf_size
    longest = longest_packet(buf_words)
    case = Case("workload", 1001, n,
                "Sustained workload. Every client stays backlogged while the ingress runs.",
                clients, rates=True)
    queues = {c: random_packets(rng, c, 20, 256, longest) for c in range(n)}
    case.packets = stream_order(queues, [equal_rate(n)] * n, case.clients)
    set_xoff(case)
    case.notes.append(
        f"All {n} clients are live with equal buffer regions of {buf_words} words, staging "
        f"regions of {EQUAL_STG_WORDS} words and RATE {equal_rate(n)}. Requests go to "
        f"clients 0 to {n - 1} in turn, one in every odu_clk slot. The ingress feeds frames "
        "faster than the egress drains them, so XOFF paces it and every client stays "
        "backlogged until the ingress runs out. The steady part starts once every client "
        "has delivered two frames and ends when the first client has delivered all its "
        "frames.")
    return case


def case_short(n=model.NUM_CLIENTS):
    rng = random.Random(1002)
    case = Case("short", 1002, n,
                "Short packets. The ingress limits the rate of frames.",
                equal_clients(n), rates=True)
    queues = {c: [make_packet(rng, c, WORD_BYTES * rng.randint(4, 11) + rng.randint(1, 4))
                  for _ in range(24)] for c in range(n)}
    case.packets = stream_order(queues, [equal_rate(n)] * n, case.clients)
    set_xoff(case)
    case.notes.append(
        "Every length lies 1 to 4 bytes past a whole number of words, so the last data "
        "beat of each packet is nearly empty and the ingress-limited rate stays clearly "
        "below the egress rate. The testbench drives the ingress without gaps and "
        f"requests a word in every odu_clk slot, clients 0 to {n - 1} in turn. The "
        "measured rate of frames must then match the ingress-limited rate below.")
    return case


def case_resize(n=model.NUM_CLIENTS):
    rng = random.Random(1003)
    low, ramp = equal_rate(n), 1024
    high = 2 * low
    live = n - 1
    others = (model.RATE_ONE - low - high) // (live - 2)
    clients = equal_clients(live, rate=others)
    clients[0].rate, clients[0].ramp = low, ramp
    clients[1].rate, clients[1].ramp = high, ramp
    big = (3 * equal_buffer_words(n) // 2) // 4 * 4
    small = (model.BUFFER_WORDS - 2 * big) // (live - 2) // 4 * 4
    buf_sizes = {c: big if c < 2 else small for c in range(live)}
    stg_sizes = {c: model.staging_words_needed(high if c < 2 else others) for c in range(live)}
    place_regions(clients, buf_sizes, stg_sizes)
    case = Case("resize", 1003, n,
                "Hitless resize of clients 0 and 1 up and down in mid-traffic, and rejected "
                "register writes.", clients)

    longest = longest_packet(small)
    queues = {c: random_packets(rng, c, 32, 256, longest_packet(big)) for c in range(2)}
    queues.update({c: random_packets(rng, c, 14, min(256, longest), longest)
                   for c in range(2, live)})
    queues[live - 1].insert(6, make_packet(rng, live - 1, 200, "dest", live, pfi=1))
    order_rates = [(low + high) // 2 if c < 2 else others for c in range(live)]
    case.packets = stream_order(queues, order_rates, case.clients)
    set_xoff(case)

    up = model.ramp_steps(low, high, ramp)
    down = model.ramp_steps(high, low, ramp)
    total = low + high + others * (live - 2)
    case.notes += [
        f"Client 0 starts at RATE {low} and client 1 at RATE {high}, both with RAMP {ramp} "
        f"and staging regions sized for RATE {high}. Clients 2 to {live - 1} stay at RATE "
        f"{others}, so the rates add up to {total}. Client {n - 1} stays disabled, and the "
        "one packet sent to it is dropped and counted in its DROP_CNT. The testbench "
        "requests words for each client in proportion to its current rate as STATUS "
        "reports it.",
        f"Once every client has delivered two frames, the testbench writes RATE {high} "
        f"(0x{high:04x}) to client 0 (address 0x10c) and RATE {low} (0x{low:04x}) to client "
        f"1 (address 0x14c). Client 0's current rate in STATUS[15:0] then takes "
        f"{len(up)} steps of {model.RAMP_INTERVAL} core_clk cycles: "
        + ", ".join(map(str, up)) + f". Client 1's comes down in {len(down)} steps: "
        + ", ".join(map(str, down)) + ". STATUS[16] is high until each lands. About 1 us "
        "later both rates are written back and ramp the other way.",
        "Every frame of every client must arrive intact through the ramps.",
        "Rejected writes, made while client 0 is enabled: STG_REGION (0x108) with "
        f"0x{clients[0].stg_region_register() ^ 0x0001_0000:08x} and BUF_REGION (0x104) "
        f"with 0x{clients[0].buf_region_register() ^ 0x0004_0000:08x}. Each ends with "
        "apb_pslverr high, and the registers read back "
        f"0x{clients[0].stg_region_register():08x} and "
        f"0x{clients[0].buf_region_register():08x}. Traffic is not disturbed.",
        f"Rejected writes to the disabled client {n - 1}: STG_REGION with BASE 60 and SIZE "
        "8, and with SIZE 0, and BUF_REGION with BASE 2 and with BASE 1020 and SIZE 8. "
        "Accesses to addresses without a register (0x00c, 0x0fc, client "
        f"{n}'s CTRL and the offset 0x28 of client 0) end with apb_pslverr high.",
    ]
    return case


REENABLED_CLIENT = 3
REENABLED_FROM   = 6
REENABLED_TO     = 4
STOP_SPARE_WORDS = 6
SHORTEST_RANDOM  = 64


def stop_shortest(target):
    """Shortest packet without pFCS whose frame, with its core header in the
    first four lanes of a word, still has more than target + 6 words to send
    after that word, as the testbench needs to stop the client mid-frame."""
    return WORD_BYTES * (target + STOP_SPARE_WORDS) + WORD_BYTES - 4 - 4 + 1


def reenabled_lengths(target, longest):
    """Lengths of the re-enabled client's packets. A region that admits too
    few lengths long enough for the stop, fewer than half of them, gets
    only those."""
    shortest = stop_shortest(target)
    if 2 * (longest - shortest + 1) < longest - SHORTEST_RANDOM + 1:
        return max(shortest, SHORTEST_RANDOM), longest
    return SHORTEST_RANDOM, longest


def case_stage_odd(n=model.NUM_CLIENTS):
    rng = random.Random(1004)
    odd = {0: (3, 4369), 1: (5, 13107), 2: (9, 32768)}
    rest = (model.RATE_ONE - sum(rate for _, rate in odd.values())) // (n - len(odd))
    rest_stg = model.staging_words_needed(rest)
    if rest_stg > REENABLED_TO:
        raise ValueError(f"stage_odd: RATE {rest} does not fit {REENABLED_TO} staging words")
    clients = equal_clients(n, rate=rest)
    for client, (_, rate) in odd.items():
        clients[client].rate = rate
    big = {0: 84, 1: 128, 2: 256}
    rest_buf = min(80, (model.BUFFER_WORDS - sum(big.values())) // (n - len(odd)) // 4 * 4)
    stg_sizes = {c: rest_stg for c in range(len(odd), n)}
    stg_sizes |= {client: words for client, (words, _) in odd.items()}
    stg_sizes[REENABLED_CLIENT] = REENABLED_FROM
    place_regions(clients,
                  buf_sizes={c: rest_buf for c in range(n)} | big,
                  stg_sizes=stg_sizes)
    case = Case("stage_odd", 1004, n,
                "Staging regions of 3, 5 and 9 words, whose Gray counts wrap at odd sizes, "
                "and a client enabled again with another staging region.", clients)

    counts = {c: max(4, round(200 * clients[c].rate / model.RATE_ONE)) for c in range(n)}
    counts[REENABLED_CLIENT] = 16
    rest_longest = min(400, WORD_BYTES * (rest_buf - 1 - model.XOFF_INFLOW_WORDS))
    ranges = {c: (SHORTEST_RANDOM, 640 if c < len(odd) else rest_longest) for c in range(n)}
    ranges[REENABLED_CLIENT] = reenabled_lengths(rest_stg, rest_longest)
    if ranges[REENABLED_CLIENT][0] > rest_longest:
        raise ValueError(f"stage_odd: client {REENABLED_CLIENT} region of {rest_buf} words admits no "
                         f"packet of {stop_shortest(rest_stg)} bytes")
    queues = {c: random_packets(rng, c, counts[c], *ranges[c]) for c in range(n)}
    case.packets = stream_order(queues, [clients[c].rate for c in range(n)], case.clients)
    set_xoff(case)

    moved = clients[REENABLED_CLIENT]
    new_base = moved.stg_base + REENABLED_FROM - REENABLED_TO
    neighbour = REENABLED_CLIENT + 1
    case.notes += [
        "The staging regions of clients 0, 1 and 2 hold exactly the staging target of "
        "their rates, and the buffer regions are sized for the rates. The testbench "
        "requests words for each client in proportion to its RATE, and the rates add "
        "up to the full egress. It then leaves 30% of the slots without a request for "
        "3 us, and requests in bursts of one client for another 3 us.",
        f"Client {REENABLED_CLIENT} has a staging region of {REENABLED_FROM} words at base "
        f"{moved.stg_base} for a staging target of {rest_stg}. Once it has delivered four "
        "frames the testbench stops sending its packets and, with a frame in progress "
        f"and its read offset in mid-region, stops requesting its words. Its staging "
        f"then holds unread words. The testbench disables it, writes STG_REGION "
        f"0x{model.ClientConfig(stg_base=new_base, stg_size=REENABLED_TO).stg_region_register():08x}"
        f" (base {new_base}, {REENABLED_TO} words, ending where client {neighbour}'s region "
        "begins), requests its words while it is not live, which must all be underruns, "
        "enables it again and resumes once STATUS[17] is set. The frames of the packets "
        "sent before the disable may be lost from the one in progress on, and the packets "
        "sent after it must all arrive. The stream restarts from a cleared scrambler, so "
        f"no word of the old region or of client {neighbour}'s may appear, and client "
        f"{neighbour}'s stream must be untouched.",
    ]
    shortest, longest = ranges[REENABLED_CLIENT]
    if shortest > SHORTEST_RANDOM:
        case.notes.append(
            f"The stop needs a frame with more than {rest_stg + STOP_SPARE_WORDS} words still to "
            f"send, its target and six more. A buffer region of {rest_buf} words admits "
            f"packets of at most {rest_longest} bytes, and only those of {shortest} bytes or "
            "more leave that many after the word that holds their core header, so client "
            f"{REENABLED_CLIENT}'s packets are {shortest} to {longest} bytes.")
    return case


TLAST_FAULTS = {
    1: [(200, "early", 2, 1), (333, "late", 1, 1), (77, "keep", 0x001F, 1)],
    3: [(150, "early_desc", 0, 1), (96, "late", 3, 0), (250, "keep", 0x07FF, 1)],
    5: [(300, "early", 1, 0), (45, "keep", 0x0FFF, 0), (180, "keep_mid", 0x00FF, 1)],
    7: [(256, "late", 2, 1), (160, "keep", 0x7FFF, 1), (390, "early", 24, 1)],
}


def case_tlast(n=model.NUM_CLIENTS):
    rng = random.Random(1005)
    clients = equal_clients(n)
    buf_words = clients[0].buf_size
    case = Case("tlast", 1005, n,
                "Early and late ing_tlast and wrong ing_tkeep mixed with correct packets.",
                clients)
    queues = {}
    for client in range(n):
        packets = random_packets(rng, client, 10, 64, 400)
        for slot, (length, fault, arg, pfi) in zip((2, 5, 8), TLAST_FAULTS.get(client, [])):
            packets[slot] = make_packet(rng, client, length, fault, arg, pfi)
        queues[client] = packets
    largest = (buf_words - 1) * WORD_BYTES
    queues[2].insert(0, make_packet(rng, 2, largest, pfi=1))
    case.packets = stream_order(queues, [equal_rate(n)] * n, case.clients)
    set_xoff(case)
    case.notes += [
        "Every packet after a faulty one must arrive intact. A padded or trimmed packet "
        "has pFCS inverted when PFI is 1 and is unchanged otherwise. Data in lanes that "
        "ing_tkeep leaves clear is stored as received. Data beats are numbered from 1 "
        "after the descriptor.",
        f"Client 2's first packet of {largest} bytes fills its empty region of "
        f"{buf_words} words exactly and must be admitted.",
    ]
    return case


def case_region(n=model.NUM_CLIENTS):
    rng = random.Random(1006)
    clients = equal_clients(n)
    buf_words = clients[0].buf_size
    full_rate = model.largest_at_full_rate(buf_words)
    case = Case("region", 1006, n,
                f"Packets of the largest length stated for {n} equal regions at full rate, "
                "and packets that admission must drop.", clients, rates=True)
    queues = {c: [make_packet(rng, c, full_rate) for _ in range(10)] for c in range(n)}
    oversize = (buf_words - 1) * WORD_BYTES + 1
    empty_client, bad_queue = n - 2, n - 1
    queues[3].insert(4, make_packet(rng, 3, oversize, pfi=1))
    queues[empty_client].insert(3, make_packet(rng, empty_client, 0, pfi=0))
    if n < model.CLIENT_SLOTS:
        queues[bad_queue].insert(5, make_packet(rng, bad_queue, 320, "dest", n, pfi=1))
    case.packets = stream_order(queues, [equal_rate(n)] * n, case.clients)
    set_xoff(case)
    case.notes.append(
        f"Client 3's packet of {oversize} bytes needs {1 + data_words(oversize)} words, "
        f"one more than its region, so it is dropped whatever the fill. Client "
        f"{empty_client}'s packet of length 0 is dropped.")
    if n < model.CLIENT_SLOTS:
        case.notes[-1] += (
            f" The packet with ing_tdest {n}, the first client that is not built, is "
            f"dropped and counted in BAD_DEST_CNT. ing_xoff[{n}] is always high, so the "
            "testbench sends that one packet regardless.")
    case.notes += [
        f"The other packets are {full_rate} bytes, the largest that {n} equal regions of "
        f"{buf_words} words carry at full rate. Requests go to clients 0 to {n - 1} in turn "
        "in every odu_clk slot, and the rate of frames over the steady part is expected at "
        "the egress rate.",
    ]
    return case


def case_xoff(n=model.NUM_CLIENTS):
    rng = random.Random(1007)
    small, toggled = 48, 5
    clients = equal_clients(n)
    place_regions(clients, buf_sizes={toggled: small})
    longest = longest_packet(clients[0].buf_size)
    case = Case("xoff", 1007, n,
                f"A small region for client {toggled}, so that its XOFF toggles.", clients)
    queues = {c: random_packets(rng, c, 15, 256, longest) for c in range(n)}
    queues[toggled] = random_packets(rng, toggled, 16, 128, 192)
    # Client 5's packets come early in the order, so one of them is always
    # waiting when its ing_xoff rises and the testbench's late reaction shows.
    order_rates = [4 * equal_rate(n) if c == toggled else equal_rate(n) for c in range(n)]
    case.packets = stream_order(queues, order_rates, case.clients)
    set_xoff(case)
    threshold = clients[toggled].xoff_words
    case.notes.append(
        f"Client {toggled} has a region of {small} words and XOFF_WORDS {threshold}, "
        f"so ing_xoff[{toggled}] is high while more than {small - threshold} words "
        f"are held. It rises after every packet of client {toggled} is admitted and falls "
        "once the frame has drained. The testbench starts no packet for a client later "
        f"than {model.XOFF_REACTION - 1} pkt_clk cycles after its ing_xoff rises, the "
        f"latest that the reaction of {model.XOFF_REACTION} cycles allows. No packet may be "
        "dropped.")
    return case


# Packets that the later pkt_rst_n resets cut
RESET_CUT_BEATS = 20
RESET_CUT_BYTES = WORD_BYTES * (RESET_CUT_BEATS - 1)


# The third later pkt_rst_n reset cuts a packet of this client whose
# descriptor the prefetch slot holds; at fewer than eleven clients the second
# from the top. It comes after the traffic that the first three were written
# for, so every client gets a tail of packets, and the held client a cut
# packet at every other place in its tail, from the first.
HELD_CUT_CLIENT   = 10
RESET_PACKETS     = 12
RESET_TAIL        = 36
HELD_CUT_PACKETS  = range(RESET_PACKETS, RESET_PACKETS + RESET_TAIL, 2)

# A later reset cuts a packet behind two that wait whole, so that both
# prefetch entries are taken. Two 64-byte packets fit below every client's
# ing_xoff threshold at 12 clients, where two of the shortest random ones
# (128 bytes) do not. This client's tail repeats two of them, a cut packet, a
# shorter packet, so that the cut packet is not trimmed, and two random ones,
# which spread the pattern over the whole tail.
PAIR_CUT_CLIENT   = 2
PAIR_BYTES        = 64


def held_cut_client(n):
    return HELD_CUT_CLIENT if n > HELD_CUT_CLIENT else n - 2


def shorten_ahead_of_cuts(packets, most):
    """Trims every packet ahead of a cut packet to most bytes, from the last
    packet back, and returns how many it trimmed."""
    trimmed = 0
    for index in range(len(packets) - 1, 0, -1):
        ahead = packets[index - 1]
        if 1 + data_words(packets[index].length) >= RESET_CUT_BEATS and ahead.length > most:
            ahead.length, ahead.payload = most, ahead.payload[:most]
            trimmed += 1
    return trimmed


def case_resets(n=model.NUM_CLIENTS):
    rng = random.Random(1008)
    clients = equal_clients(n)
    buf_words = clients[0].buf_size
    case = Case("resets", 1008, n,
                "Moderate traffic on all clients for the reset runs.", clients)
    longest = longest_packet(buf_words)
    queues = {c: random_packets(rng, c, RESET_PACKETS, 128, longest) for c in range(n)}

    # Regions too small for a cut packet at full rate
    planted = 1 + data_words(longest) < RESET_CUT_BEATS
    if planted:
        for client, packets in queues.items():
            for index in range(1, len(packets), 2):
                packets[index] = make_packet(rng, client, RESET_CUT_BYTES)

    # Tail for the cut of a held descriptor. The held client's cut packets
    # are followed by shorter ones, so that the trim below leaves them whole.
    held = held_cut_client(n)
    for client, packets in queues.items():
        if client == held:
            packets += [make_packet(rng, client, RESET_CUT_BYTES if index in HELD_CUT_PACKETS else
                                    rng.randint(128, RESET_CUT_BYTES - WORD_BYTES))
                        for index in range(len(packets), len(packets) + RESET_TAIL)]
        elif client == PAIR_CUT_CLIENT:
            lengths = [PAIR_BYTES, PAIR_BYTES, RESET_CUT_BYTES, RESET_CUT_BYTES - WORD_BYTES, longest, longest]
            packets += [make_packet(rng, client, rng.randint(128, lengths[index % 6]) if index % 6 > 2 else
                                    lengths[index % 6])
                        for index in range(RESET_TAIL)]
        else:
            packets += random_packets(rng, client, RESET_TAIL, 128, longest)
            if planted:
                for index in range(RESET_PACKETS + 1, len(packets), 2):
                    packets[index] = make_packet(rng, client, RESET_CUT_BYTES)

    # A packet held whole ahead of a cut packet must leave ing_xoff low.
    largest = max(packet.length for packets in queues.values() for packet in packets)
    most_ahead = WORD_BYTES * (buf_words - model.xoff_words(largest) - 1)
    trimmed = sum(shorten_ahead_of_cuts(packets, most_ahead) for packets in queues.values())

    # The tails follow the rest, so that the held client's tail packets have
    # every other client's between them.
    rates = [equal_rate(n)] * n
    case.packets = (stream_order({c: packets[:RESET_PACKETS] for c, packets in queues.items()}, rates, clients)
                    + stream_order({c: packets[RESET_PACKETS:] for c, packets in queues.items()}, rates, clients))
    set_xoff(case)
    case.notes += [
        "The expect files hold the streams without any reset. The testbench applies "
        "one reset per run, in mid-traffic with frames in progress, holds it for at least "
        "its minimum width, and compares as follows. The pkt_rst_n run adds six more "
        "ingress resets.",
        "pkt_rst_n: each client's frames must be its expected frames in order, some "
        "of them missing. Across the run at most one frame may differ, the one whose "
        "packet was cut by the reset after its frame had started. It keeps its length, "
        "its missing payload is zero, its pFCS is inverted, and LEN_ERR_CNT counts it. "
        "The port discards beats up to the next ing_tlast, so the testbench resumes at "
        "the next descriptor. The three later resets are each taken in the fifteenth beat "
        "of a packet of at least 20 beats whose client has delivered all its earlier "
        "frames, so that its frame cannot have started and the packet is dropped. For "
        "the first the packet's descriptor has already been fetched. For the second, "
        "requests for the client are held from before the packet ahead of it, which "
        "then waits whole and unstarted in the buffer. The third is taken as the first, "
        f"on client {held}, whose prefetch slot then holds the cut packet's descriptor. "
        "That packet is dropped, and every later frame of the client must arrive whole "
        "and in order. The fourth is taken as the second, with two packets waiting, so "
        "that the cut packet's descriptor is read only after the reset. The fifth is "
        "taken as the second on client 3. For the sixth, client 3 is held with two "
        "packets whole in the buffer, one in each prefetch entry, and the reset is taken "
        "as the second on client 1, whose second prefetch entry then holds the cut "
        "descriptor. Both of client 3's waiting frames must arrive.",
        "core_rst_n: every register is cleared and every client is disabled. Frames "
        "completed before the reset must match in order. The testbench then programs "
        "the configuration again, restarts its decoders, since each scrambler is "
        "cleared when its client goes live, and goes on with the next packets. The "
        "frames of packets sent before the reset may be lost, and every later one must "
        "arrive.",
        "odu_rst_n: the words in staging are lost, so a stream loses words and the "
        "decoder hunts for the next core header. Frames decoded before the reset and "
        "after resynchronization must be expected frames in order, with the frame cut "
        "by the reset and any frame passed over while hunting missing.",
        "presetn: traffic must match the expect files exactly, and the configuration "
        "reads back unchanged.",
    ]
    if planted:
        case.notes.append(
            f"A region of {buf_words} words carries packets of at most {longest} bytes at "
            f"full rate, fewer than {RESET_CUT_BEATS} beats. Every second packet of each "
            f"client, from its second, is therefore {RESET_CUT_BYTES} bytes, so that the "
            "pkt_rst_n run finds packets to cut, and so is every second packet of the tails "
            f"but those of clients {held} and {PAIR_CUT_CLIENT}.")
    case.notes.append(
        f"Each client's last {RESET_TAIL} packets follow all the others, as traffic for the "
        f"later resets. Those of client {held} are {RESET_CUT_BYTES} bytes "
        f"({RESET_CUT_BEATS} beats) and shorter in turn. In that of client "
        f"{PAIR_CUT_CLIENT} every sixth packet, from the third, is {RESET_CUT_BYTES} bytes "
        f"and the two ahead of it {PAIR_BYTES} bytes, so that two packets can wait whole "
        "below the ing_xoff threshold ahead of a packet to cut.")
    if trimmed:
        case.notes.append(
            f"{trimmed} packets ahead of a packet of {RESET_CUT_BEATS} beats or more are "
            f"trimmed to {most_ahead} bytes. Held whole in its region, such a packet leaves "
            "ing_xoff low, so the packet behind it can still be sent while requests for "
            "the client are held.")
    return case


BACKLOG_SHARE = 0.99


def case_backlog(n=model.NUM_CLIENTS):
    rng = random.Random(1009)
    clients = equal_clients(n)
    case = Case("backlog", 1009, n,
                "Short packets held in the buffer, then drained with a request in every "
                "odu_clk slot.", clients)
    queues = {c: [make_packet(rng, c, 64 if index % 8 == 7 else 65, pfi=0)
                  for index in range(100)] for c in range(n)}
    case.packets = stream_order(queues, [equal_rate(n)] * n, case.clients)
    set_xoff(case)
    pairs = [(packet.length, packet.pfi) for packet in case.packets]
    read_port = model.read_port_limited_gbps(pairs)
    share = min(1.0, read_port / model.EGRESS_GBPS)
    case.notes += [
        "The packets are 65 bytes without pFCS, and every eighth is 64 bytes. A 65-byte "
        "packet takes six buffer words, its descriptor included, for a frame of 73 bytes.",
        "The testbench sends packets with no egress request until every client's "
        "ing_xoff is high, then requests a word in every odu_clk slot, clients 0 to "
        f"{n - 1} in turn, while the ingress goes on. The backlogged window lasts while "
        "every client has at least three whole packets sent and not yet started at the "
        "egress. Staging and the encapsulator may hold the starts of two of them, so at "
        "least one whole packet waits in the buffer. Over that window no request may be "
        "answered with egr_data_valid low.",
        "Idle frames are allowed only where no frame may start. With one buffer read per "
        "core_clk cycle the frames of these packets reach at most "
        f"{read_port:.2f} Gb/s, {100 * share:.1f}% of the egress rate, so idle frames "
        f"fill the rest. The GFP frame bytes, idle frames excluded, must reach "
        f"{100 * BACKLOG_SHARE:.0f}% of that share of the words delivered in the window, "
        f"{100 * BACKLOG_SHARE * share:.1f}%.",
    ]
    return case


PHASE_PACKETS = 1400


def case_backlog_phases(n=model.NUM_CLIENTS):
    """The backlog case's clients, regions, XOFF settings and length pattern,
    with enough packets for the repeated windows."""
    rng = random.Random(1011)
    clients = equal_clients(n)
    case = Case("backlog_phases", 1011, n,
                "The backlog case's short packets, drained in repeated windows that each "
                "enter the length pattern at another phase.", clients)
    queues = {c: [make_packet(rng, c, 64 if index % 8 == 7 else 65, pfi=0)
                  for index in range(PHASE_PACKETS)] for c in range(n)}
    case.packets = stream_order(queues, [equal_rate(n)] * n, case.clients)
    set_xoff(case)
    case.notes += [
        "The packets are 65 bytes without pFCS, and every eighth is 64 bytes, as in the "
        f"backlog case. Each client has {PHASE_PACKETS} of them, enough for 64 windows.",
        "The testbench holds requests until every client's ing_xoff is high and then "
        "requests a word in every odu_clk slot. A window lasts while every client has at "
        "least three whole packets waiting, or until every client has delivered seven "
        "frames after its first. Requests then stop, and each client is requested one "
        "word at a time until its next frame is at the next phase of the pattern. The "
        "frame share is fitted over the windows with one slope and an offset per window.",
        "This case is written into the build folder for each client count and is not "
        "committed.",
    ]
    return case


REFILL_RATE = 65535


def case_refill(n=model.NUM_CLIENTS):
    rng = random.Random(1010)
    stg_words = model.staging_words_needed(REFILL_RATE)
    clients = [ClientConfig() for _ in range(model.CLIENT_SLOTS)]
    clients[0] = ClientConfig(enable=True, buf_base=0, buf_size=model.BUFFER_WORDS,
                              stg_base=0, stg_size=stg_words, rate=REFILL_RATE)
    case = Case("refill", 1010, n,
                "One client alone at the highest rate, requested in every odu_clk slot.",
                clients, rates=True)
    case.packets = random_packets(rng, 0, 300, 256, LONGEST_WORKLOAD)
    set_xoff(case)
    case.notes.append(
        f"Client 0 alone is live, with the whole buffer, RATE {REFILL_RATE} and the staging "
        f"region of {stg_words} words that its target needs. The testbench requests its word "
        "in every odu_clk slot while its packets arrive, about 10 us, so the core_clk and "
        "odu_clk edges pass through every phase of each other. No request may be answered "
        "with egr_data_valid low. This case serves a directed run, not one of sign-off's "
        "twelve.")
    return case


# ------------------------------------------------------------------------------
# Few live clients, newcomers and the first packet after a reset
# ------------------------------------------------------------------------------

RATE_PACKETS = 1500
RATE_SHORT   = 64
RATE_LONG    = 192


def case_solo_rate(n=model.NUM_CLIENTS):
    rng = random.Random(1012)
    clients = [ClientConfig() for _ in range(model.CLIENT_SLOTS)]
    clients[0] = ClientConfig(enable=True, buf_base=0, buf_size=model.BUFFER_WORDS,
                              stg_base=0, stg_size=model.staging_words_needed(REFILL_RATE),
                              rate=REFILL_RATE)
    case = Case("solo_rate", 1012, n,
                "One client alone, short packets back to back, requested in every slot.",
                clients, rates=True)
    case.packets = random_packets(rng, 0, RATE_PACKETS, RATE_SHORT, RATE_LONG)
    set_xoff(case)
    case.notes.append(
        f"Client 0 alone is live, with the whole buffer, RATE {REFILL_RATE} and a staging "
        f"region of {clients[0].stg_size} words. The testbench sends its {RATE_SHORT} to "
        f"{RATE_LONG}-byte packets back to back, obeying ing_xoff, and requests its word in "
        "every odu_clk slot. The packets last about 15 us at the egress rate, and over the "
        "steady window the GFP frames must reach 99% of the lesser of the ingress formula and "
        "the egress rate. This case serves a directed run.")
    return case


def case_pair_rate(n=model.NUM_CLIENTS):
    rng = random.Random(1013)
    half = model.BUFFER_WORDS // 2
    stg_words = model.staging_words_needed(model.RATE_ONE // 2)
    clients = [ClientConfig() for _ in range(model.CLIENT_SLOTS)]
    for client in range(2):
        clients[client] = ClientConfig(enable=True, buf_base=client * half, buf_size=half,
                                       stg_base=client * stg_words, stg_size=stg_words,
                                       rate=model.RATE_ONE // 2)
    case = Case("pair_rate", 1013, n,
                "Two clients sharing every slot, short packets back to back.",
                clients, rates=True)
    queues = {c: random_packets(rng, c, RATE_PACKETS // 2, RATE_SHORT, RATE_LONG) for c in range(2)}
    case.packets = stream_order(queues, [model.RATE_ONE // 2] * 2, case.clients)
    set_xoff(case)
    case.notes.append(
        f"Clients 0 and 1 are live with half the buffer each, RATE {model.RATE_ONE // 2} and "
        f"staging regions of {stg_words} words. Their {RATE_SHORT} to {RATE_LONG}-byte packets "
        "go back to back, obeying ing_xoff, and requests alternate between them in every "
        "odu_clk slot. The frames must reach 99% of the lesser of the ingress formula and "
        "the egress rate over the steady window. This case serves a directed run.")
    return case


# ------------------------------------------------------------------------------
# Fixed packet lengths
# ------------------------------------------------------------------------------

# XOFF_WORDS of the solo_rate and pair_rate cases, which the rule gives for
# 192-byte packets. It lies above the rule for every fixed length below.
FIXED_XOFF_WORDS = 42

# The solo and pair cases last about 12 us at the lesser of the ingress
# formula and the egress rate. A fill case fills its region at packet 512, and
# each client of the burst case fills its own within 45 packets, so the cases
# hold about twice and four times that.
SOLO_PACKETS  = {64: 2200, 48: 2800, 32: 3700, 16: 5500, 1: 5500}
PAIR_PACKETS  = 5500
FILL_PACKETS  = 1000
BURST_PACKETS = 200
FIXED_SEEDS   = {"solo_64": 1016, "solo_48": 1017, "solo_32": 1018, "solo_16": 1019,
                 "solo_1": 1020, "pair_16": 1021, "fill_16": 1022, "fill_1": 1023,
                 "burst_16": 1024}


def solo_client():
    clients = [ClientConfig() for _ in range(model.CLIENT_SLOTS)]
    clients[0] = ClientConfig(enable=True, buf_base=0, buf_size=model.BUFFER_WORDS,
                              stg_base=0, stg_size=model.staging_words_needed(REFILL_RATE),
                              rate=REFILL_RATE)
    return clients


def fixed_case(name, n, summary, clients, rates=False):
    case = Case(name, FIXED_SEEDS[name], n, summary, clients, rates=rates)
    return case, random.Random(case.seed)


def fixed_xoff(case):
    set_xoff(case)
    for cfg in case.clients:
        if cfg.enable:
            cfg.xoff_words = FIXED_XOFF_WORDS


def ingress_text(length):
    without, with_fcs = (model.ingress_limited_gbps([(length, pfi)]) for pfi in (0, 1))
    return (f"A {length}-byte packet takes {1 + data_words(length)} ingress beats, so the "
            f"ingress feeds its frames at {without:.2f} Gb/s without pFCS and {with_fcs:.2f} "
            "Gb/s with it.")


RATE_TEXT = ("Over the steady window the GFP frames must reach 99% of the lesser of the ingress "
             "formula and the egress rate, no idle frame may go out while a packet of the client "
             "has been whole for 100 ns, and every packet must be framed with DROP_CNT at zero.")


def solo_case(length):
    def make(n=model.NUM_CLIENTS):
        clients = solo_client()
        case, rng = fixed_case(f"solo_{length}", n,
                               f"One client alone, {length}-byte packets back to back, requested "
                               "in every slot.", clients, rates=True)
        case.packets = [make_packet(rng, 0, length) for _ in range(SOLO_PACKETS[length])]
        fixed_xoff(case)
        case.notes += [
            f"Client 0 alone is live, with the whole buffer, RATE {REFILL_RATE}, RAMP 0, a "
            f"staging region of {clients[0].stg_size} words and XOFF_WORDS {FIXED_XOFF_WORDS}. "
            f"The testbench sends its {length}-byte packets back to back, obeying ing_xoff, and "
            f"requests its word in every odu_clk slot. {ingress_text(length)} {RATE_TEXT}",
            "This case serves a directed run."]
        return case
    make.__name__ = f"case_solo_{length}"
    return make


def case_pair_16(n=model.NUM_CLIENTS):
    half = model.BUFFER_WORDS // 2
    stg_words = model.staging_words_needed(model.RATE_ONE // 2)
    clients = [ClientConfig() for _ in range(model.CLIENT_SLOTS)]
    for client in range(2):
        clients[client] = ClientConfig(enable=True, buf_base=client * half, buf_size=half,
                                       stg_base=client * stg_words, stg_size=stg_words,
                                       rate=model.RATE_ONE // 2)
    case, rng = fixed_case("pair_16", n, "Two clients sharing every slot, 16-byte packets back "
                           "to back.", clients, rates=True)
    queues = {c: [make_packet(rng, c, 16) for _ in range(PAIR_PACKETS // 2)] for c in range(2)}
    case.packets = stream_order(queues, [model.RATE_ONE // 2] * 2, case.clients)
    fixed_xoff(case)
    case.notes += [
        f"Clients 0 and 1 are live with half the buffer each, RATE {model.RATE_ONE // 2}, "
        f"staging regions of {stg_words} words and XOFF_WORDS {FIXED_XOFF_WORDS}. Their "
        "16-byte packets alternate back to back, obeying ing_xoff, and requests alternate "
        f"between them in every odu_clk slot. {ingress_text(16)} {RATE_TEXT}",
        "This case serves a directed run."]
    return case


DROP_TEXT = ("The testbench reacts to a rise of ing_xoff as late as the interface allows, so a "
             "client's packets may start up to the {}th pkt_clk cycle after it. A region of {} "
             "words carries these packets at the full ingress rate without a drop "
             "(specification, section 6.3), so every packet must be framed and DROP_CNT must "
             "stay at zero.")


def fill_case(length):
    def make(n=model.NUM_CLIENTS):
        clients = solo_client()
        case, rng = fixed_case(f"fill_{length}", n,
                               f"One client alone, {length}-byte packets filling its region "
                               "before requests start.", clients)
        case.packets = [make_packet(rng, 0, length) for _ in range(FILL_PACKETS)]
        fixed_xoff(case)
        case.notes += [
            f"Client 0 alone is live, with the whole buffer, RATE {REFILL_RATE}, a staging "
            f"region of {clients[0].stg_size} words and XOFF_WORDS {FIXED_XOFF_WORDS}. The "
            "testbench sends its packets back to back and holds every request until ing_xoff "
            "has been high for 32 pkt_clk cycles, so the region fills to its threshold "
            "whatever the egress does. Requests then go to the client in every odu_clk slot "
            "while the ingress goes on. "
            + DROP_TEXT.format(model.XOFF_REACTION, model.BUFFER_WORDS),
            "This case serves a directed run."]
        return case
    make.__name__ = f"case_fill_{length}"
    return make


def case_burst_16(n=model.NUM_CLIENTS):
    clients = equal_clients(n)
    buf_words = clients[0].buf_size
    case, rng = fixed_case("burst_16", n, "Every client in equal regions, 16-byte packets sent "
                           "client by client.", clients)
    case.packets = [make_packet(rng, c, 16) for c in range(n) for _ in range(BURST_PACKETS)]
    fixed_xoff(case)
    case.notes += [
        f"All {n} clients are live with equal buffer regions of {buf_words} words, staging "
        f"regions of {EQUAL_STG_WORDS} words, RATE {equal_rate(n)} and XOFF_WORDS "
        f"{FIXED_XOFF_WORDS}, and requests go to them in turn in every odu_clk slot. The "
        "packets are listed client by client, and the testbench always sends the first packet "
        "in that order whose client's ing_xoff is low. Each client therefore receives its "
        "packets back to back until its region reaches the threshold, and the lowest such "
        "client is served first. "
        + DROP_TEXT.format(model.XOFF_REACTION, buf_words),
        "This case serves a directed run."]
    return case


case_solo_64 = solo_case(64)
case_solo_48 = solo_case(48)
case_solo_32 = solo_case(32)
case_solo_16 = solo_case(16)
case_solo_1  = solo_case(1)
case_fill_16 = fill_case(16)
case_fill_1  = fill_case(1)


NEWCOMER_PACED   = 0
NEWCOMER_JOINING = 5
NEWCOMER_PACKETS = 340


def case_newcomer(n=model.NUM_CLIENTS):
    rng = random.Random(1014)
    clients = [ClientConfig() for _ in range(model.CLIENT_SLOTS)]
    clients[NEWCOMER_PACED] = ClientConfig(enable=True, buf_base=0, buf_size=512,
                                           stg_base=0, stg_size=12, rate=46811)
    clients[NEWCOMER_JOINING] = ClientConfig(enable=True, buf_base=512, buf_size=512,
                                             stg_base=32, stg_size=4, rate=1000)
    case = Case("newcomer", 1014, n,
                "A paced client beside one that joins the pick again and again.",
                clients)
    case.packets = random_packets(rng, NEWCOMER_PACED, NEWCOMER_PACKETS, 300, 1800)
    set_xoff(case)
    clients[NEWCOMER_PACED].xoff_words = 496
    case.notes.append(
        f"Client {NEWCOMER_PACED} has its packets waiting and is requested in exactly "
        f"RATE/65,536 of the odu_clk slots, spread evenly, so that no 14 slots hold more "
        f"than ceil(14 r) = {model.staging_words_needed(46811) - 2} of its requests. Its "
        "XOFF_WORDS of 496 keeps about one packet in its buffer region. Client "
        f"{NEWCOMER_JOINING} has no packets and no requests. The run enables and disables it "
        "40 times, each time 200 to 500 ns, and then, with a staging region of 6 words, steps "
        "its RATE between 100 and 18,724 ten times with RAMP 0. Client "
        f"{NEWCOMER_PACED} must never be answered with egr_data_valid low. This case serves a "
        "directed run.")
    return case


FIRST_PAIRS = 3
FIRST_CUT   = 640


def case_first_packet(n=model.NUM_CLIENTS):
    rng = random.Random(1015)
    clients = [ClientConfig() for _ in range(model.CLIENT_SLOTS)]
    clients[0] = ClientConfig(enable=True, buf_base=0, buf_size=128, stg_base=0, stg_size=4,
                              rate=8192)
    case = Case("first_packet", 1015, n,
                "Two packets back to back after power-up and after each reset.",
                clients)
    case.packets = random_packets(rng, 0, 2 * FIRST_PAIRS, 64, 240)
    case.packets.append(make_packet(rng, 0, FIRST_CUT))
    case.packets += random_packets(rng, 0, 1, 64, 240)
    set_xoff(case)
    clients[0].xoff_words = 112
    case.notes.append(
        "Client 0 is live with a 128-word buffer region, a 4-word staging region, RATE 8192 "
        "and XOFF_WORDS 112, and is requested in every odu_clk slot. Packets 0 and 1 follow "
        "power-up, packets 2 and 3 a pkt_clk reset with ing_tvalid low, packet 2 offered in "
        "the first cycle after the release, and packets 4 and 5 a core_clk reset and a new "
        "set-up. No packet of the testbench's own goes first. Each pair must be framed in "
        f"order. A pkt_clk reset then cuts packet 6 ({FIRST_CUT} bytes) in its sixth beat with "
        "ing_tvalid high, the rest of it must be discarded, and packet 7 must be framed. This "
        "case serves a directed run.")
    return case


CASES = [case_workload, case_short, case_resize, case_stage_odd,
         case_tlast, case_region, case_xoff, case_resets, case_backlog, case_refill,
         case_solo_rate, case_pair_rate, case_newcomer, case_first_packet,
         case_solo_64, case_solo_48, case_solo_32, case_solo_16, case_solo_1, case_pair_16,
         case_fill_16, case_fill_1, case_burst_16]

# Cases written only when named, into a build folder
BUILD_CASES = [case_backlog_phases]

# ------------------------------------------------------------------------------
# Writing
# ------------------------------------------------------------------------------

def check_case(case, result):
    """Holds the parsed ingress against the packets as built, and every
    expected stream against its own decapsulation."""
    expected = [packet for packet in case.packets
                if packet.dest < case.num_clients and admitted(packet, case.clients)]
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

    for client in range(case.num_clients):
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
                       "again rather than editing this folder. "
                       + BUILT_FOR.format(case.num_clients))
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
    for client in range(case.num_clients):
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
        read_port = model.read_port_limited_gbps(pairs)
        lines += ["",
                  "Rates, from 7.2 Gb/s (ingress) and 8.0 Gb/s (buffer read port) x frame",
                  "bytes / (1 + ceil(L/16)) summed over the admitted packets:",
                  f"  ingress-limited frame rate    {ingress:7.2f} Gb/s",
                  f"  read-port-limited frame rate  {read_port:7.2f} Gb/s",
                  f"  egress rate                   {model.EGRESS_GBPS:7.2f} Gb/s",
                  f"  expected egress_gbps          {min(ingress, model.EGRESS_GBPS):7.2f} Gb/s"
                  " (the lesser of ingress and egress)",
                  "  specification bar             103.70 Gb/s (applies to the workload run)"]

    for text in case.notes:
        lines += paragraph(text)
    return "\n".join(lines) + "\n"


def write_case(case, root=CASES_DIR):
    model.check_config(case.clients)
    rng = random.Random(case.seed)
    beats = [beat for packet in case.packets for beat in packet.beats(rng)]
    result = model.parse_ingress(beats, case.clients, case.num_clients)
    check_case(case, result)

    folder = root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*"):
        stale.unlink()

    write_lines(folder / "config.hex",
                [f"{cfg.config_word():032x}" for cfg in case.clients])
    write_lines(folder / "config2.hex",
                [f"{cfg.config2_word():016x}" for cfg in case.clients])
    write_lines(folder / "ingress.hex",
                [beat.to_hex() for beat in beats] + [model.BEAT_SENTINEL])
    for client in range(case.num_clients):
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


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench cases.")
    parser.add_argument("--clients", type=int, default=model.NUM_CLIENTS,
                        choices=range(8, model.CLIENT_SLOTS + 1), metavar="N",
                        help=f"NUM_CLIENTS of the design, 8 to 16 (default {model.NUM_CLIENTS})")
    parser.add_argument("--out", type=Path, default=CASES_DIR, metavar="DIR",
                        help="folder that receives the case folders (default tests/cases)")
    parser.add_argument("names", nargs="*", metavar="CASE", help="cases to write (default all)")
    arguments = parser.parse_args()

    cases = [make(arguments.clients) for make in CASES]
    cases += [make(arguments.clients) for make in BUILD_CASES if make.__name__[5:] in arguments.names]
    unknown = set(arguments.names) - {case.name for case in cases}
    if unknown:
        parser.error(f"unknown case: {' '.join(sorted(unknown))}")
    for case in cases:
        if arguments.names and case.name not in arguments.names:
            continue
        packets, beats = write_case(case, arguments.out)
        print(f"{case.name:10s} {packets:4d} packets {beats:6d} beats")


if __name__ == "__main__":
    main()
