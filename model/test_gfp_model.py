# ------------------------------------------------------------------------------
# test_gfp_model.py : checks of the reference model against typed-in values
# ------------------------------------------------------------------------------

import random
import unittest

import gfp_model as model
from gfp_model import Beat, ClientConfig

# Values typed in from ITU-T G.7041/Y.1303, Generic framing procedure, and
# from the catalogue of parametrised CRC algorithms.
CHEC_EXPONENTS    = (16, 12, 5, 0)
PFCS_EXPONENTS    = (32, 26, 23, 22, 16, 12, 11, 10, 8, 7, 5, 4, 2, 1, 0)
CORE_HEADER_XOR   = "B6 AB 31 E0"
IDLE_ON_LINE      = "B6 AB 31 E0"
CHECK_STRING      = b"123456789"
CRC16_XMODEM      = 0x31C3
CRC32_BZIP2       = 0xFC891918


def generator(exponents):
    return sum(1 << exponent for exponent in exponents if exponent < max(exponents))


def bits(data):
    return [byte >> (7 - index) & 1 for byte in data for index in range(8)]


# ------------------------------------------------------------------------------
# CRCs
# ------------------------------------------------------------------------------

class CrcTest(unittest.TestCase):

    def test_chec_generator(self):
        # G.7041 clause 6.1.1.2, Core HEC field
        self.assertEqual(model.CRC16_POLY, generator(CHEC_EXPONENTS))

    def test_pfcs_generator(self):
        # G.7041 clause 6.1.2.3, Payload frame check sequence field
        self.assertEqual(model.CRC32_POLY, generator(PFCS_EXPONENTS))

    def test_crc16_check_value(self):
        # catalogue entry CRC-16/XMODEM: MSB first, initial value zero
        self.assertEqual(model.crc16(CHECK_STRING), CRC16_XMODEM)

    def test_crc32_check_value(self):
        # catalogue entry CRC-32/BZIP2: MSB first, initial ones, complemented
        self.assertEqual(model.crc32_fcs(CHECK_STRING), CRC32_BZIP2)

    def test_chec_of_zero_is_zero(self):
        self.assertEqual(model.core_header(0), bytes(4))


# ------------------------------------------------------------------------------
# Frames
# ------------------------------------------------------------------------------

