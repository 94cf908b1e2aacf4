import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))

import taconite_model as model  # noqa: E402
from taconite_model import MASK32  # noqa: E402


def bitwise_crc32c(register, data):
    for byte in data:
        register ^= byte
        for _ in range(8):
            register = (register >> 1) ^ (0x82F63B78 if register & 1 else 0)
    return register


SOURCE = bytes([10, 1, 2, 3])
DESTINATION = bytes([10, 4, 5, 6])


def segment_frame(seq, payload, source_port=5000, destination_port=6000, flags=0x18):
    tcp = model.tcp_header(source_port, destination_port, seq, flags)
    return model.ethernet(0x0800, model.ipv4_packet(SOURCE, DESTINATION, tcp + payload))


def config_frame(opcode, operands, sequence=1):
    return model.ethernet(model.ETHERTYPE_CONFIG, model.config_body(opcode, sequence, operands))


def register_frame(index, flags, rcv_nxt, marker_ref=0, source_port=5000, destination_port=6000, sequence=1):
    return config_frame(model.OP_REGISTER, model.register_operands(index, flags, rcv_nxt, marker_ref, SOURCE,
                                                                   DESTINATION, source_port, destination_port),
                        sequence)


def run_frames(frames, gaps=None):
    beats = []
    for number, frame in enumerate(frames):
        gap = gaps[number] if gaps else 0
        beats += model.frame_beats(frame, 0xABCD_0000_0000_0000 | (0x1000 + number), gap)
    result = model.TaconiteModel()
    result.run(beats)
    return result


def fpdu_records(result):
    return [model.record_fields(value) for value in result.records if value >> 124 == model.REC_FPDU]


class Crc(unittest.TestCase):
    def test_check_string(self):
        self.assertEqual(model.crc32c(b"123456789"), 0xE3069283)

    def test_iscsi_vectors(self):
        # RFC 3720, appendix B.4, with the transmitted bytes read as a little-endian value
        self.assertEqual(model.crc32c(bytes(32)), 0x8A9136AA)
        self.assertEqual(model.crc32c(b"\xff" * 32), 0x62A8AB43)
        self.assertEqual(model.crc32c(bytes(range(32))), 0x46DD794E)
        self.assertEqual(model.crc32c(bytes(range(31, -1, -1))), 0x113FDB5C)

    def test_table_against_bitwise(self):
        rng = random.Random(5)
        for _ in range(50):
            data = bytes(rng.getrandbits(8) for _ in range(rng.randrange(0, 100)))
            start = rng.getrandbits(32)
            self.assertEqual(model.crc32c_update(start, data), bitwise_crc32c(start, data))


class Tags(unittest.TestCase):
    def test_tuple_bytes(self):
        key = model.tuple_bytes(False, SOURCE, DESTINATION, 0x1234, 0xABCD)
        self.assertEqual(len(key), 37)
        self.assertEqual(key[0], 4)
        self.assertEqual(key[1:13], bytes(12))
        self.assertEqual(key[13:17], SOURCE)
        self.assertEqual(key[29:33], DESTINATION)
        self.assertEqual(key[33:], bytes([0x12, 0x34, 0xAB, 0xCD]))

    def test_tag_has_no_final_inversion(self):
        key = model.tuple_bytes(False, SOURCE, DESTINATION, 5000, 6000)
        expected = bitwise_crc32c(0xFFFFFFFF, key) & 0x3FFFFFFF
        self.assertEqual(model.tuple_tag(key), expected)
        self.assertEqual(model.tuple_tag(key), (model.crc32c(key) ^ MASK32) & 0x3FFFFFFF)
        self.assertEqual(model.tuple_tag(key, 0x1234ABCD), bitwise_crc32c(0x1234ABCD, key) & 0x3FFFFFFF)

    def test_collision_solver(self):
        import generate
        flow = generate.Flow(3, random.Random(1))
        ports = generate.collide(flow, 0x1234ABCD)
        self.assertNotEqual(ports, (flow.source_port, flow.destination_port))
        first = model.tuple_bytes(False, flow.source, flow.destination, flow.source_port, flow.destination_port)
        second = model.tuple_bytes(False, flow.source, flow.destination, *ports)
        self.assertEqual(bitwise_crc32c(0x1234ABCD, first) & 0x3FFFFFFF,
                         bitwise_crc32c(0x1234ABCD, second) & 0x3FFFFFFF)


