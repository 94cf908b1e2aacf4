#!/usr/bin/env python3
"""Random capture frames for the frame parser and payload aligner, and their expected outputs."""

import argparse
import random
import sys
from pathlib import Path

COUNTERS = 18
CNT_FRAMES = 0
CNT_INGRESS_OVERFLOW = 1
CNT_SWEEP_DROPS = 2
CNT_OTHER_FRAMES = 3
CNT_BAD_FRAMES = 17
ETHERTYPE_CONFIG = 0x88B5


# FRAME BUILDING

def ethernet(rng, tags, ethertype):
    header = bytes(rng.randrange(256) for _ in range(12))
    for _ in range(tags):
        header += rng.choice([0x8100, 0x88A8]).to_bytes(2, "big") + rng.randrange(65536).to_bytes(2, "big")
    return header + ethertype.to_bytes(2, "big")


def tcp_header(rng, doff, seq, flags):
    header = rng.randrange(65536).to_bytes(2, "big") + rng.randrange(65536).to_bytes(2, "big")
    header += seq.to_bytes(4, "big") + rng.randrange(1 << 32).to_bytes(4, "big")
    header += bytes([(doff & 15) << 4, flags]) + bytes(rng.randrange(256) for _ in range(6))
    return header + bytes(rng.randrange(256) for _ in range(4 * max(doff, 5) - 20))


def payload_size(rng):
    return rng.choice([0, 1, 2, rng.randrange(1, 40), rng.randrange(1, 200), rng.randrange(1, 1500),
                       rng.randrange(1, 64)])


def data_frame(rng, case):
    """An Ethernet frame holding IPv4 or IPv6 and TCP; case picks the fault, if any."""
    tags = rng.randrange(3)
    ipv6 = rng.random() < 0.35
    doff = rng.randrange(5, 16) if rng.random() < 0.6 else 5
    if case == "doff":
        doff = rng.randrange(0, 5)
    flags = 0x18
    if case == "syn":
        flags |= 0x02
    if case == "rst":
        flags |= 0x04
    seq = rng.choice([rng.randrange(1 << 32), (1 << 32) - rng.randrange(1, 64)])
    payload = bytes(rng.randrange(256) for _ in range(payload_size(rng)))
    tcp = tcp_header(rng, doff, seq, flags)
    if ipv6:
        next_header = 17 if case == "protocol" else 6
        version = 0x40 if case == "version" else 0x60
        length = len(tcp) + len(payload)
        ip = bytes([version, 0, 0, 0]) + length.to_bytes(2, "big") + bytes([next_header, 64])
        ip += bytes(rng.randrange(256) for _ in range(32))
        ethertype = 0x86DD
    else:
        ihl = rng.randrange(5, 16) if rng.random() < 0.5 else 5
        if case == "ihl":
            ihl = rng.randrange(0, 5)
        protocol = 17 if case == "protocol" else 6
        version = 6 if case == "version" else 4
        fragment = 0
        if case == "fragment":
            fragment = rng.choice([0x2000, rng.randrange(1, 0x2000)])
        length = 4 * max(ihl, 5) + len(tcp) + len(payload)
        ip = bytes([(version << 4) | ihl, 0]) + length.to_bytes(2, "big") + bytes(2)
        ip += fragment.to_bytes(2, "big") + bytes([64, protocol]) + bytes(2)
        ip += bytes(rng.randrange(256) for _ in range(8 + 4 * max(ihl, 5) - 20))
        ethertype = 0x0800
    frame = ethernet(rng, tags, ethertype) + ip + tcp + payload
    if case == "long_ip":
        frame = frame[:len(frame) - rng.choice([1, 2, rng.randrange(1, min(len(payload), 200) + 2)])]
    elif case == "short":
        frame = frame[:rng.randrange(1, 14 + 4 * tags + len(ip) + len(tcp))]
    elif rng.random() < 0.4:
        frame += bytes(rng.randrange(256) for _ in range(rng.randrange(0, 70)))
    if len(frame) < 60 and case not in ("short", "long_ip") and rng.random() < 0.8:
        frame += bytes(60 - len(frame))
    return frame


