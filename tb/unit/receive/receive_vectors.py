#!/usr/bin/env python3
"""Port streams and expected codewords for the receive-side testbench."""

import argparse
import random

BURST_DELIMITER = 0x6BF8D812D858E4AB
END_DELIMITER = 0x4BE64B7E9C522D06
TIME_ORIGIN = 0x1000
TIME_LOAD_STEP = 0x30000000
NO_LOAD = 0x7FFFFFFF
WORD_RATE = 9          # cycles per word of one port
RECORD_BITS = 2400

# GF(2^8), primitive polynomial 0x11D
EXP = [0] * 512
LOG = [0] * 256
value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= 0x11D
for power in range(255, 512):
    EXP[power] = EXP[power - 255]


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def generator():
    poly = [1]
    for i in range(32):
        root = EXP[i]
        result = [0] * (len(poly) + 1)
        for j, coefficient in enumerate(poly):
            result[j] ^= coefficient
            result[j + 1] ^= multiply(coefficient, root)
        poly = result
    return poly


GENERATOR = generator()


def parity(message):
    """Systematic RS(255,223): message symbols in time order, first highest power."""
    remainder = [0] * 32
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for j in range(32):
                remainder[j] ^= multiply(feedback, GENERATOR[j + 1])
    return remainder


def syndromes(codeword):
    result = []
    for i in range(32):
        point = EXP[i]
        total = 0
        for symbol in codeword:
            total = multiply(total, point) ^ symbol
        result.append(total)
    return result


def bits_of(value, width):
    return [(value >> n) & 1 for n in range(width)]