class FrameTest(unittest.TestCase):

    def test_core_header_mask(self):
        # G.7041 clause 6.1.1.3, Core header scrambling
        self.assertEqual(model.CORE_HEADER_MASK, bytes.fromhex(CORE_HEADER_XOR))
        header = model.core_header(0x0123)
        masked = model.mask_core_header(header)
        self.assertEqual(int.from_bytes(masked, "big"),
                         int.from_bytes(header, "big") ^ int(CORE_HEADER_XOR.replace(" ", ""), 16))

    def test_idle_frame_on_line(self):
        # G.7041 clause 6.2.1, GFP idle frames
        encoder = model.ClientEncoder()
        word = encoder.next_word(lambda: None)
        self.assertEqual(word, bytes.fromhex(IDLE_ON_LINE) * 4)
        self.assertEqual(encoder.scrambler.state, 0)

    def test_type_field(self):
        # G.7041 clause 6.1.2.1.1: PTI in the first three bits, then PFI, then EXI
        self.assertEqual(model.type_field(1, 0x01), bytes([0b000_1_0000, 0x01]))
        self.assertEqual(model.type_field(0, 0xFE), bytes([0b000_0_0000, 0xFE]))

    def test_frame_layout_with_fcs(self):
        frame = model.encapsulate(CHECK_STRING, pfi=1, upi=0x01)
        type_bytes = bytes([0x10, 0x01])
        self.assertEqual(len(frame), len(CHECK_STRING) + 12)
        self.assertEqual(frame[0:4], model.core_header(len(CHECK_STRING) + 8))
        self.assertEqual(frame[0:2], bytes([0x00, 0x11]))
        self.assertEqual(frame[4:6], type_bytes)
        self.assertEqual(frame[6:8], model.crc16(type_bytes).to_bytes(2, "big"))
        self.assertEqual(frame[8:17], CHECK_STRING)
        self.assertEqual(frame[17:], CRC32_BZIP2.to_bytes(4, "big"))

    def test_frame_layout_without_fcs(self):
        frame = model.encapsulate(CHECK_STRING, pfi=0, upi=0x01)
        self.assertEqual(len(frame), len(CHECK_STRING) + 8)
        self.assertEqual(frame[0:2], bytes([0x00, 0x0D]))
        self.assertEqual(frame[8:], CHECK_STRING)

    def test_error_inverts_fcs(self):
        frame = model.encapsulate(CHECK_STRING, pfi=1, upi=0x01, error=True)
        self.assertEqual(frame[-4:], (CRC32_BZIP2 ^ 0xFFFFFFFF).to_bytes(4, "big"))
        self.assertFalse(model.decapsulate(frame).fcs_ok)
        plain = model.encapsulate(CHECK_STRING, pfi=0, upi=0x01, error=True)
        self.assertEqual(plain, model.encapsulate(CHECK_STRING, pfi=0, upi=0x01))

    def test_decapsulate_round_trip(self):
        rng = random.Random(7)
        for length in (1, 15, 16, 17, 255, 256, 1500):
            payload = rng.randbytes(length)
            for pfi in (0, 1):
                frame = model.decapsulate(model.encapsulate(payload, pfi, 0x42))
                self.assertEqual((frame.payload, frame.pfi, frame.upi), (payload, pfi, 0x42))
                self.assertEqual(frame.fcs_ok, True if pfi else None)

    def test_decapsulate_rejects_bad_chec(self):
        frame = bytearray(model.encapsulate(CHECK_STRING, 1, 1))
        frame[3] ^= 0x01
        with self.assertRaises(ValueError):
            model.decapsulate(frame)

    def test_split_frames(self):
        frames = [model.encapsulate(bytes([n]) * (n + 1), n & 1, n) for n in range(5)]
        stream = frames[0] + model.IDLE_FRAME + b"".join(frames[1:])
        self.assertEqual(model.split_frames(stream + bytes(7)), frames)


# ------------------------------------------------------------------------------
# Payload scrambler
# ------------------------------------------------------------------------------

class ScramblerTest(unittest.TestCase):

    def test_impulse_response(self):
        # G.7041 clause 6.1.3: x^43 + 1 repeats a lone one every 43 bits
        line = model.PayloadScrambler().scramble(bytes([0x80]) + bytes(15))
        ones = [index for index, bit in enumerate(bits(line)) if bit]
        self.assertEqual(ones, [0, 43, 86])

    def test_first_43_bits_pass_from_clear_state(self):
        data = random.Random(3).randbytes(32)
        line = model.PayloadScrambler().scramble(data)
        self.assertEqual(bits(line)[:43], bits(data)[:43])
        self.assertNotEqual(bits(line)[43:], bits(data)[43:])

    def test_round_trip(self):
        data = random.Random(4).randbytes(4000)
        line = model.PayloadScrambler().scramble(data)
        self.assertEqual(model.PayloadDescrambler().descramble(line), data)

    def test_self_synchronisation(self):
        rng = random.Random(5)
        data = rng.randbytes(64)
        line = model.PayloadScrambler(state=rng.getrandbits(43)).scramble(data)
        received = model.PayloadDescrambler(state=rng.getrandbits(43)).descramble(line)
        self.assertEqual(bits(received)[43:], bits(data)[43:])
        self.assertNotEqual(bits(received)[:43], bits(data)[:43])

    def test_cleared_when_client_goes_live(self):
        encoder = model.ClientEncoder()
        frame = model.encapsulate(bytes(range(40)), 0, 1)
        encoder.next_word(lambda: frame)
        encoder.go_live()
        word = encoder.next_word(lambda: frame)
        self.assertEqual(word[4:10], frame[4:10])

    def test_state_carried_and_held_over_core_headers(self):
        rng = random.Random(6)
        first = model.encapsulate(rng.randbytes(30), 1, 1)
        second = model.encapsulate(rng.randbytes(50), 0, 2)
        encoder = model.ClientEncoder()
        frames = iter([first, second])
        stream = b"".join(encoder.next_word(lambda: next(frames, None)) for _ in range(7))
        areas = model.PayloadScrambler().scramble(first[4:] + second[4:])
        self.assertEqual(stream[4:len(first)], areas[:len(first) - 4])
        self.assertEqual(stream[len(first):len(first) + 4], model.mask_core_header(second[:4]))
        self.assertEqual(stream[len(first) + 4:len(first) + len(second)],
                         areas[len(first) - 4:])