class Regions(unittest.TestCase):
    def test_hash_by_hand(self):
        # t3..t0 = 12 34 56 78: h0 = 78^56^34^12, h1 = 78^ac^a1^42
        self.assertEqual(model.region_index(0x12345678, 0), 0x08)
        self.assertEqual(model.region_index(0x12345678, 1), 0x37)


class Framing(unittest.TestCase):
    def test_fpdu_layout(self):
        sender = model.MpaSender(1000)
        ulpdu = model.ddp_tagged(0, 0x11223344, 0x10, bytes(6))
        self.assertEqual(len(ulpdu), 20)
        start, end = sender.add_fpdu(ulpdu)
        stream = bytes(sender.stream)
        self.assertEqual((start, end), (1000, 1028))
        self.assertEqual(stream[:2], b"\x00\x14")
        self.assertEqual(stream[22:24], b"\x00\x00")
        self.assertEqual(stream[24:], bitwise_crc32c(MASK32, stream[:24]).__xor__(MASK32).to_bytes(4, "big"))

    def test_marker_inside_fpdu(self):
        sender = model.MpaSender(5000, marker_ref=5100, markers=True)
        sender.add_fpdu(model.ddp_tagged(0, 1, 0, bytes(488)))
        stream = bytes(sender.stream)
        self.assertEqual(len(stream), 512)
        self.assertEqual(stream[100:104], b"\x00\x00\x00\x64")
        crc = (bitwise_crc32c(MASK32, stream[:508]) ^ MASK32).to_bytes(4, "big")
        self.assertEqual(stream[508:], crc)

    def test_marker_at_fpdu_start(self):
        sender = model.MpaSender(512, marker_ref=0, markers=True)
        sender.add_fpdu(model.ddp_untagged(3, 0, 0, 0, bytes(2)))
        stream = bytes(sender.stream)
        self.assertEqual(stream[:4], bytes(4))
        self.assertEqual(stream[4:6], b"\x00\x14")

    def test_marker_inside_fpdu_that_begins_with_marker(self):
        sender = model.MpaSender(512, marker_ref=0, markers=True)
        sender.add_fpdu(model.ddp_untagged(3, 0, 0, 0, bytes(600)))
        stream = bytes(sender.stream)
        self.assertEqual(stream[512:516], b"\x00\x00\x01\xfc")
        self.assertEqual(model.marker_fpdu_start(1024, 508), 512)
        self.assertEqual(model.marker_fpdu_start(1024, 0), 1024)
        self.assertEqual(model.marker_fpdu_start(1024, 100), 924)