def symbols_of(bits):
    return [sum(bits[8 * k + m] << m for m in range(8)) for k in range(len(bits) // 8)]


def delimiter_block(rng, payload, errors):
    """A delimiter with so many bit errors (within the accepting distance)."""
    bits = [1, 0] + bits_of(payload, 64)
    for position in rng.sample(range(66), errors):
        bits[position] ^= 1
    return bits


class Burst:
    """One burst: data blocks of each codeword, encoded, as line bits."""

    def __init__(self, rng, codewords, last_blocks, errors, hints):
        self.bits = []
        self.codewords = []
        for index in range(codewords):
            blocks = last_blocks if index == codewords - 1 else 27
            self.add_codeword(rng, blocks, errors[index], hints[index])

    def add_codeword(self, rng, data_blocks, error_count, hint_blocks):
        sent = []
        for block in range(data_blocks):
            control = rng.random() < 0.1
            header = [1, 0] if control else [0, 1]
            sent.append(header + [rng.getrandbits(1) for _ in range(64)])
        payload = []
        for block in sent:
            payload += [block[1]] + block[2:]
        payload += [0] * (1784 - len(payload))
        message = symbols_of(payload)
        check = parity(message)
        parity_blocks = []
        for q in range(4):
            header = [0, 0] if q in (0, 3) else [1, 1]
            body = []
            for s in range(8):
                body += bits_of(check[8 * q + s], 8)
            parity_blocks.append(header + body)
        line = [list(block) for block in sent + parity_blocks]

        # received: erasure hints then symbol errors on the line bits
        hinted = sorted(rng.sample(range(data_blocks), min(hint_blocks, data_blocks)))
        for block in hinted:
            line[block][0], line[block][1] = ([0, 0], [1, 1])[rng.getrandbits(1)]
        error_positions = rng.sample(range(len(line) * 8), error_count)
        for position in error_positions:
            block, byte = divmod(position, 8)
            for m in range(8):
                if rng.random() < 0.5:
                    line[block][2 + 8 * byte + m] ^= 1
        received = []
        for block in line[:data_blocks]:
            received += [block[1]] + block[2:]
        received += [0] * (1792 - len(received))
        received_symbols = symbols_of(received)[:223]
        received_parity = []
        for block in line[data_blocks:]:
            received_parity += symbols_of(block[2:])
        self.codewords.append({
            "bit_start": len(self.bits),
            "blocks": data_blocks,
            "syndromes": syndromes(received_symbols + received_parity),
            "erasures": [(65 * b) // 8 for b in hinted],
            "payload": [sum(received[64 * j + n] << n for n in range(64)) for j in range(28)],
        })
        for block in line:
            self.bits += block
        self.codewords[-1]["bit_end"] = len(self.bits)


def port_stream(rng, port, plan):
    """Idle bits, bursts at given delimiter offsets, and the words they make."""
    bits = [rng.getrandbits(1) for _ in range(plan["lead"])]
    records = []
    for burst_plan in plan["bursts"]:
        bits += [rng.getrandbits(1) for _ in range(burst_plan["gap"])]
        delimiter_start = len(bits)
        bits += delimiter_block(rng, BURST_DELIMITER, burst_plan.get("burst_errors", 0))
        burst = Burst(rng, burst_plan["codewords"], burst_plan["last_blocks"],
                      burst_plan["errors"], burst_plan["hints"])
        base = len(bits)
        bits += burst.bits
        ended = burst_plan.get("end", True)
        if ended:
            bits += delimiter_block(rng, END_DELIMITER, burst_plan.get("end_errors", 0))
        for index, codeword in enumerate(burst.codewords):
            codeword["port"] = port
            codeword["bit_start"] += base
            codeword["bit_end"] += base
            codeword["sop"] = index == 0
            codeword["delimiter_word"] = delimiter_start // 64
            codeword["last"] = index == len(burst.codewords) - 1
            codeword["kind"] = 1 if codeword["blocks"] < 27 else 0
            records.append(codeword)
        if not ended:
            cut = burst_plan.get("cut_blocks")
            if cut is not None:
                # the port's tail ends inside the next codeword
                extra = Burst(rng, 1, 27, [0], [0])
                # the tail ends at a word boundary inside block cut
                keep = 66 * cut + (-(len(bits) + 66 * cut)) % 64
                payload = list(extra.codewords[0]["payload"])
                payload[cut] &= (1 << cut) - 1
                records.append({
                    "port": port,
                    "bit_start": len(bits),
                    "bit_end": len(bits) + keep,
                    "blocks": cut,
                    "syndromes": [0] * 32,
                    "erasures": [],
                    "payload": payload,
                    "sop": False,
                    "delimiter_word": delimiter_start // 64,
                    "last": True,
                    "kind": 2,
                    "cut_bits": keep,
                })
                records[-2]["last"] = False
                bits += extra.bits[:keep]
            bits += [0] * ((-len(bits)) % 64)
            plan["tail_end_word"] = len(bits) // 64
            break
    bits += [rng.getrandbits(1) for _ in range(plan.get("trail", 200))]
    bits += [0] * ((-len(bits)) % 64)
    words = [sum(bits[64 * w + n] << n for n in range(64)) for w in range(len(bits) // 64)]
    if "tail_end_word" in plan:
        words = words[:plan["tail_end_word"]]
    for record in records:
        record["last_word"] = (record["bit_end"] - 1) // 64
        record["end_word"] = record["last_word"]
        if record["kind"] == 1:
            # a shortened codeword closes at its end delimiter
            record["end_word"] = (record["bit_end"] + 65) // 64
    return words, records


def pack(record, close_word, load_word):
    value = record["port"]
    value |= record["end_word"] << 3
    value |= record["kind"] << 16
    value |= record["blocks"] << 18
    value |= len(record["erasures"]) << 23
    value |= int(record["sop"]) << 28
    truth = TIME_ORIGIN + (record["delimiter_word"] * 25) // 64
    if record["delimiter_word"] >= load_word:
        truth += TIME_LOAD_STEP
    value |= truth << 29
    late = record["kind"] == 2 or record["last_word"] >= close_word
    value |= int(late) << 61
    value |= int(record["last"]) << 62
    value |= int(not any(record["syndromes"]) and record["kind"] != 2) << 63
    for i, s in enumerate(record["syndromes"]):
        value |= s << (64 + 8 * i)
    for j, word in enumerate(record["payload"]):
        value |= word << (320 + 64 * j)
    for n, position in enumerate(record["erasures"]):
        value |= position << (2112 + 8 * n)
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    # Two ports, and port 1's stream padded so that its last slot holds this
    # many words, while port 0 runs on: the short slot lies between two slots
    # of port 0.
    parser.add_argument("--last-slot", type=int, default=0)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    plans = []
    for port in range(8):
        bursts = []
        count = 9
        for index in range(count):
            codewords = rng.choice([1, 1, 2])
            last = rng.choice([27, 27, rng.randint(1, 26)])
            bursts.append({
                "gap": rng.randint(64, 300),
                "codewords": codewords,
                "last_blocks": last,
                "errors": [rng.choice([0, 0, rng.randint(1, 16)]) for _ in range(codewords)],
                "hints": [rng.choice([0, 0, rng.randint(1, 9)]) for _ in range(codewords)],
                "burst_errors": rng.choice([0, 0, rng.randint(1, 6)]),
                "end_errors": rng.choice([0, 0, rng.randint(1, 3)]),
            })
        # one-block to three-block bursts back to back, so that shortened
        # codewords of all ports end close together
        for _ in range(4):
            bursts.insert(4, {
                "gap": rng.randint(0, 8),
                "codewords": 1,
                "last_blocks": rng.randint(1, 3),
                "errors": [rng.choice([0, rng.randint(1, 8)])],
                "hints": [rng.choice([0, 1])],
            })
        plan = {"lead": rng.randint(0, 300), "bursts": bursts}
        plans.append(plan)

    if arguments.last_slot:
        plans[1]["bursts"] = plans[1]["bursts"][:2]

    # fixed cases: shortened at both ends of the range, a missing end delimiter,
    # a codeword cut by the tail's end
    plans[0]["bursts"][0].update({"codewords": 2, "last_blocks": 1, "errors": [0, 0], "hints": [0, 0]})
    plans[1]["bursts"][0].update({"codewords": 1, "last_blocks": 26, "errors": [0], "hints": [2]})
    plans[2]["bursts"][-1].update({"end": False, "last_blocks": 27})
    plans[3]["bursts"][-1].update({"end": False, "cut_blocks": 12, "codewords": 1, "last_blocks": 27,
                                   "errors": [0], "hints": [0]})
    for k, port in zip((23, 24, 25), (4, 5, 6)):
        plans[port]["bursts"][0].update({"codewords": 1, "last_blocks": k, "errors": [3], "hints": [1]})

    # delimiter at every bit offset across the ports' bursts
    offsets = list(range(66))
    rng.shuffle(offsets)
    for plan in plans:
        for burst in plan["bursts"]:
            burst["offset"] = offsets.pop() if offsets else rng.randint(0, 65)

    streams = []
    records = []
    for port, plan in enumerate(plans):
        words, port_records = port_stream_with_offsets(rng, port, plan)
        if arguments.last_slot and port >= 2:
            words, port_records = [], []
            plan["close_word"] = 0
        streams.append(words)
        records += port_records
    if arguments.last_slot:
        padding = (arguments.last_slot - len(streams[1])) % 32
        streams[1] += [0] * padding
        streams[0] += [0] * max(0, len(streams[1]) + 96 - len(streams[0]))

    # A time load inside a slot on every port but the last, up to two words
    # before or after a burst delimiter. Slots start at multiples of 32
    # words, and the load never falls at a slot's start, where a delimiter
    # in the slot before would take the new era's time.
    for port, words in enumerate(streams):
        plans[port]["load_word"] = NO_LOAD
        starts = [r["delimiter_word"] for r in records if r["port"] == port and r["sop"]]
        if port < 7 and starts:
            load = max(1, rng.choice(starts) + rng.randint(-2, 2))
            if load % 32 == 0:
                load += 1
            plans[port]["load_word"] = load

    with open(arguments.out + "/words.hex", "w") as handle:
        for words in streams:
            for word in words:
                handle.write("%016x\n" % word)
    with open(arguments.out + "/ports.hex", "w") as handle:
        base = 0
        for port, words in enumerate(streams):
            close_word = plans[port]["close_word"]
            handle.write("%08x%08x%08x%08x\n" % (base, len(words), close_word, plans[port]["load_word"]))
            base += len(words)
    order = sorted(records, key=lambda r: (r["port"], r["end_word"]))
    with open(arguments.out + "/expect.hex", "w") as handle:
        for record in order:
            close_word = plans[record["port"]]["close_word"]
            handle.write("%0600x\n" % pack(record, close_word, plans[record["port"]]["load_word"]))
    print("%d words, %d codewords" % (sum(len(s) for s in streams), len(order)))


def port_stream_with_offsets(rng, port, plan):
    # gaps are set so that each burst delimiter starts at its planned bit offset
    stream_rng = random.Random(rng.random())
    trial = dict(plan)
    trial_bursts = [dict(b) for b in plan["bursts"]]
    trial["bursts"] = trial_bursts
    position = trial["lead"]
    for burst in trial_bursts:
        position += burst["gap"]
        shift = (burst["offset"] - position) % 64
        burst["gap"] += shift
        position += shift
        length = 66 + 66 * (31 * (burst["codewords"] - 1) + burst["last_blocks"] + 4)
        if burst.get("end", True):
            length += 66
        position += length
    words, records = port_stream(stream_rng, port, trial)
    plan.update(trial)
    # the grant closes a little before the stream's end on odd ports
    last_words = [r["last_word"] for r in records]
    plan["close_word"] = len(words) - 3 if port % 2 else len(words) + 100
    if port == 7 and last_words:
        plan["close_word"] = last_words[-1]
    return words, records


if __name__ == "__main__":
    main()