# ------------------------------------------------------------------------------
# Client stream
# ------------------------------------------------------------------------------

class StreamTest(unittest.TestCase):

    def make_stream(self, seed, count):
        rng = random.Random(seed)
        frames = [model.encapsulate(rng.randbytes(rng.randint(1, 300)), rng.randrange(2),
                                    rng.randrange(256), error=rng.random() < 0.2)
                  for _ in range(count)]
        pending = list(frames)

        def next_frame():
            if pending and rng.random() < 0.6:
                return pending.pop(0)
            return None

        encoder = model.ClientEncoder()
        words = []
        while pending:
            words.append(encoder.next_word(next_frame))
        for _ in range(len(frames[-1]) // 16 + 2):
            words.append(encoder.next_word(next_frame))
        return frames, words

    def test_encapsulate_decapsulate_round_trip(self):
        frames, words = self.make_stream(8, 40)
        decoder = model.ClientDecoder()
        received = [frame for word in words for frame in decoder.push(word)]
        self.assertEqual(received, frames)
        self.assertGreater(decoder.idles, 0)

    def test_words_are_lane_zero_first(self):
        word = bytes(range(16))
        self.assertEqual(model.word_hex(word), "0f0e0d0c0b0a09080706050403020100")
        self.assertEqual(model.hex_word(model.word_hex(word)), word)
        self.assertEqual(model.pack_words(bytes(range(20)))[1], bytes(range(16, 20)) + bytes(12))

    def test_decoder_hunts_after_lost_words(self):
        frames, words = self.make_stream(9, 60)
        decoder = model.ClientDecoder()
        received = []
        for index, word in enumerate(words):
            if 20 <= index < 23:
                continue
            received += decoder.push(word)
        tail = received[-10:]
        self.assertEqual(tail, frames[-10:])
        self.assertLess(len(received), len(frames))


# ------------------------------------------------------------------------------
# Ingress length check and admission
# ------------------------------------------------------------------------------

def packet_beats(length, dest=0, pfi=1, sent=None, extra=0, keep=None, last_on_desc=False):
    payload = bytes((index * 7 + 1) & 0xFF for index in range(length))
    head = Beat(model.descriptor(length, pfi, 0x01), last=last_on_desc, dest=dest)
    if last_on_desc:
        return payload, [head]
    count = model.data_words(length) if sent is None else sent
    beats = [head]
    for index in range(count + extra):
        chunk = payload[index * 16:index * 16 + 16]
        beats.append(Beat(chunk + bytes(16 - len(chunk)), dest=dest))
    final_keep = model.last_keep(length) if keep is None else keep
    beats[-1] = Beat(beats[-1].data, final_keep, last=True, dest=dest)
    return payload, beats


class IngressTest(unittest.TestCase):

    clients = [ClientConfig(enable=True, buf_size=84) for _ in range(model.NUM_CLIENTS)] + \
              [ClientConfig() for _ in range(model.CLIENT_SLOTS - model.NUM_CLIENTS)]

    def parse(self, beats):
        return model.parse_ingress(beats, self.clients)

    def test_keep_of_last_beat(self):
        self.assertEqual(model.last_keep(1), 0x0001)
        self.assertEqual(model.last_keep(16), 0xFFFF)
        self.assertEqual(model.last_keep(45), 0x1FFF)

    def test_correct_packet(self):
        payload, beats = packet_beats(45)
        packet, = self.parse(beats).packets
        self.assertEqual((packet.payload, packet.error), (payload, False))

    def test_wrong_keep_is_error_stored_as_received(self):
        payload, beats = packet_beats(45, keep=0x0FFF)
        result = self.parse(beats)
        self.assertEqual((result.packets[0].payload, result.packets[0].error), (payload, True))
        self.assertEqual(result.len_err_cnt[0], 1)

    def test_keep_checked_on_last_beat_only(self):
        payload, beats = packet_beats(45)
        beats[1] = Beat(beats[1].data, 0x00FF, dest=0)
        packet, = self.parse(beats).packets
        self.assertEqual((packet.payload, packet.error), (payload, False))

    def test_early_last_pads_with_zero_words(self):
        payload, beats = packet_beats(100, sent=2)
        packet, = self.parse(beats).packets
        self.assertEqual(len(packet.words), 7)
        self.assertEqual(packet.payload, payload[:32] + bytes(68))
        self.assertTrue(packet.error)

    def test_last_on_descriptor_pads_whole_packet(self):
        _, beats = packet_beats(40, last_on_desc=True)
        packet, = self.parse(beats).packets
        self.assertEqual((packet.payload, packet.error), (bytes(40), True))

    def test_late_last_trims_and_next_packet_is_intact(self):
        payload, beats = packet_beats(40, extra=2)
        next_payload, next_beats = packet_beats(20, dest=3)
        result = self.parse(beats + next_beats)
        self.assertEqual([p.payload for p in result.packets], [payload, next_payload])
        self.assertEqual([p.error for p in result.packets], [True, False])

    def test_drops(self):
        too_big = 84 * 16 - 15
        beats = (packet_beats(too_big)[1] + packet_beats(0, last_on_desc=True)[1]
                 + packet_beats(30, dest=13)[1] + packet_beats(83 * 16, dest=1)[1])
        result = self.parse(beats)
        self.assertEqual([p.length for p in result.packets], [83 * 16])
        self.assertEqual(result.drop_cnt[0], 2)
        self.assertEqual(result.bad_dest_cnt, 1)

    def test_beat_hex_layout(self):
        beat = Beat(bytes([0xAA]) + bytes(15), keep=0x8001, last=True, dest=0xC)
        line = beat.to_hex()
        self.assertEqual(len(line), 38)
        self.assertEqual(line, "c18001" + "0" * 30 + "aa")
        self.assertEqual(Beat.from_hex(line), beat)

    def test_descriptor_fields(self):
        self.assertEqual(int.from_bytes(model.descriptor(0x1234, 1, 0xAB), "little"), 0xAB011234)


# ------------------------------------------------------------------------------
# Configuration, rates and pick
# ------------------------------------------------------------------------------

class ConfigTest(unittest.TestCase):

    def test_config_word_fields(self):
        cfg = ClientConfig(enable=True, buf_base=0x3FC, buf_size=0x404, stg_base=0x3F,
                           stg_size=0x40, rate=0xBEEF, ramp=0x1234, xoff_words=0x7FF)
        self.assertEqual(f"{cfg.config_word():032x}", "0000beef0040003f040403fc00000001")
        self.assertEqual(f"{cfg.config2_word():016x}", "000007ff00001234")

    def test_region_rules(self):
        self.assertTrue(model.buf_region_ok(1020, 4))
        self.assertFalse(model.buf_region_ok(1020, 8))
        self.assertFalse(model.buf_region_ok(2, 8))
        self.assertTrue(model.stg_region_ok(61, 3))
        self.assertFalse(model.stg_region_ok(62, 3))
        self.assertFalse(model.stg_region_ok(0, 0))


class RateTest(unittest.TestCase):

    def test_staging_target(self):
        # the refill loop is 14 odu_clk slots
        cases = {0: 2, 4369: 3, 65536 // 12: 4, 13107: 5, 16384: 6, 32768: 9, 65535: 16}
        for rate, words in cases.items():
            self.assertEqual(model.staging_target(rate, 64), words, rate)
        self.assertEqual(model.staging_target(65535, 7), 7)

    def test_sixteen_clients_fit_staging(self):
        rates = [1] * 15 + [65536 - 15]
        self.assertEqual(sum(model.staging_words_needed(rate) for rate in rates), 61)

    def test_ramp_lands_exactly(self):
        self.assertEqual(model.ramp_steps(100, 400, 128), [228, 356, 400])
        self.assertEqual(model.ramp_steps(400, 100, 128), [272, 144, 100])

    def test_step_change(self):
        ramp = model.RateRamp()
        ramp.write_rate(1000, live=True)
        self.assertEqual(ramp.current, 1000)
        ramp.write_ramp(10)
        ramp.write_rate(5000, live=False)
        self.assertEqual((ramp.current, ramp.ramping), (5000, False))
        ramp.write_rate(6000, live=True)
        self.assertEqual((ramp.current, ramp.ramping), (5000, True))

    def test_ingress_formula(self):
        # 65 bytes with FCS: 77 frame bytes in 6 beats
        self.assertAlmostEqual(model.ingress_limited_gbps([(65, 1)]), 92.4)
        self.assertAlmostEqual(model.ingress_limited_gbps([(64, 0)]), 103.68)

    def test_read_port_formula(self):
        # 65 bytes without FCS: 73 frame bytes from 6 words read
        self.assertAlmostEqual(model.read_port_limited_gbps([(65, 0)]), 97.3333, places=3)
        self.assertAlmostEqual(model.read_port_limited_gbps([(64, 0)]), 115.2)
        self.assertLess(model.read_port_limited_gbps([(65, 0)]), model.EGRESS_GBPS)


class RegionTest(unittest.TestCase):

    def test_region_table(self):
        # Bijapur-GFP specification, section 6.3: SIZE, largest packet at full
        # rate, largest admitted and XOFF_WORDS
        table = [(84, 608, 1328, 68), (128, 1312, 2032, 112), (144, 1568, 2288, 128),
                 (256, 3360, 4080, 240), (1024, 15648, 16368, 1008)]
        for size, full_rate, admitted, threshold in table:
            self.assertEqual(model.largest_at_full_rate(size), full_rate)
            self.assertEqual(model.WORD_BYTES * (size - 1), admitted)
            self.assertEqual(model.xoff_words(full_rate), threshold)
            self.assertEqual(model.region_words_needed(full_rate), size)

    def test_inflow_words(self):
        # 15 cycles of switch reaction and 14 of the block's own latency
        self.assertEqual(model.XOFF_INFLOW_WORDS, 29)


class PickTest(unittest.TestCase):

    def test_largest_deficit_wins(self):
        self.assertEqual(model.pick_client([1, 3, 2]), 1)

    def test_tie_goes_to_lowest_client(self):
        self.assertEqual(model.pick_client([None, 2, 0, 2]), 1)

    def test_no_pick_without_deficit(self):
        self.assertIsNone(model.pick_client([0, -1, None]))

    def test_equal_targets_fill_in_turn(self):
        pick = model.RefillPick([4] * 12)
        winners = [pick.cycle() for _ in range(48)]
        self.assertEqual(winners, list(range(12)) * 4)
        self.assertIsNone(pick.cycle())
        self.assertEqual(pick.cycle(reads=[5]), 5)


if __name__ == "__main__":
    unittest.main()