class Records(unittest.TestCase):
    def test_one_fpdu(self):
        sender = model.MpaSender(0x100)
        sender.add_fpdu(model.ddp_tagged(0, 0x0A0B0C0D, 0x2000, bytes(6), last=1))
        frames = [register_frame(7, model.FLAG_CRC, 0x100),
                  config_frame(model.OP_REGION, model.region_operands(1, 1, 0x0A0B0C0D, 0x2000, 6), 2),
                  segment_frame(0x100, bytes(sender.stream))]
        result = run_frames(frames)
        (record,) = fpdu_records(result)
        self.assertEqual(record["connection"], 7)
        self.assertEqual(record["end_seq"], 0x11C)
        self.assertEqual(record["ulpdu_length"], 20)
        self.assertEqual((record["tagged"], record["last"], record["opcode"]), (1, 1, 0))
        self.assertEqual((record["crc_checked"], record["crc_correct"]), (1, 1))
        self.assertEqual((record["region_found"], record["bounds_ok"]), (1, 1))
        self.assertEqual(record["region"], 0x100 | model.region_index(0x0A0B0C0D, 1))
        self.assertEqual(record["timestamp"], 0x1002)
        acks = [model.record_fields(value) for value in result.records if value >> 124 == model.REC_ACK]
        self.assertEqual([(ack["opcode"], ack["result"]) for ack in acks], [(1, 0), (3, 0)])

    def test_bounds_at_the_65_bit_edge(self):
        sender = model.MpaSender(0)
        sender.add_fpdu(model.ddp_tagged(0, 5, 0xFFFF_FFFF_FFFF_FF00, bytes(0x100)))
        sender.add_fpdu(model.ddp_tagged(0, 5, 0xFFFF_FFFF_FFFF_FF00, bytes(0x101)))
        frames = [register_frame(1, model.FLAG_CRC, 0),
                  config_frame(model.OP_REGION, model.region_operands(0, 1, 5, 0xFFFF_FFFF_FFFF_F000, 0x1000), 2),
                  segment_frame(0, bytes(sender.stream))]
        records = fpdu_records(run_frames(frames))
        self.assertEqual([record["bounds_ok"] for record in records], [1, 0])

    def test_timestamp_of_the_first_beat(self):
        sender = model.MpaSender(0)
        sender.add_fpdu(model.ddp_untagged(3, 0, 1, 0, bytes(100)))
        beats = model.frame_beats(register_frame(1, model.FLAG_CRC, 0), 1)
        frame_beats = model.frame_beats(segment_frame(0, bytes(sender.stream)), 0x1122_3344_5566_7788)
        self.assertEqual(len({beat.user for beat in frame_beats}), len(frame_beats))
        result = model.TaconiteModel()
        result.run(beats + frame_beats)
        self.assertEqual([record["timestamp"] for record in fpdu_records(result)], [0x5566_7788])

    def test_format_round_trip(self):
        beat = model.frame_beats(bytes(range(40)), 0x1122334455667788)[0]
        line = model.format_beat(beat)
        self.assertEqual(line.split()[-1][-2:], "00")
        self.assertEqual(line.split()[-1][:2], "1f")
        self.assertEqual(model.parse_beat(line), beat)
        value = model.fpdu_record(3, 0x12345678, 20, timestamp=0xCAFE)
        self.assertEqual(model.parse_record(model.format_record(value)), value)