def config_frame(rng):
    tags = rng.randrange(3)
    body = bytes(rng.randrange(256) for _ in range(50))
    frame = ethernet(rng, tags, ETHERTYPE_CONFIG) + body
    choice = rng.random()
    if choice < 0.15:
        frame = frame[:rng.randrange(14 + 4 * tags, len(frame))]
    elif choice < 0.3:
        frame = frame[:len(frame) - rng.randrange(0, 3)]
    elif choice < 0.6:
        frame += bytes(rng.randrange(0, 80))
    return frame


def other_frame(rng):
    tags = rng.randrange(3)
    ethertype = rng.choice([0x0806, 0x8100 if tags == 2 else 0x0806, 0x88CC, 0x9000])
    return ethernet(rng, tags, ethertype) + bytes(rng.randrange(256) for _ in range(rng.randrange(20, 300)))


# GOLDEN PARSER

def parse(frame, headers_only=False):
    """Classification and descriptor fields of a frame without error; headers_only ignores where the frame ends."""
    info = {"class": "other", "segment": None}
    length = len(frame)

    def at(i):
        return frame[i] if i < length else 0

    if length < 14:
        info["class"] = "bad"
        return info
    tags = 0
    if (at(12) << 8 | at(13)) in (0x8100, 0x88A8):
        tags = 2 if (at(16) << 8 | at(17)) in (0x8100, 0x88A8) else 1
    start = 14 + 4 * tags
    ethertype = at(start - 2) << 8 | at(start - 1)
    if length < start:
        info["class"] = "bad"
        return info
    if ethertype == ETHERTYPE_CONFIG:
        body = bytes(at(start + i) if start + i < length else 0 for i in range(50))
        info["class"] = "config"
        info["too_short"] = length < start + 50
        info["present"] = min(50, length - start)
        info["body"] = int.from_bytes(body, "big")
        return info
    if ethertype not in (0x0800, 0x86DD):
        return info
    ipv6 = ethertype == 0x86DD
    if ipv6:
        version_bad = at(start) >> 4 != 6
        ihl_short = False
        not_tcp = at(start + 6) != 6
        ip_length = at(start + 4) << 8 | at(start + 5)
        tcp_start = start + 40
        ip_end = start + 40 + ip_length
        tcp_fits = ip_length >= 20
    else:
        version_bad = at(start) >> 4 != 4
        ihl = at(start) & 15
        ihl_short = ihl < 5
        fragment = (at(start + 6) & 0x3F) << 8 | at(start + 7)
        not_tcp = fragment != 0 or at(start + 9) != 6
        ip_length = at(start + 2) << 8 | at(start + 3)
        tcp_start = start + 4 * ihl
        ip_end = start + ip_length
        tcp_fits = ip_length - 4 * ihl >= 20
    if version_bad or ihl_short or length < tcp_start:
        info["class"] = "bad"
        return info
    if not_tcp:
        return info
    info["class"] = "tcp"
    if not tcp_fits or (ip_end > length and not headers_only):
        info["class"] = "bad"
        return info
    doff = at(tcp_start + 12) >> 4
    payload_offset = tcp_start + 4 * doff
    if doff < 5 or payload_offset > ip_end:
        info["class"] = "bad"
        return info
    flags = at(tcp_start + 13)
    if ip_end > payload_offset and not flags & 0x06:
        tuple_bytes = bytes([6 if ipv6 else 4])
        if ipv6:
            tuple_bytes += bytes(frame[start + 8:start + 40])
        else:
            tuple_bytes += bytes(12) + bytes(frame[start + 12:start + 16]) + bytes(12) + bytes(frame[start + 16:start + 20])
        tuple_bytes += bytes(frame[tcp_start:tcp_start + 4])
        info["segment"] = {
            "seq": int.from_bytes(frame[tcp_start + 4:tcp_start + 8], "big"),
            "offset": payload_offset,
            "end": ip_end,
            "body": int.from_bytes(tuple_bytes + bytes(13), "big"),
        }
    return info


