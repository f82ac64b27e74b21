# ------------------------------------------------------------------------------
# gfp_model.py : reference model of the Bijapur-GFP mapper
# ------------------------------------------------------------------------------

from dataclasses import dataclass, field

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

WORD_BYTES        = 16
NUM_CLIENTS       = 8
CLIENT_SLOTS      = 16
BUFFER_WORDS      = 1024
STAGING_WORDS     = 64
MAX_LENGTH        = 16368
START_BYTES       = 256

# XOFF reaction of the switch and the block's own XOFF latency, the longest
# measured, both in pkt_clk cycles at one beat per cycle
XOFF_REACTION     = 15
XOFF_LATENCY      = 14
XOFF_INFLOW_WORDS = XOFF_REACTION + XOFF_LATENCY

CRC16_POLY        = 0x1021
CRC32_POLY        = 0x04C11DB7
CORE_HEADER_MASK  = bytes.fromhex("b6ab31e0")
IDLE_FRAME        = bytes(4)
SCRAMBLER_DELAY   = 43

RATE_ONE          = 65536
RAMP_INTERVAL     = 256
CORE_CLK_KHZ      = 1_000_000
ODU_CLK_KHZ       = 818_700
PKT_CLK_KHZ       = 900_000
REFILL_CYCLES     = 14
STAGING_SPARE     = 2

EGRESS_GBPS       = ODU_CLK_KHZ * 128 / 1e6
INGRESS_GBPS      = PKT_CLK_KHZ * 128 / 1e6
READ_PORT_GBPS    = CORE_CLK_KHZ * 128 / 1e6


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def data_words(length):
    return ceil_div(length, WORD_BYTES)


# ------------------------------------------------------------------------------
# CRCs
# ------------------------------------------------------------------------------

def crc16(data, crc=0):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = (crc << 1) ^ CRC16_POLY if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
    return crc