class Reorder(unittest.TestCase):
    def setUp(self):
        self.sender = model.MpaSender(0x1000)
        for number in range(12):
            self.sender.add_fpdu(model.ddp_untagged(3, 0, number, 0, bytes(300)))
        stream = bytes(self.sender.stream)
        self.pieces = [(0x1000 + 1000 * n, stream[1000 * n:1000 * (n + 1)]) for n in range(4)]

    def run_order(self, order, gaps=None):
        frames = [register_frame(2, model.FLAG_CRC, 0x1000)]
        frames += [segment_frame(*self.pieces[number]) for number in order]
        return run_frames(frames, gaps)

    def test_reordered_equals_in_order(self):
        straight = fpdu_records(self.run_order([0, 1, 2, 3]))
        shuffled = self.run_order([1, 2, 0, 3], gaps=[0, 0, 0, 0, 300])
        records = fpdu_records(shuffled)
        self.assertEqual([r["end_seq"] for r in records], [r["end_seq"] for r in straight])
        fill_stamp = 0x1003
        for record in records:
            in_fill = record["end_seq"] <= 0x1000 + 1000
            in_replay = 0x1000 + 1000 < record["end_seq"] <= 0x1000 + 3000
            self.assertEqual(record["replayed"], int(in_replay))
            if in_fill or in_replay:
                self.assertEqual(record["timestamp"], fill_stamp)
        self.assertEqual(shuffled.counters[model.COUNTER["segments_stored"]], 2)
        self.assertEqual(shuffled.counters[model.COUNTER["segments_in_order"]], 2)

    def test_duplicate_and_overlap(self):
        frames = [register_frame(2, model.FLAG_CRC, 0x1000), segment_frame(*self.pieces[0]),
                  segment_frame(*self.pieces[0])]
        seq, data = self.pieces[1]
        frames.append(segment_frame(seq - 10, self.pieces[0][1][-10:] + data))
        records = fpdu_records(run_frames(frames))
        straight = fpdu_records(self.run_order([0, 1]))
        for record in records + straight:
            del record["timestamp"]
        self.assertEqual(records, straight)

    def test_segment_behind_a_running_replay(self):
        # Segment 9 arrives while the 250-row replay of 1 to 8 runs, so its rows join the replay and carry its own
        # stamp, while the rows of 1 to 8 carry the stamp of the fill.
        sender = model.MpaSender(0x1000)
        for number in range(30):
            sender.add_fpdu(model.ddp_untagged(3, 0, number, 0, bytes(296)))
        stream = bytes(sender.stream)
        frames = [register_frame(2, model.FLAG_CRC, 0x1000)]
        order = list(range(1, 9)) + [0, 9]
        frames += [segment_frame(0x1000 + 1000 * n, stream[1000 * n:1000 * (n + 1)]) for n in order]

        def run(last_stamp):
            beats = []
            for number, frame in enumerate(frames):
                beats += model.frame_beats(frame, last_stamp if number == 10 else 0x2000 + number)
            result = model.TaconiteModel()
            result.run(beats)
            return result

        records = fpdu_records(run(0x200A))
        replayed = [record for record in records if 0x1000 + 1000 < record["end_seq"] <= 0x1000 + 9000]
        joined = [record for record in records if record["end_seq"] > 0x1000 + 9000]
        self.assertEqual({record["timestamp"] for record in replayed}, {0x2009})
        self.assertEqual({record["timestamp"] for record in joined}, {0x200A})
        self.assertTrue(all(record["replayed"] for record in replayed + joined))
        self.assertEqual(records[-1]["end_seq"], 0x1000 + 9600)

    def test_segment_while_the_replay_may_drain(self):
        # Segment 3 comes when the replay of 1 and 2 may or may not have drained, so the replayed bit of its
        # FPDUs and the split of the segment counts are free, and nothing else.
        result = self.run_order([1, 2, 0, 3], gaps=[0, 0, 0, 0, 60])
        fpdus = [(number, model.record_fields(value)["end_seq"]) for number, value in enumerate(result.records)
                 if value >> 124 == model.REC_FPDU]
        ends = [end for _, end in fpdus]
        free = [number for number, end in fpdus if end > 0x1000 + 3000]
        self.assertTrue(free)
        self.assertEqual(result.free_bits, {number: model.REPLAYED_BIT for number in free})
        self.assertEqual(ends, sorted(ends))
        self.assertEqual(result.counters[model.COUNTER["segments_dropped"]], 0)

    def test_hole_behind_a_draining_replay(self):
        # Segment 3 is stored and segment 2 fills its hole while the replay of 1 may or may not have drained.
        # Segment 2 is framed as it comes or joins that replay, and 3 is replayed behind it with its timestamp.
        result = self.run_order([1, 0, 3, 2], gaps=[0, 0, 0, 60, 0])
        values = [(number, model.record_fields(value)) for number, value in enumerate(result.records)
                  if value >> 124 == model.REC_FPDU]
        ends = [record["end_seq"] for _, record in values]
        self.assertEqual(ends, sorted(ends))
        for number, record in values:
            if record["end_seq"] > 0x1000 + 2000:
                self.assertEqual(record["timestamp"], 0x1004)
            if record["end_seq"] > 0x1000 + 3000:
                self.assertEqual(record["replayed"], 1)
                self.assertNotIn(number, result.free_bits)
            elif record["end_seq"] > 0x1000 + 2000:
                self.assertEqual(result.free_bits.get(number), model.REPLAYED_BIT)
        self.assertEqual(result.counters[model.COUNTER["segments_dropped"]], 0)

    def test_interval_limit_of_the_package(self):
        import generate
        sender = model.MpaSender(0)
        for _ in range(12):
            sender.add_fpdu(model.ddp_untagged(3, 0, 0, 0, bytes(994)))
        stream = bytes(sender.stream)
        limit = generate.package_intervals()
        frames = [register_frame(2, 0, 0)]
        frames += [segment_frame(2000 * n, stream[2000 * n:2000 * n + 1000]) for n in range(1, limit + 2)]
        result = run_frames(frames)
        self.assertEqual(model.INTERVALS, limit)
        self.assertEqual(result.counters[model.COUNTER["segments_stored"]], limit)
        self.assertEqual(result.counters[model.COUNTER["segments_dropped"]], 1)

    def test_span_drop_and_crc_resync(self):
        sender = model.MpaSender(0)
        for _ in range(25):
            sender.add_fpdu(model.ddp_untagged(3, 0, 0, 0, bytes(1436)))
        stream = bytes(sender.stream)
        frames = [register_frame(2, model.FLAG_CRC, 0), segment_frame(0, stream[:1460]),
                  segment_frame(1460 * 21, stream[1460 * 21:1460 * 22]),
                  segment_frame(1460 * 22, stream[1460 * 22:1460 * 23])]
        result = run_frames(frames)
        self.assertEqual([r["end_seq"] for r in fpdu_records(result)], [1460, 1460 * 23])
        self.assertEqual(result.counters[model.COUNTER["segments_dropped"]], 1)
        self.assertEqual(result.counters[model.COUNTER["resyncs"]], 1)

    def drop_behind_fill(self, fpdu_lengths):
        # Two stored segments behind a 300-byte hole, the fill, a segment beyond the span from the replay's end
        # right behind it, and then the next segment at the drop point.
        sender = model.MpaSender(0x1000)
        for length in fpdu_lengths:
            sender.add_fpdu(model.ddp_untagged(3, 0, 0, 0, bytes(length)))
        near = bytes(sender.stream[:900])
        drop_end = sender.seq + model.SPAN + 1200
        after = model.MpaSender(drop_end)
        after.add_fpdu(model.ddp_untagged(3, 0, 1, 0, bytes(200)))
        frames = [register_frame(2, model.FLAG_CRC, 0x1000), segment_frame(0x1000 + 600, near[600:]),
                  segment_frame(0x1000 + 300, near[300:600]), segment_frame(0x1000, near[:300]),
                  segment_frame(drop_end - 200, bytes(200)), segment_frame(drop_end, bytes(after.stream))]
        return run_frames(frames, gaps=[0, 0, 0, 40, 0, 300]), after.seq

    def test_drop_beyond_the_span_while_the_replay_runs(self):
        result, last_end = self.drop_behind_fill([1100])
        self.assertEqual([r["end_seq"] for r in fpdu_records(result)], [last_end])
        self.assertEqual(result.counters[model.COUNTER["segments_dropped"]], 1)
        self.assertEqual(result.counters[model.COUNTER["resyncs"]], 1)

    def test_drop_while_the_replay_completes_an_fpdu_is_refused(self):
        with self.assertRaises(model.AmbiguousTiming):
            self.drop_behind_fill([500, 600])


