import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

USERS = 8
CLUSTERS = 4
GROUPS = 12
GRAM_WORDS = 192
ENTRY_BITS = 12
PARTIAL_BITS = 28
RING_BITS = 30
DIAGONAL_BITS = 14
Y_SHIFT = 10
RECIPROCAL_SHIFT = 25
RECIPROCAL_MAX = 65535
WEIGHT_MAX = 65535
LLR_LIMIT = 127
HALF_SPACING = (362, 162, 79, 39)
COUNTER_MAX = 0xFFFF

KIND_CORRUPT = 0
KIND_GRAM = 1
KIND_MF_LOW = 2
KIND_MF_HIGH = 3

USER_RESET = 0x4000
RE_COUNT_RESET = 8064


class ContractError(Exception):
    pass


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def check_width(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ContractError(f"{name} {value} exceeds {bits} bits")
    return value


# complex entries

def pack_entry(entry):
    return (entry[0] & 0xFFF) | ((entry[1] & 0xFFF) << 12)


def unpack_entry(word):
    return signed(word, 12), signed(word >> 12, 12)


def pack_payload(entries):
    payload = 0
    for position, entry in enumerate(entries):
        payload |= pack_entry(entry) << (24 * position)
    return payload


def unpack_payload(payload):
    return [unpack_entry(payload >> (24 * position)) for position in range(4)]


def quantize_entry(value, scale):
    return (saturate(round(value.real * scale), ENTRY_BITS),
            saturate(round(value.imag * scale), ENTRY_BITS))


# arithmetic

def local_partial(y, row, estimates, user):
    real = y[0] << Y_SHIFT
    imag = y[1] << Y_SHIFT
    for column in range(USERS):
        if column == user:
            continue
        gram = row[column]
        estimate = estimates[column]
        real -= gram[0] * estimate[0] - gram[1] * estimate[1]
        imag -= gram[0] * estimate[1] + gram[1] * estimate[0]
    return (check_width(real, PARTIAL_BITS, "partial sum"),
            check_width(imag, PARTIAL_BITS, "partial sum"))


def ring_sum(partials):
    real = sum(partial[0] for partial in partials)
    imag = sum(partial[1] for partial in partials)
    return (check_width(real, RING_BITS, "ring sum"),
            check_width(imag, RING_BITS, "ring sum"))


def diagonal_sum(diagonals):
    total = sum(entry[0] for entry in diagonals)
    return check_width(total, DIAGONAL_BITS, "diagonal sum")


def reciprocal(diagonal):
    if diagonal <= 0:
        return RECIPROCAL_MAX
    return min(RECIPROCAL_MAX, (1 << RECIPROCAL_SHIFT) // diagonal)


def sinr_term(diagonal):
    return max(diagonal, 0)


def finalize(ring, recip):
    half = 1 << (RECIPROCAL_SHIFT - 1)
    return tuple(saturate((part * recip + half) >> RECIPROCAL_SHIFT, ENTRY_BITS)
                 for part in ring)


def slot_tables(grams):
    diagonals = [diagonal_sum([grams[cluster][user][user] for cluster in range(CLUSTERS)])
                 for user in range(USERS)]
    return [reciprocal(value) for value in diagonals], [sinr_term(value) for value in diagonals]


def gauss_seidel(grams, ys):
    """Runs the 16 steps of one RE. grams[c][u][j] and ys[c][u] are (I, Q)
    entries of cluster c. Returns the estimate of every step in step order,
    so the last eight are the final estimates of users 0 to 7."""
    reciprocals, _ = slot_tables(grams)
    estimates = [(0, 0)] * USERS
    steps = []
    for sweep in range(2):
        for user in range(USERS):
            partials = [local_partial(ys[cluster][user], grams[cluster][user], estimates, user)
                        for cluster in range(CLUSTERS)]
            estimates[user] = finalize(ring_sum(partials), reciprocals[user])
            steps.append(estimates[user])
    return steps


# llrs

def distances(value, order, spacing=None):
    if spacing is None:
        spacing = HALF_SPACING[order]
    magnitude = abs(value)
    if order == 0:
        return [value]
    if order == 1:
        return [value, 2 * spacing - magnitude]
    if order == 2:
        return [value, 4 * spacing - magnitude, 2 * spacing - abs(magnitude - 4 * spacing)]
    outer = abs(magnitude - 8 * spacing)
    return [value, 8 * spacing - magnitude, 4 * spacing - outer, 2 * spacing - abs(outer - 4 * spacing)]


def llr_weight(sinr, scale):
    return min(WEIGHT_MAX, (sinr * scale) >> 6)


def llrs(estimate, order, sinr, scale):
    weight = llr_weight(sinr, scale)
    values = [0] * 8
    for part in range(2):
        for bit, distance in enumerate(distances(estimate[part], order)):
            product = (distance * weight + (1 << 15)) >> 16
            values[2 * bit + part] = max(-LLR_LIMIT, min(LLR_LIMIT, product))
    return values


def pack_llr_beat(tag, user, values, erasure=False):
    beat = 0
    for position, value in enumerate(values):
        beat |= (value & 0xFF) << (8 * position)
    beat |= tag << 64
    beat |= user << 78
    beat |= int(erasure) << 81
    beat |= int(user == USERS - 1) << 82
    return beat


def unpack_llr_beat(beat):
    values = [signed(beat >> (8 * position), 8) for position in range(8)]
    return {
        "values": values,
        "tag": (beat >> 64) & 0x3FFF,
        "user": (beat >> 78) & 0x7,
        "erasure": (beat >> 81) & 1,
        "last": (beat >> 82) & 1,
    }


# link beats

def gram_address(group, user, half):
    return 16 * group + 2 * user + half


def gram_words(rows, group):
    words = {}
    for user in range(USERS):
        for half in range(2):
            words[gram_address(group, user, half)] = pack_payload(rows[user][4 * half:4 * half + 4])
    return words


def gram_beat(slot_bit, address, payload, reserved=0):
    index = (slot_bit << 13) | address
    return (KIND_GRAM << 126) | (index << 112) | (reserved << 96) | payload


def matched_filter_beats(tag, group, entries):
    low = (KIND_MF_LOW << 126) | (tag << 112) | (group << 96) | pack_payload(entries[:4])
    high = (KIND_MF_HIGH << 126) | (tag << 112) | pack_payload(entries[4:])
    return low, high


def re_tag(slot_bit, number):
    return (slot_bit << 13) | number


def beat_fields(beat):
    return (beat >> 126) & 0x3, (beat >> 112) & 0x3FFF, (beat >> 96) & 0xFFFF, beat & ((1 << 96) - 1)


def rows_from_words(words, group):
    rows = []
    for user in range(USERS):
        low = unpack_payload(words[gram_address(group, user, 0)])
        high = unpack_payload(words[gram_address(group, user, 1)])
        rows.append(low + high)
    return rows


# registers

def user_address(bank, user):
    return 0x100 + 0x80 * bank + 4 * user


def re_count_address(bank):
    return 0x140 + 0x80 * bank


def commit_address(bank):
    return 0x144 + 0x80 * bank


@dataclass
class BankConfig:
    orders: list = field(default_factory=lambda: [USER_RESET & 0x3] * USERS)
    scales: list = field(default_factory=lambda: [(USER_RESET >> 8) & 0xFF] * USERS)
    re_count: int = RE_COUNT_RESET


def committed_configs(writes):
    """Turns the register writes into the configurations that each bank commits,
    in order. A write to a bank waits until the bank is uncommitted, so every
    commit serves the next slot that uses the bank."""
    shadow = [BankConfig(), BankConfig()]
    commits = [[], []]
    for address, data in writes:
        for bank in range(2):
            if user_address(bank, 0) <= address <= user_address(bank, USERS - 1) and address % 4 == 0:
                user = (address - user_address(bank, 0)) // 4
                shadow[bank].orders[user] = data & 0x3
                shadow[bank].scales[user] = (data >> 8) & 0xFF
            elif address == re_count_address(bank):
                shadow[bank].re_count = data & 0x1FFF
            elif address == commit_address(bank) and data & 1:
                config = shadow[bank]
                commits[bank].append(BankConfig(list(config.orders), list(config.scales), config.re_count))
    return commits


# stream-level behaviour

@dataclass
class Segment:
    slot_bit: int
    gram: dict
    gram_complete: bool
    re_count: int
    words: dict = field(default_factory=dict)
    lost: set = field(default_factory=set)
    last: int = -1

    def resolved(self):
        return not self.gram_complete or self.last >= self.re_count - 1

    def skip_to(self, number):
        for skipped in range(self.last + 1, min(number, self.re_count)):
            self.lost.add(skipped)


class LinkReceiver:
    def __init__(self, link, configs):
        self.link = link
        self.configs = configs
        self.synced = False
        self.sync_bit = 0
        self.corrupt = 0
        self.discard = 0
        self.stale = 0
        self.pending = None
        self.collecting = [{}, {}]
        self.segments = []

    def current(self):
        return self.segments[-1] if self.segments else None

    def slot_config(self, slot_bit):
        uses = sum(1 for segment in self.segments if segment.slot_bit == slot_bit)
        commits = self.configs[slot_bit]
        return commits[uses] if uses < len(commits) else None

    def receive(self, beat):
        kind, index, reserved, payload = beat_fields(beat)
        if not self.synced:
            if kind == KIND_GRAM and index & 0x1FFF == 0:
                self.synced = True
                self.sync_bit = index >> 13
            else:
                self.discard += 1
                return
        if kind == KIND_CORRUPT:
            self.corrupt += 1
        elif kind == KIND_GRAM:
            self.gram_word(index, payload)
        else:
            self.matched_filter(kind, index, reserved, payload)

    def gram_word(self, index, payload):
        slot_bit = index >> 13
        address = index & 0xFF
        if address >= GRAM_WORDS or (index >> 8) & 0x1F:
            self.corrupt += 1
            return
        segment = self.current()
        if segment is not None and segment.slot_bit == slot_bit and not segment.resolved():
            raise ContractError(f"link {self.link}: Gram beat for bank {slot_bit} is held "
                                "behind words of the slot that must drain first")
        if len(self.collecting[slot_bit]) == GRAM_WORDS:
            raise ContractError(f"link {self.link}: Gram beat for bank {slot_bit} is held "
                                "behind a slot that this link has not yet sent words of")
        self.collecting[slot_bit][address] = payload

    def start_segment(self, slot_bit):
        segment = self.current()
        if segment is not None:
            segment.skip_to(segment.re_count)
        config = self.slot_config(slot_bit)
        re_count = config.re_count if config is not None else RE_COUNT_RESET
        gram = self.collecting[slot_bit]
        self.collecting[slot_bit] = {}
        self.segments.append(Segment(slot_bit, gram, len(gram) == GRAM_WORDS, re_count))

    def matched_filter(self, kind, tag, reserved, payload):
        slot_bit = tag >> 13
        segment = self.current()
        if self.collecting[slot_bit]:
            self.pending = None
            following = self.sync_bit if segment is None else 1 - segment.slot_bit
            if following != slot_bit:
                self.start_segment(following)
            self.start_segment(slot_bit)
            segment = self.current()
        elif segment is None or segment.slot_bit != slot_bit:
            self.discard += 1
            return
        if not segment.gram_complete:
            return
        if kind == KIND_MF_LOW:
            self.pending = (tag, reserved & 0xF, payload)
            return
        if self.pending is None or self.pending[0] != tag:
            self.pending = None
            return
        _, group, low = self.pending
        self.pending = None
        number = tag & 0x1FFF
        if number <= segment.last:
            self.stale += 1
            return
        segment.skip_to(number)
        segment.last = number
        if number < segment.re_count:
            segment.words[number] = (group, unpack_payload(low) + unpack_payload(payload))


@dataclass
class Result:
    beats: list = field(default_factory=list)
    erased: list = field(default_factory=list)
    pending: list = field(default_factory=list)
    slots: int = 0
    res: int = 0
    lost_re: int = 0
    lost_slot: int = 0
    corrupt: list = field(default_factory=lambda: [0] * CLUSTERS)
    discard: list = field(default_factory=lambda: [0] * CLUSTERS)
    stale: list = field(default_factory=lambda: [0] * CLUSTERS)


def erasure_beats(tag):
    return [pack_llr_beat(tag, user, [0] * 8, erasure=True) for user in range(USERS)]


def run_block(links, writes):
    """Expected LLR beats and counters of the block, from reset, for the beats
    of the four links (each in sending order) and the register writes."""
    configs = committed_configs(writes)
    receivers = [LinkReceiver(link, configs) for link in range(CLUSTERS)]
    for receiver, beats in zip(receivers, links):
        for beat in beats:
            receiver.receive(beat)

    result = Result()
    result.corrupt = [min(COUNTER_MAX, receiver.corrupt) for receiver in receivers]
    result.discard = [min(COUNTER_MAX, receiver.discard) for receiver in receivers]
    result.stale = [min(COUNTER_MAX, receiver.stale) for receiver in receivers]

    first_bits = {receiver.segments[0].slot_bit for receiver in receivers if receiver.segments}
    if len(first_bits) > 1:
        raise ContractError("links start at different slots, the outcome depends on timing")
    slot_count = max((len(receiver.segments) for receiver in receivers), default=0)
    result.slots = slot_count

    for slot in range(slot_count):
        segments = [receiver.segments[slot] if slot < len(receiver.segments) else None
                    for receiver in receivers]
        present = [segment for segment in segments if segment is not None]
        slot_bit = present[0].slot_bit
        config = configs[slot_bit][slot // 2] if slot // 2 < len(configs[slot_bit]) else None
        if config is None:
            received = set().union(*(segment.words for segment in present))
            result.pending.extend((slot, number) for number in sorted(received))
            continue
        result.res += config.re_count

        if any(not segment.gram_complete for segment in present):
            result.lost_slot += 1
            for number in range(config.re_count):
                result.erased.append((slot, number))
                result.beats.extend(erasure_beats(re_tag(slot_bit, number)))
            continue

        tables = {}
        for number in range(config.re_count):
            tag = re_tag(slot_bit, number)
            if any(number in segment.lost for segment in present):
                result.erased.append((slot, number))
                result.beats.extend(erasure_beats(tag))
                continue
            if len(present) < CLUSTERS or any(number not in segment.words for segment in present):
                result.pending.append((slot, number))
                continue
            groups = {segment.words[number][0] for segment in segments}
            group = groups.pop()
            if groups or group >= GROUPS:
                result.erased.append((slot, number))
                result.beats.extend(erasure_beats(tag))
                continue
            if group not in tables:
                grams = [rows_from_words(segment.gram, group) for segment in segments]
                tables[group] = (grams, slot_tables(grams)[1])
            grams, sinrs = tables[group]
            ys = [segment.words[number][1] for segment in segments]
            finals = gauss_seidel(grams, ys)[USERS:]
            for user in range(USERS):
                values = llrs(finals[user], config.orders[user], sinrs[user], config.scales[user])
                result.beats.append(pack_llr_beat(tag, user, values))

    result.lost_re = min(COUNTER_MAX, len(result.erased))
    result.lost_slot = min(COUNTER_MAX, result.lost_slot)
    return result


# files

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def write_hex(path, values, bits):
    digits = (bits + 3) // 4
    Path(path).write_text("".join(f"{value:0{digits}x}\n" for value in values))


def read_case(directory):
    directory = Path(directory)
    meta = read_hex(directory / "meta.hex")
    links = [read_hex(directory / f"link{link}.hex")[:meta[1 + link]] for link in range(CLUSTERS)]
    writes = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(directory / "regs.hex")]
    return links, writes, meta


def meta_words(result, link_counts, writes_before_traffic):
    words = [max(link_counts)] + list(link_counts)
    words += [result.res, len(result.beats), result.slots, result.lost_re, result.lost_slot]
    words += result.corrupt + result.stale
    words.append(writes_before_traffic)
    return words


def main():
    parser = argparse.ArgumentParser(description="Runs the detector model on a case folder "
                                     "and compares the result with its expect.hex and meta.hex.")
    parser.add_argument("case", help="folder holding link0.hex to link3.hex, regs.hex and meta.hex")
    parser.add_argument("--output", help="write the model's LLR beats to this file")
    arguments = parser.parse_args()

    links, writes, meta = read_case(arguments.case)
    result = run_block(links, writes)
    if arguments.output:
        write_hex(arguments.output, result.beats, 96)

    print(f"slots {result.slots}, REs {result.res}, beats {len(result.beats)}, "
          f"LOST_RE {result.lost_re}, LOST_SLOT {result.lost_slot}")
    for link in range(CLUSTERS):
        print(f"link {link}: corrupt {result.corrupt[link]}, discarded {result.discard[link]}, "
              f"stale {result.stale[link]}")
    if result.pending:
        print(f"{len(result.pending)} REs never resolve, first {result.pending[0]}")

    failures = 0
    expected_path = Path(arguments.case) / "expect.hex"
    if expected_path.exists():
        expected = read_hex(expected_path)
        if expected != result.beats:
            failures += 1
            print(f"expect.hex differs from the model ({len(expected)} against {len(result.beats)} beats)")
    computed = meta_words(result, meta[1:5], meta[18])
    if computed[5:18] != meta[5:18]:
        failures += 1
        print(f"meta.hex words 5 to 17 differ: {meta[5:18]} against {computed[5:18]}")
    print("match" if failures == 0 and not result.pending else "MISMATCH")
    return 1 if failures or result.pending else 0


if __name__ == "__main__":
    sys.exit(main())