def crc32_fcs(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            crc = (crc << 1) ^ CRC32_POLY if crc & 0x80000000 else crc << 1
            crc &= 0xFFFFFFFF
    return crc ^ 0xFFFFFFFF


# ------------------------------------------------------------------------------
# Frames
# ------------------------------------------------------------------------------

def core_header(pli):
    field_bytes = pli.to_bytes(2, "big")
    return field_bytes + crc16(field_bytes).to_bytes(2, "big")


def type_field(pfi, upi):
    # PTI 000 in bits 7:5 and EXI 0000 in bits 3:0 of the first byte
    return bytes([(pfi & 1) << 4, upi & 0xFF])


def encapsulate(payload, pfi, upi, error=False):
    """GFP-F client data frame as sent before any scrambling."""
    type_bytes = type_field(pfi, upi)
    area = type_bytes + crc16(type_bytes).to_bytes(2, "big") + bytes(payload)
    if pfi:
        fcs = crc32_fcs(payload)
        if error:
            fcs ^= 0xFFFFFFFF
        area += fcs.to_bytes(4, "big")
    return core_header(len(area)) + area


@dataclass
class Frame:
    payload: bytes
    pfi:     int
    upi:     int
    fcs_ok:  object = None


def decapsulate(frame):
    """Checks one unscrambled client data frame and returns its fields."""
    frame = bytes(frame)
    if len(frame) < 8:
        raise ValueError("frame shorter than its headers")
    pli = int.from_bytes(frame[0:2], "big")
    if crc16(frame[0:2]) != int.from_bytes(frame[2:4], "big"):
        raise ValueError("cHEC mismatch")
    if pli + 4 != len(frame):
        raise ValueError(f"PLI {pli} does not match frame of {len(frame)} bytes")
    if crc16(frame[4:6]) != int.from_bytes(frame[6:8], "big"):
        raise ValueError("tHEC mismatch")
    if frame[4] & 0xEF:
        raise ValueError(f"type byte {frame[4]:#04x} is not a plain client data frame")

    pfi = frame[4] >> 4 & 1
    if not pfi:
        return Frame(frame[8:], 0, frame[5])
    if pli < 8:
        raise ValueError("PLI too short for a pFCS")
    payload = frame[8:-4]
    fcs_ok = crc32_fcs(payload) == int.from_bytes(frame[-4:], "big")
    return Frame(payload, 1, frame[5], fcs_ok)


def split_frames(stream):
    """Cuts an unscrambled stream of butted frames at each PLI. Idle frames
    and the zero padding of the last word are skipped."""
    stream = bytes(stream)
    frames = []
    position = 0
    while position + 4 <= len(stream):
        header = stream[position:position + 4]
        pli = int.from_bytes(header[:2], "big")
        if crc16(header[:2]) != int.from_bytes(header[2:], "big"):
            raise ValueError(f"cHEC mismatch at byte {position}")
        if pli == 0:
            position += 4
            continue
        if position + 4 + pli > len(stream):
            raise ValueError(f"frame at byte {position} runs past the stream")
        frames.append(stream[position:position + 4 + pli])
        position += 4 + pli
    if any(stream[position:]):
        raise ValueError("stray bytes after the last frame")
    return frames


# ------------------------------------------------------------------------------
# Payload scrambler
# ------------------------------------------------------------------------------

# The state holds the last 43 line bits, the newest in bit 0. Because the
# delay exceeds eight bits, a whole byte is scrambled with bits 42:35 of the
# state, which line up with the byte's bits 7:0 in transmit order.
SCRAMBLER_MASK  = (1 << SCRAMBLER_DELAY) - 1
SCRAMBLER_SHIFT = SCRAMBLER_DELAY - 8


class PayloadScrambler:
    """x^43 + 1 self-synchronous scrambler, MSB of each byte first."""

    def __init__(self, state=0):
        self.state = state & SCRAMBLER_MASK

    def clear(self):
        self.state = 0

    def scramble(self, data):
        line = bytearray()
        for byte in data:
            value = byte ^ (self.state >> SCRAMBLER_SHIFT) & 0xFF
            self.state = (self.state << 8 | value) & SCRAMBLER_MASK
            line.append(value)
        return bytes(line)


class PayloadDescrambler:
    """Inverse of PayloadScrambler. It follows the line, so any start state
    is right after 43 bits."""

    def __init__(self, state=0):
        self.state = state & SCRAMBLER_MASK

    def descramble(self, line):
        data = bytearray()
        for value in line:
            data.append(value ^ (self.state >> SCRAMBLER_SHIFT) & 0xFF)
            self.state = (self.state << 8 | value) & SCRAMBLER_MASK
        return bytes(data)


def mask_core_header(header):
    return bytes(a ^ b for a, b in zip(header, CORE_HEADER_MASK))


# ------------------------------------------------------------------------------
# Client stream on the egress
# ------------------------------------------------------------------------------

class ClientEncoder:
    """One client's egress byte stream, as the encapsulator writes it into
    staging: frames and idle frames butted, core headers masked and payload
    areas scrambled, cut into 16-byte words."""

    def __init__(self):
        self.scrambler = PayloadScrambler()
        self.pending   = b""

    def go_live(self):
        self.scrambler.clear()
        self.pending = b""

    def line_bytes(self, frame):
        return mask_core_header(frame[:4]) + self.scrambler.scramble(frame[4:])

    def next_word(self, next_frame):
        """next_frame() returns the frame that may start now, or None.

        It is called at every frame boundary inside the word, so a frame can
        follow a frame or an idle frame at any byte of the word."""
        word = bytearray()
        while len(word) < WORD_BYTES:
            if not self.pending:
                frame = next_frame()
                self.pending = self.line_bytes(IDLE_FRAME if frame is None else frame)
            take = min(WORD_BYTES - len(word), len(self.pending))
            word += self.pending[:take]
            self.pending = self.pending[take:]
        return bytes(word)


HUNT, PRESYNC, SYNC = "hunt", "presync", "sync"


class ClientDecoder:
    """Delineates and descrambles one client's egress stream.

    Frame delineation follows the GFP standard's hunt, presync and sync
    states with one confirming header (DELTA of 1). Single-error correction
    of the core header is not modelled, so any cHEC mismatch returns to
    hunt. Frames seen before sync is confirmed are discarded."""

    def __init__(self, synchronised=True):
        self.descrambler = PayloadDescrambler()
        self.buffer      = bytearray()
        self.state       = SYNC if synchronised else HUNT
        self.confirming  = False
        self.idles       = 0

    @staticmethod
    def header_ok(line_header):
        header = mask_core_header(line_header)
        return crc16(header[:2]) == int.from_bytes(header[2:4], "big")

    def push(self, word):
        """Takes one word and returns the frames it completes, unscrambled."""
        self.buffer += word
        frames = []
        while len(self.buffer) >= 4:
            if self.state == HUNT:
                if not self.header_ok(self.buffer[:4]):
                    self.descrambler.descramble(self.buffer[:1])
                    del self.buffer[0]
                    continue
                self.state = PRESYNC
                self.confirming = False

            if not self.header_ok(self.buffer[:4]):
                self.state = HUNT
                continue
            header = mask_core_header(self.buffer[:4])
            pli = int.from_bytes(header[:2], "big")
            if len(self.buffer) < 4 + pli:
                break

            area = self.descrambler.descramble(self.buffer[4:4 + pli])
            del self.buffer[:4 + pli]
            if self.state == PRESYNC:
                if not self.confirming:
                    self.confirming = True
                    continue
                self.state = SYNC
            if pli == 0:
                self.idles += 1
            elif pli >= 4:
                frames.append(header + area)
        return frames


# ------------------------------------------------------------------------------
# Words and hex lines
# ------------------------------------------------------------------------------

def pack_words(stream):
    """16 bytes per word, lane 0 first, the last word padded with zeros."""
    stream = bytes(stream)
    padded = stream + bytes(-len(stream) % WORD_BYTES)
    return [padded[i:i + WORD_BYTES] for i in range(0, len(padded), WORD_BYTES)]


def word_hex(word):
    return f"{int.from_bytes(word, 'little'):032x}"


def hex_word(line):
    return int(line, 16).to_bytes(WORD_BYTES, "little")


# ------------------------------------------------------------------------------
# Ingress beats
# ------------------------------------------------------------------------------

BEAT_HEX_DIGITS = 38
BEAT_SENTINEL   = "f" * BEAT_HEX_DIGITS


@dataclass(frozen=True)
class Beat:
    data: bytes
    keep: int = 0xFFFF
    last: bool = False
    dest: int = 0

    def to_hex(self):
        value = int.from_bytes(self.data, "little")
        value |= self.keep << 128
        value |= int(self.last) << 144
        value |= self.dest << 148
        return f"{value:0{BEAT_HEX_DIGITS}x}"

    @classmethod
    def from_hex(cls, line):
        value = int(line, 16)
        return cls(data=(value & (1 << 128) - 1).to_bytes(WORD_BYTES, "little"),
                   keep=value >> 128 & 0xFFFF,
                   last=bool(value >> 144 & 1),
                   dest=value >> 148 & 0xF)


def descriptor(length, pfi, upi):
    value = length & 0xFFFF | (pfi & 1) << 16 | (upi & 0xFF) << 24
    return value.to_bytes(WORD_BYTES, "little")


def descriptor_fields(data):
    value = int.from_bytes(data, "little")
    return value & 0xFFFF, value >> 16 & 1, value >> 24 & 0xFF


def last_keep(length):
    """ing_tkeep expected on the last data beat: lanes 0 to (L-1) mod 16."""
    return (1 << (length - 1) % WORD_BYTES + 1) - 1


# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

@dataclass
class ClientConfig:
    enable:     bool = False
    buf_base:   int = 0
    buf_size:   int = 0
    stg_base:   int = 0
    stg_size:   int = 0
    rate:       int = 0
    ramp:       int = 0
    xoff_words: int = 0

    def config_word(self):
        return (int(self.enable)
                | self.buf_base << 32 | self.buf_size << 48
                | self.stg_base << 64 | self.stg_size << 80
                | self.rate << 96)

    def config2_word(self):
        return self.ramp | self.xoff_words << 32

    @classmethod
    def from_words(cls, word, word2):
        return cls(enable=bool(word & 1),
                   buf_base=word >> 32 & 0x3FF, buf_size=word >> 48 & 0x7FF,
                   stg_base=word >> 64 & 0x3F, stg_size=word >> 80 & 0x7F,
                   rate=word >> 96 & 0xFFFF,
                   ramp=word2 & 0xFFFF, xoff_words=word2 >> 32 & 0x7FF)

    def buf_region_register(self):
        return self.buf_base | self.buf_size << 16

    def stg_region_register(self):
        return self.stg_base | self.stg_size << 16


def buf_region_ok(base, size):
    return base % 4 == 0 and size % 4 == 0 and 0 < size and base + size <= BUFFER_WORDS


def stg_region_ok(base, size):
    return 1 <= size <= STAGING_WORDS and base + size <= STAGING_WORDS


def check_config(clients):
    """Raises ValueError unless every enabled client's regions are legal and
    disjoint from every other enabled client's."""
    enabled = [(c, cfg) for c, cfg in enumerate(clients) if cfg.enable]
    for client, cfg in enabled:
        if not buf_region_ok(cfg.buf_base, cfg.buf_size):
            raise ValueError(f"client {client}: illegal buffer region")
        if not stg_region_ok(cfg.stg_base, cfg.stg_size):
            raise ValueError(f"client {client}: illegal staging region")
        if not 0 <= cfg.rate < RATE_ONE or not 0 <= cfg.ramp < RATE_ONE:
            raise ValueError(f"client {client}: rate or ramp out of range")
        if cfg.xoff_words >= 1 << 11:
            raise ValueError(f"client {client}: XOFF_WORDS out of range")
    for index, (client, cfg) in enumerate(enabled):
        for other, other_cfg in enabled[index + 1:]:
            if (cfg.buf_base < other_cfg.buf_base + other_cfg.buf_size
                    and other_cfg.buf_base < cfg.buf_base + cfg.buf_size):
                raise ValueError(f"clients {client} and {other}: buffer regions overlap")
            if (cfg.stg_base < other_cfg.stg_base + other_cfg.stg_size
                    and other_cfg.stg_base < cfg.stg_base + cfg.stg_size):
                raise ValueError(f"clients {client} and {other}: staging regions overlap")


# ------------------------------------------------------------------------------
# Ingress length check and admission
# ------------------------------------------------------------------------------

@dataclass
class StoredPacket:
    client: int
    length: int
    pfi:    int
    upi:    int
    words:  list
    error:  bool

    @property
    def payload(self):
        return b"".join(self.words)[:self.length]

    def frame(self):
        return encapsulate(self.payload, self.pfi, self.upi, self.error)


@dataclass
class IngressResult:
    packets:      list = field(default_factory=list)
    dropped:      list = field(default_factory=list)
    bad_dest_cnt: int = 0
    drop_cnt:     list = field(default_factory=lambda: [0] * CLIENT_SLOTS)
    len_err_cnt:  list = field(default_factory=lambda: [0] * CLIENT_SLOTS)

    def packets_of(self, client):
        return [packet for packet in self.packets if packet.client == client]

    def stream_of(self, client):
        return b"".join(packet.frame() for packet in self.packets_of(client))


def check_length(length, received):
    """Length check of one packet against its data beats (those after the
    descriptor, up to and including ing_tlast). Returns the D stored data
    words and the error mark."""
    expected = data_words(length)
    words = [beat.data for beat in received[:expected]]
    if len(received) < expected:
        words += [bytes(WORD_BYTES)] * (expected - len(received))
        return words, True
    if len(received) > expected:
        return words, True
    error = expected > 0 and received[-1].keep != last_keep(length)
    return words, error


def parse_ingress(beats, clients, num_clients=NUM_CLIENTS):
    """Applies the length check and admission to a beat sequence.

    A packet is refused for want of space only when 1 + D exceeds its
    client's whole region. Any other refusal depends on timing, and the
    cases set XOFF_WORDS so that it cannot occur."""
    result = IngressResult()
    position = 0
    while position < len(beats):
        head = beats[position]
        position += 1
        received = []
        beat = head
        while not beat.last:
            beat = beats[position]
            position += 1
            received.append(beat)

        length, pfi, upi = descriptor_fields(head.data)
        words, error = check_length(length, received)
        client = head.dest

        reason = None
        if client >= num_clients:
            reason = "bad tdest"
        elif not clients[client].enable:
            reason = "client disabled"
        elif length == 0:
            reason = "zero length"
        elif length > MAX_LENGTH:
            reason = "too long"
        elif 1 + data_words(length) > clients[client].buf_size:
            reason = "larger than region"

        if reason == "bad tdest":
            result.bad_dest_cnt += 1
        elif reason:
            result.drop_cnt[client] += 1
        else:
            result.len_err_cnt[client] += int(error)
            result.packets.append(StoredPacket(client, length, pfi, upi, words, error))
        if reason:
            result.dropped.append((client, length, reason))
    return result


# ------------------------------------------------------------------------------
# Rates
# ------------------------------------------------------------------------------

def staging_target(rate, size):
    """Words that the rate drains over the refill loop's odu_clk cycles,
    rounded up, plus two, at most the region size."""
    drained = ceil_div(rate * REFILL_CYCLES, RATE_ONE)
    return min(drained + STAGING_SPARE, size)


def staging_words_needed(rate):
    return staging_target(rate, STAGING_WORDS)


def frame_bytes(length, pfi):
    return length + (12 if pfi else 8)


def words_per_frame_rate(port_gbps, packets):
    frame_total = sum(frame_bytes(length, pfi) for length, pfi in packets)
    word_total = sum(1 + data_words(length) for length, _ in packets)
    return port_gbps / WORD_BYTES * frame_total / word_total


def ingress_limited_gbps(packets):
    """Frame rate that the ingress can feed, 7.2 Gb/s x frame bytes per beat,
    summed over (length, pfi) pairs."""
    return words_per_frame_rate(INGRESS_GBPS, packets)


def read_port_limited_gbps(packets):
    """Frame rate that one buffer read per core cycle can feed, 8.0 Gb/s x
    frame bytes per word read, the descriptor word included."""
    return words_per_frame_rate(READ_PORT_GBPS, packets)


# ------------------------------------------------------------------------------
# Buffer region and XOFF threshold
# ------------------------------------------------------------------------------

def xoff_words(largest_length):
    """Words still free when ing_xoff rises: the largest packet with its
    descriptor and the inflow W of the XOFF reaction and latency."""
    return 1 + data_words(largest_length) + XOFF_INFLOW_WORDS


def region_words_needed(largest_length):
    """Region that carries its largest packet at the full ingress rate: the
    XOFF threshold and 256 bytes from which the next frame can start."""
    return xoff_words(largest_length) + START_BYTES // WORD_BYTES


def largest_at_full_rate(size):
    return WORD_BYTES * (size - region_words_needed(0))


class RateRamp:
    """Current drain rate of one client.

    tick() stands for the common 256-cycle ramp interval. Each tick moves the
    current rate by RAMP towards RATE, landing exactly on it."""

    def __init__(self):
        self.rate    = 0
        self.ramp    = 0
        self.current = 0

    def write_rate(self, rate, live):
        self.rate = rate
        if not live or self.ramp == 0:
            self.current = rate

    def write_ramp(self, ramp):
        self.ramp = ramp

    @property
    def ramping(self):
        return self.current != self.rate

    def tick(self):
        if self.ramp == 0 or abs(self.rate - self.current) <= self.ramp:
            self.current = self.rate
        elif self.current < self.rate:
            self.current += self.ramp
        else:
            self.current -= self.ramp
        return self.current


def ramp_steps(start, rate, ramp):
    """Current rates after each tick of a ramp from start to rate."""
    ramp_model = RateRamp()
    ramp_model.write_rate(start, live=False)
    ramp_model.write_ramp(ramp)
    ramp_model.write_rate(rate, live=True)
    steps = []
    while ramp_model.ramping:
        steps.append(ramp_model.tick())
    return steps


# ------------------------------------------------------------------------------
# Refill pick
# ------------------------------------------------------------------------------

def pick_client(deficits):
    """Client with the largest positive deficit, ties to the lowest number.
    None stands for a client that is not live."""
    winner = None
    for client, deficit in enumerate(deficits):
        if deficit is None or deficit <= 0:
            continue
        if winner is None or deficit > deficits[winner]:
            winner = client
    return winner


class RefillPick:
    """Per-cycle refill pick over staging fills.

    The fill counts words written or in flight less words read, so the
    served client's deficit is one lower in the next cycle's comparison, as
    the pick's bypass makes it."""

    def __init__(self, targets):
        self.targets = list(targets)
        self.fills   = [0] * len(self.targets)

    def deficits(self):
        return [None if target is None else target - fill
                for target, fill in zip(self.targets, self.fills)]

    def cycle(self, reads=()):
        for client in reads:
            self.fills[client] -= 1
        winner = pick_client(self.deficits())
        if winner is not None:
            self.fills[winner] += 1
        return winner