class LateFaults(unittest.TestCase):
    # The payload starts at byte 54, in beat 1. FPDU A takes 56 bytes and B the next 44.
    def setUp(self):
        self.sender = model.MpaSender(0x100)
        self.first = self.sender.add_fpdu(model.ddp_untagged(3, 0, 1, 0, bytes(30)))[1]
        self.sender.add_fpdu(model.ddp_untagged(3, 0, 2, 0, bytes(18)))
        self.cut = self.sender.take()
        self.after = self.sender.add_fpdu(model.ddp_untagged(3, 0, 3, 0, bytes(40)))[1]

    def run_beats(self, faulty):
        beats = model.frame_beats(register_frame(2, model.FLAG_CRC, 0x100), 1)
        beats += faulty
        beats += model.frame_beats(segment_frame(0x100 + len(self.cut), self.sender.take()), 3)
        result = model.TaconiteModel()
        result.run(beats)
        return result

    def test_fault_in_the_first_payload_beat_leaves_nothing(self):
        beats = model.frame_beats(segment_frame(0x100, self.cut), 2)
        beats[1].keep = 0xFFFFFFEF
        result = self.run_beats(beats)
        self.assertEqual(fpdu_records(result), [])
        self.assertEqual(result.counters[model.COUNTER["bad_frames"]], 1)
        self.assertEqual(result.counters[model.COUNTER["segments_in_order"]], 0)

    def test_keep_error_in_a_later_beat(self):
        beats = model.frame_beats(segment_frame(0x100, self.cut), 2)
        beats[-1].keep = 0x00000005
        result = self.run_beats(beats)
        self.assertEqual([r["end_seq"] for r in fpdu_records(result)], [self.first, self.after])
        self.assertEqual(result.counters[model.COUNTER["bad_frames"]], 1)
        self.assertEqual(result.counters[model.COUNTER["segments_in_order"]], 2)
        self.assertEqual(result.counters[model.COUNTER["resyncs"]], 1)
        self.assertEqual(result.counters[model.COUNTER["segments_dropped"]], 0)

    def test_frame_shorter_than_its_ip_length(self):
        frame = segment_frame(0x100, self.cut)[:-30]
        result = self.run_beats(model.frame_beats(frame, 2))
        self.assertEqual([r["end_seq"] for r in fpdu_records(result)], [self.first, self.after])
        self.assertEqual(result.counters[model.COUNTER["bad_frames"]], 1)

    def test_frame_over_the_limit_is_cut_at_beat_256(self):
        sender = model.MpaSender(0x100)
        ends = [sender.add_fpdu(model.ddp_untagged(3, 0, number, 0, bytes(200)))[1] for number in range(45)]
        frame = segment_frame(0x100, sender.take(9000))
        self.assertGreater(len(frame), 8192)
        beats = model.frame_beats(register_frame(2, model.FLAG_CRC, 0x100), 1) + model.frame_beats(frame, 2)
        result = model.TaconiteModel()
        result.run(beats)
        kept = 8192 - 54
        self.assertEqual([r["end_seq"] for r in fpdu_records(result)],
                         [end for end in ends if end - 0x100 <= kept])
        self.assertEqual(result.counters[model.COUNTER["bad_frames"]], 1)
        self.assertEqual(result.counters[model.COUNTER["resyncs"]], 1)

    def test_fault_in_the_padding_is_refused(self):
        beats = model.frame_beats(segment_frame(0x100, self.cut[:40]) + bytes(40), 2)
        beats[-1].keep = 0x00000005
        with self.assertRaises(model.AmbiguousTiming):
            self.run_beats(beats)