def segment_header(frame):
    """Descriptor fields from the headers alone, used to judge a frame that is cut or aborted."""
    info = parse(frame + bytes(200), headers_only=True)
    if info["class"] != "tcp":
        return None
    return info["segment"]


def payload_beats(frame, segment, fault_beat, keep):
    """Payload beats of a segment; a fault at fault_beat ends it there with keep bytes of that beat and the cut flag."""
    offset = segment["offset"]
    end = segment["end"]
    beats = []
    for index in range(offset // 32, (end - 1) // 32 + 1):
        first = offset % 32 if index == offset // 32 else 0
        last = (end - 1) % 32 + 1 if index == (end - 1) // 32 else 32
        data = bytearray(frame[32 * index:32 * index + 32].ljust(32, b"\0"))
        seq = (segment["seq"] + 32 * index + first - offset) & 0xFFFFFFFF
        cut = fault_beat is not None and index == fault_beat
        if cut:
            last = keep
        beats.append({"first": first, "end": last, "seq": seq, "sos": index == offset // 32,
                      "eos": index == (end - 1) // 32 or cut, "cut": cut, "data": bytes(data)})
        if cut:
            break
    return beats


def rows_of(beats):
    stream = []
    for beat in beats:
        stream += list(beat["data"][beat["first"]:beat["end"]])
    start = beats[0]["seq"]
    rows = []
    first_row = start >> 5
    last_row = ((start + len(stream) - 1) & 0xFFFFFFFF) >> 5
    count = (last_row - first_row) % (1 << 27) + 1 if stream else 0
    for number in range(count):
        rseq = (first_row + number) % (1 << 27)
        mask = 0
        data = bytearray(32)
        for lane in range(32):
            position = ((rseq << 5 | lane) - start) & 0xFFFFFFFF
            if position < len(stream):
                mask |= 1 << lane
                data[lane] = stream[position]
        rows.append({"rseq": rseq, "mask": mask, "sos": number == 0, "eos": number == count - 1,
                     "cut": False, "data": bytes(data)})

    # An empty cut beat whose stream ends on a row boundary still closes the segment, with a row of no bytes.
    tail = beats[-1]
    if tail["cut"] and tail["end"] == tail["first"] and (not stream or (start + len(stream)) % 32 == 0):
        if rows:
            rows[-1]["eos"] = False
        rows.append({"rseq": tail["seq"] >> 5, "mask": 0, "sos": not rows, "eos": True, "cut": True,
                     "data": bytes(32)})
    rows[-1]["cut"] = tail["cut"]
    return rows


# STIMULUS

def minimum_frames(rng, frames):
    """Back-to-back 64-byte IPv4 segments for the throughput and latency run."""
    items = []
    expected = {"desc": [], "beat": [], "row": [], "events": [0] * COUNTERS}
    for frame_seq in range(frames):
        payload = bytes(rng.randrange(256) for _ in range(10))
        seq = rng.randrange(1 << 32)
        ip = bytes([0x45, 0]) + (50).to_bytes(2, "big") + bytes(4) + bytes([64, 6]) + bytes(2)
        ip += bytes(rng.randrange(256) for _ in range(8))
        frame = ethernet(rng, 0, 0x0800) + ip + tcp_header(rng, 5, seq, 0x18) + payload
        stamp = rng.randrange(1 << 64)
        for index in range(2):
            tuser = stamp if index == 0 else 0
            items.append(("W", frame[32 * index:32 * index + 32], 32, index, 0, tuser, frame_seq, 0))
        expected["events"][CNT_FRAMES] += 1
        emit_segment(expected, frame_seq, stamp, frame, parse(frame)["segment"], None, 0)
    return items, expected


def generate(rng, frames):
    items = []
    expected = {"desc": [], "beat": [], "row": [], "events": [0] * COUNTERS}
    events = expected["events"]
    frame_seq = 0
    sweep_frames = rng.randrange(1, 5)
    for number in range(frames):
        roll = rng.random()
        if roll < 0.55:
            case = "good"
        elif roll < 0.75:
            case = rng.choice(["doff", "syn", "rst", "protocol", "version", "ihl", "fragment", "long_ip", "short"])
        elif roll < 0.85:
            case = "config"
        elif roll < 0.9:
            case = "other"
        else:
            case = rng.choice(["error", "cut", "abort"])
        if case == "config":
            frame = config_frame(rng)
        elif case == "other":
            frame = other_frame(rng)
        else:
            frame = data_frame(rng, case if case not in ("error", "cut", "abort") else "good")
        sweep = number < sweep_frames

        stamp = rng.randrange(1 << 64)
        beats = [frame[i:i + 32] for i in range(0, len(frame), 32)]
        ended = len(beats) - 1
        error = case in ("error", "cut")
        if case == "abort":
            ended = rng.randrange(0, len(beats))
            if ended == len(beats) - 1:
                case = "good"
                error = False
        if case == "cut":
            items.append(("O",))
            events[CNT_INGRESS_OVERFLOW] += 1
            if rng.random() < 0.2:
                continue
        if case == "error":
            ended = rng.randrange(0, len(beats))
        if case == "cut":
            if len(beats) < 2:
                case = "good"
                error = False
            else:
                ended = rng.randrange(1, len(beats))
        for index in range(ended + 1):
            data = beats[index]
            last = index == ended and case != "abort"
            nbytes = len(data) if index < len(beats) - 1 or not last else len(data)
            if last and error and index < len(beats) - 1:
                nbytes = 32
            if last and case == "cut":
                nbytes = 0
            raw = bytes(data) + bytes(rng.randrange(256) for _ in range(32 - len(data)))
            tuser = stamp if index == 0 else rng.randrange(1 << 64)
            items.append(("W", raw, nbytes, int(last), int(last and error), tuser, frame_seq, int(sweep)))
        if case == "abort":
            items.append(("A",))

        events[CNT_FRAMES] += 1
        if sweep:
            events[CNT_SWEEP_DROPS] += 1
            frame_seq = (frame_seq + 1) & 0xFFFF
            continue

        seen = b"".join(beats[:ended + 1])
        if case == "abort":
            segment = segment_header(seen)
            if segment is not None and segment["offset"] // 32 <= ended:
                emit_segment(expected, frame_seq, stamp, seen, segment, ended + 1, 0)
        elif error:
            if case == "error":
                events[CNT_BAD_FRAMES] += 1
            segment = segment_header(seen)
            if segment is not None and segment["offset"] // 32 < ended:
                emit_segment(expected, frame_seq, stamp, seen, segment, ended, 0)
        else:
            info = parse(frame)
            if info["class"] == "bad":
                events[CNT_BAD_FRAMES] += 1
                segment = segment_header(frame)
                if segment is not None and segment["offset"] // 32 < ended:
                    emit_segment(expected, frame_seq, stamp, frame, segment, ended, len(frame) - 32 * ended)
            elif info["class"] == "other":
                events[CNT_OTHER_FRAMES] += 1
            elif info["class"] == "config":
                expected["desc"].append((1, frame_seq, stamp, 0, info["present"], 0, int(info["too_short"]), info["body"]))
            elif info["segment"] is not None:
                emit_segment(expected, frame_seq, stamp, frame, info["segment"], None, 0)
        frame_seq = (frame_seq + 1) & 0xFFFF
    return items, expected


def emit_segment(expected, frame_seq, stamp, frame, segment, fault_beat, keep):
    length = segment["end"] - segment["offset"]
    expected["desc"].append((0, frame_seq, stamp, segment["seq"], length, segment["offset"], 0, segment["body"]))
    beats = payload_beats(frame, segment, fault_beat, keep)
    expected["beat"] += beats
    expected["row"] += rows_of(beats)


# FILES

def beat_line(beat):
    data = bytearray(32)
    for j in range(beat["first"], beat["end"]):
        data[j] = beat["data"][j]
    return f"{beat['first']} {beat['end']} {beat['seq']:08x} {int(beat['sos'])} {int(beat['eos'])} {int(beat['cut'])} {data[::-1].hex()}"


def row_line(row):
    data = bytearray(32)
    for j in range(32):
        if row["mask"] >> j & 1:
            data[j] = row["data"][j]
    return f"{row['rseq']:07x} {row['mask']:08x} {int(row['sos'])} {int(row['eos'])} {int(row['cut'])} {data[::-1].hex()}"


def desc_line(desc):
    kind, frame_seq, stamp, seq, length, offset, too_short, body = desc
    return f"{kind} {frame_seq:04x} {stamp:016x} {seq:08x} {length:04x} {offset:02x} {too_short} {body:0100x}"


def write_case(folder, items, expected):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "stimulus.txt", "w") as stimulus:
        for item in items:
            if item[0] == "W":
                _, raw, nbytes, last, error, tuser, frame_seq, sweep = item
                stimulus.write(f"W {raw[::-1].hex()} {nbytes} {last} {error} {tuser:016x} {frame_seq:04x} {sweep}\n")
            else:
                stimulus.write(f"{item[0]} 0 0 0 0 0 0 0\n")
    (folder / "expected_desc.txt").write_text("".join(desc_line(d) + "\n" for d in expected["desc"]))
    (folder / "expected_beat.txt").write_text("".join(beat_line(b) + "\n" for b in expected["beat"]))
    (folder / "expected_row.txt").write_text("".join(row_line(r) + "\n" for r in expected["row"]))
    (folder / "expected_events.txt").write_text("".join(f"{count}\n" for count in expected["events"]))


def masked(name, line):
    """Clears the data bytes that a beat or row does not carry."""
    fields = line.split()
    if name == "beat":
        data = bytearray(bytes.fromhex(fields[6])[::-1])
        first, end = int(fields[0]), int(fields[1])
        for j in range(32):
            if not first <= j < end:
                data[j] = 0
        fields[6] = data[::-1].hex()
    elif name == "row":
        data = bytearray(bytes.fromhex(fields[5])[::-1])
        mask = int(fields[1], 16)
        for j in range(32):
            if not mask >> j & 1:
                data[j] = 0
        fields[5] = data[::-1].hex()
    return " ".join(fields)


def compare(folder):
    failures = 0
    for name in ("desc", "beat", "row", "events"):
        expected = (folder / f"expected_{name}.txt").read_text().splitlines()
        observed = [masked(name, line) for line in (folder / f"observed_{name}.txt").read_text().splitlines()]
        for number, (want, got) in enumerate(zip(expected, observed)):
            if want != got:
                failures += 1
                if failures <= 10:
                    print(f"{name} {number}: expected {want}\n{' ' * len(name)} {number}: observed {got}")
        if len(expected) != len(observed):
            failures += 1
            print(f"{name}: expected {len(expected)} lines, observed {len(observed)}")
        else:
            print(f"{name}: {len(expected)} lines")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["generate", "compare"])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=2000)
    parser.add_argument("--minimum", action="store_true", help="64-byte frames only")
    args = parser.parse_args()
    if args.command == "generate":
        rng = random.Random(args.seed)
        if args.minimum:
            items, expected = minimum_frames(rng, args.frames)
        else:
            items, expected = generate(rng, args.frames)
        write_case(args.folder, items, expected)
        return 0
    failures = compare(args.folder)
    print("PASS" if failures == 0 else f"FAIL ({failures} mismatches)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