class Aging(unittest.TestCase):
    def test_taken_block_drops_the_segment_in_hand(self):
        # Connections 0 to 7 each hold one block behind a hole. All but 0 write again after the age limit, so
        # connection 8 takes the block of 0, whose fill is then not framed.
        senders = []
        frames = [config_frame(model.OP_AGE_LIMIT, bytes([2]))]
        for index in range(9):
            frames.append(register_frame(index, model.FLAG_CRC, 0x10000 * (index + 1), source_port=200 + index,
                                         sequence=10 + index))
            sender = model.MpaSender(0x10000 * (index + 1))
            for number in range(4):
                sender.add_fpdu(model.ddp_untagged(3, 0, number, 0, bytes(230)))
            senders.append((0x10000 * (index + 1), bytes(sender.stream)))
        gaps = [0] * len(frames)

        def piece(index, number):
            base, stream = senders[index]
            return segment_frame(base + 256 * number, stream[256 * number:256 * (number + 1)],
                                 source_port=200 + index)

        frames += [piece(index, 2) for index in range(8)]
        gaps += [0] * 8
        frames += [piece(index, 3) for index in range(1, 8)]
        gaps += [2200] + [0] * 6
        frames.append(piece(8, 2))
        gaps.append(0)
        frames += [piece(0, 0), piece(0, 1)]
        gaps += [40, 40]
        result = run_frames(frames, gaps)
        records = [r for r in fpdu_records(result) if r["connection"] == 0]
        self.assertEqual([r["end_seq"] for r in records], [0x10000 + 512])
        self.assertEqual(result.counters[model.COUNTER["resyncs"]], 1)
        self.assertEqual(result.counters[model.COUNTER["segments_stored"]], 16)
        self.assertEqual(result.counters[model.COUNTER["segments_dropped"]], 1)


class Headers(unittest.TestCase):
    def test_ninth_open_header_evicts_the_oldest(self):
        frames = []
        streams = []
        for index in range(9):
            frames.append(register_frame(index, model.FLAG_CRC, 0, source_port=100 + index, sequence=index))
            sender = model.MpaSender(0)
            sender.add_fpdu(model.ddp_tagged(0, 9, 0, bytes(50)))
            streams.append(bytes(sender.stream))
        for index in range(9):
            frames.append(segment_frame(0, streams[index][:6], source_port=100 + index))
        for index in range(9):
            frames.append(segment_frame(6, streams[index][6:], source_port=100 + index))
        result = run_frames(frames)
        records = fpdu_records(result)
        self.assertEqual([record["header_lost"] for record in records], [1] + [0] * 8)
        self.assertEqual((records[0]["tagged"], records[0]["opcode"], records[0]["region"]), (0, 0, 0))
        self.assertEqual(result.counters[model.COUNTER["header_losses"]], 1)


class Configuration(unittest.TestCase):
    def test_refusals(self):
        frames = [register_frame(4, 0, 0),
                  register_frame(4, 0, 0, source_port=1),
                  register_frame(5, 0, 0),
                  config_frame(model.OP_HASH_KEY, bytes(4)),
                  config_frame(model.OP_REMOVE, bytes([6])),
                  config_frame(model.OP_STATUS, bytes([6])),
                  config_frame(0x09, bytes(4)),
                  config_frame(model.OP_STATUS, bytes([5]))]
        result = run_frames(frames)
        answers = [model.record_fields(value) for value in result.records]
        self.assertEqual([answer.get("result") for answer in answers[:7]], [0, 1, 2, 3, 5, 4, 4])
        self.assertEqual(answers[7]["type"], model.REC_STATUS)
        self.assertEqual((answers[7]["counter_a"], answers[7]["counter_b"], answers[7]["counter_c"]), (8, 6, 0))

    def test_bad_and_other_frames(self):
        good = segment_frame(0, bytes(100))
        beats = model.frame_beats(good, 0)
        beats[0].keep = 0xFFFFFFFE
        result = model.TaconiteModel()
        result.run(beats + model.frame_beats(model.ethernet(0x0800, bytes(8200)), 0)
                   + model.frame_beats(model.ethernet(0x0806, bytes(30)), 0))
        self.assertEqual(result.counters[model.COUNTER["bad_frames"]], 2)
        self.assertEqual(result.counters[model.COUNTER["other_frames"]], 1)
        self.assertEqual(result.counters[model.COUNTER["frames"]], 3)


class Hunting(unittest.TestCase):
    def test_marker_resync_after_drop(self):
        sender = model.MpaSender(0, marker_ref=100, markers=True)
        for _ in range(80):
            sender.add_fpdu(model.ddp_untagged(3, 0, 0, 0, bytes(484)))
        stream = bytes(sender.stream)
        # A drop ending 300 bytes into an FPDU finds its first marker in the next FPDU; one ending 50 bytes in
        # meets a marker that points before the held bytes, which is released.
        for into, replayed in ((300, [1, 1, 0]), (50, [1, 0, 0])):
            drop_end = 512 * 60 + into
            frames = [register_frame(3, model.FLAG_MARKERS, 0, marker_ref=100), segment_frame(0, stream[:1024]),
                      segment_frame(drop_end - 700, stream[drop_end - 700:drop_end]),
                      segment_frame(drop_end, stream[drop_end:drop_end + 1460]),
                      segment_frame(drop_end + 1460, stream[drop_end + 1460:drop_end + 2920])]
            result = run_frames(frames, gaps=[0, 0, 0, 40, 400])
            records = fpdu_records(result)
            ends = [record["end_seq"] for record in records]
            self.assertEqual(ends[:2], [512, 1024])
            self.assertEqual(ends[2:], list(range(512 * 62, drop_end + 2921, 512)))
            self.assertEqual([record["replayed"] for record in records][2:5], replayed)
            for record in records[2:]:
                self.assertEqual(record["timestamp"], 0x1004 if record["end_seq"] > drop_end + 1460 else 0x1003)
            self.assertEqual(result.counters[model.COUNTER["resyncs"]], 1)

    def stream_with_markers(self):
        sender = model.MpaSender(0, marker_ref=100, markers=True)
        for _ in range(80):
            sender.add_fpdu(model.ddp_untagged(3, 0, 0, 0, bytes(484)))
        return bytes(sender.stream)

    def test_segment_before_the_hunt_is_not_held(self):
        # The drop ends at the FPDU start 512 * 60. The 64 bytes right behind it come before the hunt starts and
        # are not held, so the markers at 512 * 60 + 100 and 512 * 61 + 100, which name 512 * 60 and 512 * 61,
        # are first a start before the held bytes and then a held start.
        stream = self.stream_with_markers()
        drop_end = 512 * 60
        for gap, first_end in ((0, 512 * 62), (40, 512 * 61)):
            frames = [register_frame(3, model.FLAG_MARKERS, 0, marker_ref=100), segment_frame(0, stream[:1024]),
                      segment_frame(drop_end - 8, stream[drop_end - 8:drop_end]),
                      segment_frame(drop_end, stream[drop_end:drop_end + 64]),
                      segment_frame(drop_end + 64, stream[drop_end + 64:drop_end + 1464])]
            result = run_frames(frames, gaps=[0, 0, 0, gap, 40])
            ends = [record["end_seq"] for record in fpdu_records(result)]
            self.assertEqual(ends[2], first_end)
        with self.assertRaises(model.AmbiguousTiming):
            run_frames(frames, gaps=[0, 0, 0, 10, 40])

    def test_hole_filled_while_hunting(self):
        # X is stored ahead of rcv_nxt while hunting and A fills the hole, so the hunt holds both. The marker at
        # 512 * 61 + 100 comes only in B, and the FPDUs replayed from its start carry B's timestamp.
        stream = self.stream_with_markers()
        drop_end = 512 * 60 + 300
        frames = [register_frame(3, model.FLAG_MARKERS, 0, marker_ref=100), segment_frame(0, stream[:1024]),
                  segment_frame(drop_end - 700, stream[drop_end - 700:drop_end]),
                  segment_frame(drop_end + 100, stream[drop_end + 100:drop_end + 200]),
                  segment_frame(drop_end, stream[drop_end:drop_end + 100]),
                  segment_frame(drop_end + 200, stream[drop_end + 200:drop_end + 1460])]
        result = run_frames(frames, gaps=[0, 0, 0, 40, 0, 0])
        records = fpdu_records(result)
        self.assertEqual([record["end_seq"] for record in records], [512, 1024, 512 * 62, 512 * 63])
        self.assertEqual([record["timestamp"] for record in records[2:]], [0x1005, 0x1005])
        self.assertEqual([record["replayed"] for record in records[2:]], [1, 1])

    def test_hunt_without_a_block(self):
        # Eight connections hold every block, so the hunting rows are framed and not held, and no marker in them
        # synchronizes the connection.
        stream = self.stream_with_markers()
        frames = []
        for index in range(8):
            base = 0x10000 * (index + 1)
            frames.append(register_frame(10 + index, model.FLAG_CRC, base, source_port=100 + index))
            frames.append(segment_frame(base + 100, bytes(200), source_port=100 + index))
        frames += [register_frame(3, model.FLAG_MARKERS, 0, marker_ref=100), segment_frame(0, stream[:1024]),
                   segment_frame(512 * 60 - 700, stream[512 * 60 - 700:512 * 60 + 300]),
                   segment_frame(512 * 60 + 300, stream[512 * 60 + 300:512 * 60 + 1760])]
        result = run_frames(frames, gaps=[0] * 19 + [40])
        self.assertEqual([record["end_seq"] for record in fpdu_records(result)], [512, 1024])
        self.assertEqual(result.counters[model.COUNTER["segments_stored"]], 8)
        self.assertEqual(result.counters[model.COUNTER["segments_in_order"]], 2)
        self.assertEqual(result.connections[3].hunt_first, 512 * 60 + 1760)


class Cases(unittest.TestCase):
    def test_every_record_is_a_built_fpdu(self):
        import generate
        for name, build in generate.CASES.items():
            with self.subTest(case=name):
                generate.Flow.created = []
                case, _ = build()
                built = {}
                for flow in generate.Flow.created:
                    for sender in flow.senders:
                        for end, length, corrupt in sender.built:
                            built.setdefault(flow.index, {})[end] = (length, corrupt)
                _, records = case.run_model()
                seen = set()
                for value in records:
                    if value >> 124 != model.REC_FPDU:
                        continue
                    record = model.record_fields(value)
                    key = (record["connection"], record["end_seq"])
                    self.assertNotIn(key, seen)
                    seen.add(key)
                    length, corrupt = built[record["connection"]][record["end_seq"]]
                    self.assertEqual(record["ulpdu_length"], length)
                    if record["crc_checked"]:
                        self.assertEqual(record["crc_correct"], int(not corrupt))


if __name__ == "__main__":
    unittest.main()
