#!/usr/bin/env python3
import argparse
import os
import random
import shutil

from sgw_model import (DESC_BASE, IMAGE_BASE, ROUTE_BASE, Engine, Header, InsertDesc, RouteEntry, RxDesc,
                       frame_beats, header_descriptor, route_key, route_slots, signal_bit_positions, signal_fits)

GENERATOR = "model/gen_cases.py"

# INFO WORD INDICES, shared with the testbench
INFO_SETUP, INFO_INGRESS, INFO_EGRESS, INFO_FRAMES, INFO_IMAGE, INFO_HISTORY, INFO_COUNTERS = range(7)
INFO_ENTRIES, INFO_EXTRACTS, INFO_INSERTS = 7, 8, 9
INFO_PARAM = 16

# SETUP PHASE CODES beyond the traffic phases
PHASE_LOOP = 0xF0       # written over and over during traffic
PHASE_SPARE = 0xE0      # spare words for the testbench's own values

# INGRESS FLAGS
FLAG_FIRST, FLAG_LAST, FLAG_MARK = 1, 2, 4

COUNTER_NAMES = ("frames_in", "frames_out", "drop_miss", "drop_malformed", "rx_range", "tx_range")


def list_address(base, index):
    return DESC_BASE + 8 * ((base & 0x600) | ((base + index) & 511))


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = Engine()
        self.phase = 0
        self.setup = []
        self.ingress = []
        self.frames = []
        self.images = []
        self.history = []
        self.counters = []
        self.params = [0] * 16
        self.entry_numbers = {}
        self.slot_owner = {}
        self.reserved = set()
        self.bank_next = [0] * 4
        self.bank_left = [512] * 4
        self.word_owner = {}
        self.word_used = set()
        self.constant_words = []
        self.timestamps = set()
        self.malformed_count = 0
        self.spare_words = set()

    # TABLE WRITES

    def write(self, address, value, phase=None):
        self.setup.append((self.phase if phase is None else phase, address, value))
        self.engine.write_word(address, value)

    def write_route_table(self):
        for slot in range(512):
            word = self.slot_owner[slot].pack() if slot in self.slot_owner else self.idle_route_word()
            self.write(ROUTE_BASE + 8 * slot, word)

    def idle_route_word(self):
        # Invalid words carry random keys and lists, so only the valid bit keeps them out.
        return RouteEntry(0, self.rng.randrange(16), self.rng.randrange(2), self.rng.randrange(1 << 29),
                          self.rng.randrange(2048), self.rng.randrange(64), self.rng.randrange(64),
                          self.rng.getrandbits(6)).pack()

    def spare_route_address(self):
        for slot in range(512):
            if slot not in self.slot_owner and slot not in self.reserved:
                self.reserved.add(slot)
                return ROUTE_BASE + 8 * slot
        raise ValueError("routing table full")

    def write_image_words(self):
        for word in sorted(self.word_used):
            self.write(IMAGE_BASE + 8 * word, self.rng.getrandbits(64))

    # KEYS AND ENTRIES

    def free_slot(self, key):
        for slot in route_slots(key):
            if slot not in self.slot_owner and slot not in self.reserved:
                return slot
        return None

    def key_known(self, key):
        return any(entry.key() == key for entry in self.slot_owner.values())

    def new_key(self):
        while True:
            bus, ide = self.rng.randrange(16), self.rng.randrange(2)
            ident = self.rng.randrange(1 << 29) if ide else self.rng.randrange(1 << 11)
            key = route_key(bus, ide, ident)
            if not self.key_known(key) and self.free_slot(key) is not None:
                return bus, ide, ident

    def miss_key(self):
        while True:
            bus, ide = self.rng.randrange(16), self.rng.randrange(2)
            ident = self.rng.randrange(1 << 29) if ide else self.rng.randrange(1 << 11)
            if not self.key_known(route_key(bus, ide, ident)):
                return bus, ide, ident

    def allocate_rows(self, bank, count):
        assert count <= self.bank_left[bank]
        base = (bank << 9) | self.bank_next[bank]
        self.bank_next[bank] = (self.bank_next[bank] + count) & 511
        self.bank_left[bank] -= count
        return base

    def write_list(self, base, rx_descs, out_header, inserts):
        # reserved bits carry random content, which the engine must ignore
        words = [desc.pack() | (self.rng.getrandbits(64) & RxDesc.RESERVED_MASK) for desc in rx_descs]
        if out_header is not None:
            words.append(header_descriptor(out_header, self.rng.getrandbits(21)))
            words += [desc.pack() for desc in inserts]
        for index, word in enumerate(words):
            self.write(list_address(base, index), word)

    def add_entry(self, bank, rx_descs, out_header, inserts, key=None):
        bus, ide, ident = key if key is not None else self.new_key()
        count = len(rx_descs) + (0 if out_header is None else 1 + len(inserts))
        base = self.allocate_rows(bank, max(count, 1))
        self.write_list(base, rx_descs, out_header, inserts)
        entry = RouteEntry(1, bus, ide, ident, base, len(rx_descs), 0 if out_header is None else 1 + len(inserts),
                           self.rng.getrandbits(6))
        slot = self.free_slot(entry.key())
        assert slot is not None
        self.slot_owner[slot] = entry
        self.entry_numbers[slot] = len(self.entry_numbers)
        entry.slot = slot
        return entry

    @staticmethod
    def entry_key(entry):
        return entry.bus, entry.ide, entry.ident

    # IMAGE WORDS AND BIT OWNERSHIP

    def spare_image_address(self, bank):
        word = self.fresh_word(bank)
        self.word_used.discard(word)
        self.spare_words.add(word)
        return IMAGE_BASE + 8 * word

    def fresh_word(self, bank=None):
        while True:
            word = self.rng.randrange(2048)
            if bank is not None:
                word = (word & ~3) | bank
            if word not in self.word_used and word not in self.spare_words:
                self.word_used.add(word)
                return word

    def home_word(self, owner, bank=None):
        word = self.fresh_word(bank)
        self.word_owner[word] = [owner] * 64
        return word

    def shared_word(self, bank=None):
        word = self.fresh_word(bank)
        self.word_owner[word] = [None] * 64
        return word

    def constant_word(self, bank=None):
        word = self.fresh_word(bank)
        self.constant_words.append(word)
        return word

    def alias_words(self):
        # For every bank, a row and the nine rows one address bit away from it, so that a
        # row bit stuck at either value makes two live words meet.
        for bank in range(4):
            while True:
                row = self.rng.randrange(512)
                words = [4 * (row ^ flip) + bank for flip in [0] + [1 << bit for bit in range(9)]]
                if not any(word in self.word_used or word in self.spare_words for word in words):
                    break
            for word in words:
                self.word_used.add(word)
                self.constant_words.append(word)

    def claim(self, word, owner, offset, width):
        bits = range(offset, min(64, offset + width))
        owners = self.word_owner[word]
        if any(owners[bit] not in (None, owner) for bit in bits):
            return False
        for bit in bits:
            owners[bit] = owner
        return True

    def readable(self, word, owner, offset, length):
        if word in self.constant_words:
            return True
        owners = self.word_owner.get(word)
        return owners is not None and all(owners[bit] is owner for bit in range(offset, min(64, offset + length)))

    # SIGNALS

    def signal_start(self, length, motorola, nbytes, fit):
        """Start bit of a signal that fits nbytes (or does not, when fit is False), or None."""
        for _ in range(200):
            if motorola:
                start = 8 * self.rng.randrange(64 if not fit else max(nbytes, 1)) + self.rng.randrange(8)
            elif fit:
                if length > 8 * nbytes:
                    return None
                start = self.rng.randrange(0, 8 * nbytes - length + 1)
            else:
                low = max(0, 8 * nbytes - length + 1)
                if low > 511:
                    return None
                start = self.rng.randrange(low, 512)
            if signal_fits(start, length, motorola, nbytes) == fit:
                return start
        return None

    def signal_length(self, limit):
        limit = max(1, min(64, limit))
        choice = self.rng.random()
        if choice < 0.5:
            return self.rng.randint(1, min(16, limit))
        if choice < 0.85:
            return self.rng.randint(1, min(32, limit))
        return self.rng.randint(1, limit)

    def rx_field(self, owner, homes, shared):
        """Image word, offset and width of an update by owner."""
        if shared and self.rng.random() < 0.35:
            for _ in range(20):
                word = self.rng.choice(shared)
                width = self.rng.randint(1, 16)
                offset = self.rng.randrange(0, 65 - width) if self.rng.random() < 0.8 else self.rng.randrange(64)
                if self.claim(word, owner, offset, width):
                    return word, offset, width
        word = self.rng.choice(homes)
        offset = self.rng.randrange(64)
        width = self.rng.randint(1, 64) if self.rng.random() < 0.3 else self.rng.randint(1, 24)
        return word, offset, width

    def rx_desc(self, owner, nbytes, homes, shared, fit=True):
        while True:
            motorola = self.rng.randrange(2)
            length = self.signal_length(8 * max(nbytes, 1))
            this_fit = fit and nbytes > 0
            start = self.signal_start(length, motorola, nbytes, this_fit)
            if start is not None:
                break
        word, offset, width = self.rx_field(owner, homes, shared)
        shift = 0 if self.rng.random() < 0.5 else self.rng.randrange(64 if self.rng.random() < 0.2 else 8)
        return RxDesc(start, length, motorola, self.rng.randrange(2), shift, width, offset, word)

    def insert_desc(self, owner, out_length, sources, fit=True, source=None, length=None):
        fit_length = min(out_length, 64)
        for _ in range(500):
            if source is not None:
                word, offset = source
            else:
                word, offset = self.rng.choice(sources)
                if self.rng.random() < 0.6:
                    offset = self.rng.randrange(64)
            this_length = length if length is not None else self.signal_length(8 * max(fit_length, 1))
            if not self.readable(word, owner, offset, this_length):
                continue
            motorola = self.rng.randrange(2)
            start = self.signal_start(this_length, motorola, fit_length, fit and fit_length > 0)
            if start is None:
                continue
            return InsertDesc(start, this_length, motorola, offset, word, self.rng.getrandbits(64))
        raise ValueError("no insert for this owner")

    def out_header(self, length=None):
        if length is None:
            length = self.rng.choice([0, 1, 3, 8, 8, 12, 16, 20, 32, 48, 64, 64, self.rng.randint(0, 64)])
        ide = self.rng.randrange(2)
        fdf = 1 if length > 8 else self.rng.randrange(2)
        return Header(self.rng.randrange(16), self.rng.randrange(1 << 29) if ide else self.rng.randrange(1 << 11),
                      ide, fdf, self.rng.randrange(2) & fdf, length, 0)

    # FRAMES

    def timestamp(self):
        while True:
            value = self.rng.randrange(1 << 21)
            if value not in self.timestamps:
                self.timestamps.add(value)
                return value

    def header_for(self, key, length):
        bus, ide, ident = key
        fdf = 1 if length > 8 else self.rng.randrange(2)
        return Header(bus, ident, ide, fdf, self.rng.randrange(2) & fdf, length, self.timestamp())

    def payload(self, length, fill=None):
        total = 8 * -(-length // 8)
        if fill is not None:
            return [fill] * length + [self.rng.randrange(256) for _ in range(total - length)]
        return [self.rng.randrange(256) for _ in range(total)]

    def frame(self, key, length, payload=None, beat_count=None):
        header = self.header_for(key, length)
        if payload is None:
            payload = self.payload(length) if beat_count is None else self.payload(8 * (beat_count - 1))
        return frame_beats(header, payload, beat_count)

    def send(self, beats, mark=None):
        """Feed beats to the model and record them; mark flags the beat at that index."""
        for index, (first, last, data) in enumerate(beats):
            flags = (FLAG_FIRST if first else 0) | (FLAG_LAST if last else 0) | (FLAG_MARK if index == mark else 0)
            self.ingress.append((self.phase, flags, data))
            egress = self.engine.receive(first, last, data)
            if egress is not None:
                self.frames.append((self.phase, self.entry_numbers[egress.entry], egress.beats))

    # CHECKPOINTS

    def check_counters(self):
        self.counters.append([self.engine.counters[name] for name in COUNTER_NAMES])

    def check_image(self, words=None):
        checkpoint = len({record[0] for record in self.images})
        for word in sorted(self.word_used if words is None else words):
            self.images.append((checkpoint, word, self.engine.image[word]))

    def mark_history(self):
        return {word: len(values) for word, values in self.engine.history.items()}

    def add_history(self, group, words, since):
        for word in sorted(words):
            for value in self.engine.history[word][since[word] - 1:]:
                self.history.append((group, word, value))

    # OUTPUT

    def save(self, folder):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        egress_beats, frame_records = [], []
        for phase, entry, beats in self.frames:
            frame_records.append((phase, entry, len(egress_beats), len(beats)))
            egress_beats += beats
        info = [0] * 32
        info[INFO_SETUP] = len(self.setup)
        info[INFO_INGRESS] = len(self.ingress)
        info[INFO_EGRESS] = len(egress_beats)
        info[INFO_FRAMES] = len(frame_records)
        info[INFO_IMAGE] = len(self.images)
        info[INFO_HISTORY] = len(self.history)
        info[INFO_COUNTERS] = len(self.counters)
        info[INFO_ENTRIES] = len(self.entry_numbers)
        info[INFO_EXTRACTS] = self.engine.extracts
        info[INFO_INSERTS] = self.engine.inserts
        info[INFO_PARAM:INFO_PARAM + 16] = self.params
        files = {
            "info.hex": ["%08x" % value for value in info],
            "setup.hex": ["%02x_%04x_%016x" % record for record in self.setup],
            "ingress.hex": ["%02x_%02x_%016x" % record for record in self.ingress],
            "egress.hex": ["%02x_%016x" % (int(first) | int(last) << 1, data) for first, last, data in egress_beats],
            "frames.hex": ["%02x_%02x_%04x_%04x" % record for record in frame_records],
            "image.hex": ["%02x_%04x_%016x" % record for record in self.images],
            "history.hex": ["%02x_%04x_%016x" % record for record in self.history],
            "counters.hex": ["%08x" % value for row in self.counters for value in row],
        }
        for name, lines in files.items():
            with open(os.path.join(path, name), "w") as handle:
                handle.write("// generated by %s (case %s), do not edit\n" % (GENERATOR, self.name))
                handle.write("".join(line + "\n" for line in lines))


class Plan:
    """Descriptor lists and image words of one entry, before it is placed."""

    def __init__(self, case, bank, rx_count, tx_count, nbytes, out_length=None, home_banks=(None,), shared=(),
                 key=None, rx_misfit=0.1, tx_misfit=0.1, feedback=False):
        rng = case.rng
        self.case, self.bank, self.key = case, bank, key
        owner = self.owner = object()
        self.homes = [case.home_word(owner, bank_choice) for bank_choice in home_banks]
        self.rx = [case.rx_desc(owner, nbytes, self.homes, list(shared), fit=rng.random() >= rx_misfit)
                   for _ in range(rx_count)]
        self.out = case.out_header(out_length) if tx_count else None
        self.inserts = []
        if not tx_count:
            return
        sources = [(word, 0) for word in self.homes + case.constant_words]
        sources += [(desc.word, desc.offset) for desc in self.rx
                    if case.readable(desc.word, owner, desc.offset, desc.width)]
        fed_back = list(reversed(self.rx[-2:])) if feedback else []
        for index in range(tx_count - 1):
            if index < len(fed_back):
                # the frame's own last updates, read back by its first inserts
                desc = fed_back[index]
                length = min(desc.width, 64, 8 * max(min(self.out.length, 64), 1))
                self.inserts.append(case.insert_desc(owner, self.out.length, sources, fit=True,
                                                     source=(desc.word, desc.offset), length=length))
            else:
                self.inserts.append(case.insert_desc(owner, self.out.length, sources,
                                                     fit=rng.random() >= tx_misfit))

    def place(self):
        return self.case.add_entry(self.bank, self.rx, self.out, self.inserts, self.key)


def malformed_frame(case, key):
    kind = case.malformed_count % 5
    case.malformed_count += 1
    if kind == 0:
        return case.frame(key, case.rng.randint(65, 127))
    length = case.rng.randint(8, 64)
    normal = 1 + -(-length // 8)
    if kind == 1:
        return case.frame(key, length, beat_count=normal + case.rng.randint(1, 3))
    if kind == 2:
        return case.frame(key, length, beat_count=case.rng.randint(1, normal - 1))
    if kind == 3:
        return case.frame(key, case.rng.randint(1, 64), beat_count=1)
    return case.frame(key, case.rng.randint(8, 40), beat_count=case.rng.randint(18, 20))


def cut_frame(case, key):
    """Beats of a frame whose sender starts the next header before this one's last beat."""
    beats = case.frame(key, case.rng.randint(9, 64))
    keep = case.rng.randint(1, len(beats) - 1)
    return [(first, False, data) for first, _, data in beats[:keep]]


def extreme_plan(case, bank):
    """Longest lists, with fields at the ends of their ranges."""
    rng = case.rng
    plan = Plan(case, bank, 0, 0, 64)
    home = plan.homes[0]
    plan.rx = [RxDesc(0, 64, 0, 0, 0, 64, 0, home), RxDesc(448, 64, 0, 1, 63, 64, 63, home),
               RxDesc(511, 1, 0, 1, 0, 1, 63, home), RxDesc(7, 1, 1, 1, 0, 64, 0, home),
               RxDesc(455, 64, 1, 1, 1, 63, 1, home), RxDesc(504, 8, 1, 1, 7, 1, 0, home)]
    while len(plan.rx) < 63:
        plan.rx.append(case.rx_desc(plan.owner, 64, plan.homes, [], fit=rng.random() < 0.9))
    plan.out = case.out_header(64)
    sources = [(home, 0)] + [(word, 0) for word in case.constant_words]
    plan.inserts = [InsertDesc(0, 64, 0, 0, home, rng.getrandbits(64)), InsertDesc(448, 64, 1, 0, home, 0),
                    InsertDesc(511, 1, 0, 63, home, 0), InsertDesc(455, 64, 1, 63, home, 0)]
    while len(plan.inserts) < 62:
        plan.inserts.append(case.insert_desc(plan.owner, 64, sources, fit=rng.random() < 0.9))
    return plan


# CASES

def random_case(name, seed, long_block, entry_count, list_scale, banks=(0, 1, 2, 3), extremes=False):
    case = Case(name, seed)
    rng = case.rng
    case.alias_words()
    case.bank_next = [rng.randint(496, 511) for _ in range(4)]
    shared = [case.shared_word() for _ in range(10)]
    for _ in range(6):
        case.constant_word()

    plans = []
    for index in range(entry_count):
        nbytes = rng.choice([1, 2, 4, 6, 8, 8, 12, 16, 24, 32, 48, 64, 64])
        rx_count = min(63, int(rng.choice([0, 1, 2, 3, 4, 5, 6, 8, 10]) * list_scale))
        tx_count = min(63, int(rng.choice([0, 1, 2, 3, 4, 6, 8]) * list_scale))
        out_length = rng.randint(65, 127) if index == 3 else None
        plans.append(Plan(case, rng.choice(banks), rx_count, max(tx_count, 2 if index == 3 else 0), nbytes,
                          out_length, home_banks=[None] * rng.randint(1, 2), shared=shared,
                          feedback=index % 3 == 0))
    if extremes:
        plans.append(extreme_plan(case, rng.choice(banks)))

    # a list that wraps at the end of its bank
    case.bank_next[1] = 512 - 3
    wrap_plan = Plan(case, 1, 6, 5, 16, 16, shared=shared, feedback=True)
    entries = [wrap_plan.place()]

    # standard and extended frames of one identifier value on one bus
    pairs = []
    for _ in range(2):
        while True:
            bus, ident = rng.randrange(16), rng.randrange(1 << 11)
            keys = [route_key(bus, 0, ident), route_key(bus, 1, ident)]
            slots = route_slots(keys[0]) + route_slots(keys[1])
            if len(set(slots)) == 4 and not any(slot in case.slot_owner for slot in slots):
                break
        for ide in (0, 1):
            pairs.append(Plan(case, rng.randrange(4), rng.randint(1, 4), rng.randint(2, 4), 8, 8,
                              shared=shared, key=(bus, ide, ident), feedback=True).place())
    entries += [plan.place() for plan in plans]

    # a key whose way-0 set is taken by another entry, so it lives in way 1
    while True:
        key = case.new_key()
        way0, way1 = route_slots(route_key(*key))
        if way0 in case.slot_owner and way1 not in case.slot_owner:
            break
    entries.append(Plan(case, rng.choice(banks), 3, 3, 8, 8, shared=shared, key=key).place())

    # a key valid in both ways, where way 0 must win over a decoy list in way 1
    while True:
        key = case.new_key()
        way0, way1 = route_slots(route_key(*key))
        if not {way0, way1} & (set(case.slot_owner) | case.reserved):
            break
    entries.append(Plan(case, rng.choice(banks), 3, 4, 8, 8, shared=shared, key=key).place())
    decoy = Plan(case, rng.choice(banks), 2, 3, 8, 8, key=key, rx_misfit=0.0, tx_misfit=0.0)
    decoy_base = case.allocate_rows(decoy.bank, len(decoy.rx) + 1 + len(decoy.inserts))
    case.write_list(decoy_base, decoy.rx, decoy.out, decoy.inserts)
    case.slot_owner[way1] = RouteEntry(1, key[0], key[1], key[2], decoy_base, len(decoy.rx), 1 + len(decoy.inserts))

    long_entry = short_entry = None
    if long_block:
        long_owner = object()
        long_home = case.home_word(long_owner)
        long_entry = case.add_entry(2, [RxDesc(0, 8, 0, 0, 0, 8, 0, long_home)], None, [])
        short_home = case.home_word(object())
        rx = [RxDesc(0, 8, 0, 0, 0, 8, 0, short_home), RxDesc(8, 8, 0, 0, 0, 8, 8, short_home),
              RxDesc(7, 1, 1, 0, 0, 1, 16, short_home), RxDesc(23, 16, 1, 1, 0, 16, 24, short_home),
              RxDesc(0, 24, 0, 0, 0, 24, 40, short_home), RxDesc(56, 8, 1, 0, 0, 8, 56, short_home)]
        inserts = [InsertDesc(0, 64, 0, 0, short_home, rng.getrandbits(64))]
        short_entry = case.add_entry(3, rx, Header(5, 0x155, 0, 1, 0, 8, 0), inserts)

    case.write_route_table()
    case.write_image_words()

    case.phase = 1
    everyone = entries + pairs
    kinds = ["miss"] * 10 + ["malformed"] * 10 + ["cut"] * 5 + ["stray"] * 4 + ["pair"] * 10 + ["hit"] * 75
    rng.shuffle(kinds)
    for kind in kinds:
        if kind == "miss":
            case.send(case.frame(case.miss_key(), rng.randint(0, 64)))
        elif kind == "malformed":
            case.send(malformed_frame(case, case.entry_key(rng.choice(everyone))))
        elif kind == "cut":
            case.send(cut_frame(case, case.entry_key(rng.choice(everyone))))
            case.send(case.frame(case.entry_key(rng.choice(entries)), rng.randint(0, 64)))
        elif kind == "stray":
            # beats outside a frame, some shaped like headers of live entries, are discarded
            fake = case.frame(case.entry_key(rng.choice(entries)), 8)
            strays = [(False, rng.random() < 0.5, rng.getrandbits(64)) for _ in range(rng.randint(1, 3))]
            case.send(strays + [(False, True, fake[0][2])])
        elif kind == "pair":
            pair = rng.randrange(2)
            for ide in rng.sample([0, 1], 2):
                case.send(case.frame(case.entry_key(pairs[2 * pair + ide]), rng.randint(0, 8)))
        else:
            length = rng.choice([0, 1, 2, 4, 8, 8, 12, 16, 24, 32, 48, 64, 64, rng.randint(0, 64)])
            case.send(case.frame(case.entry_key(rng.choice(entries)), length))
    for entry in entries[-2:] * 3:
        case.send(case.frame(case.entry_key(entry), 8))

    if long_block:
        # 64 long frames and then 64 short ones, so every slot holds a short frame after a long one
        for _ in range(64):
            case.send(case.frame(case.entry_key(long_entry), 64, case.payload(64, 0xFF)))
        for index in range(64):
            length = (0, 1, 2, 3, 4, 5, 7, 8)[index % 8]
            case.send(case.frame(case.entry_key(short_entry), length))

    case.check_counters()
    case.check_image()
    return case


def workload_case(lanes, frames_per_lane=40):
    case = Case("workload_l%d" % lanes, 100 + lanes)
    rng = case.rng
    case.alias_words()
    entries = []
    for lane in range(lanes):
        owner = object()
        words = [case.home_word(owner, lane) for _ in range(8)]
        rx, inserts = [], []
        for index in range(32):
            motorola = index % 2
            start = 8 * (2 * index + 1) if motorola else 16 * index
            rx.append(RxDesc(start, 16, motorola, rng.randrange(2), rng.randrange(3), 16, 16 * (index % 4),
                             words[index // 4]))
        for index in range(32):
            motorola = (index + 1) % 2
            start = 8 * (2 * index + 1) if motorola else 16 * index
            inserts.append(InsertDesc(start, 16, motorola, rx[index].offset, rx[index].word, rng.getrandbits(64)))
        case.bank_next[lane] = rng.randrange(0, 400)
        entries.append(case.add_entry(lane, rx, Header(lane, 0x100 + lane, 0, 1, 1, 64, 0), inserts))
    case.write_route_table()
    case.write_image_words()

    case.phase = 1
    for _ in range(frames_per_lane):
        for entry in entries:
            case.send(case.frame(case.entry_key(entry), 64))
    case.check_counters()
    case.check_image()
    return case


def packed_inserts(case, lengths, sources, limit):
    """Inserts of the given lengths placed without overlap in one 64-byte frame, and the lengths left over."""
    rng = case.rng
    taken = set()
    open_tops = []
    inserts, left = [], []
    for length in lengths:
        if len(inserts) == limit:
            left.append(length)
            continue
        placed = None
        for _ in range(200):
            if open_tops and rng.random() < 0.5:
                motorola, start = 0, rng.choice(open_tops) + 1 + rng.randrange(3)
            else:
                motorola = rng.randrange(2)
                start = rng.randrange(512) if motorola else rng.randrange(0, 513 - length)
            if not signal_fits(start, length, motorola, 64):
                continue
            positions = signal_bit_positions(start, length, motorola)
            if taken.isdisjoint(positions):
                placed = motorola, start, positions
                break
        if placed is None:
            left.append(length)
            continue
        motorola, start, positions = placed
        # Half of them keep the rest of their bytes clear, so a bit written past the signal shows. The
        # others leave their top byte open to a neighbour, whose write must not disturb it.
        if rng.random() < 0.5:
            taken.update(8 * (bit // 8) + step for bit in positions for step in range(8))
        else:
            taken.update(positions)
            open_tops.append(max(positions))
        word = rng.choice(sources)
        offset = 0 if length > 32 or rng.random() < 0.5 else rng.randrange(64)
        inserts.append(InsertDesc(start, length, motorola, offset, word, rng.getrandbits(64)))
    rng.shuffle(inserts)
    return inserts, left


def fields_case(name, seed, frames_per_entry=4):
    case = Case(name, seed)
    rng = case.rng
    # Rescale amounts come from a stream of their own, so the rest of the case stays as it was.
    shift_rng = random.Random(seed + 1000)
    entries = []
    for bank in range(4):
        # long extracts, each read back whole by a 64-bit insert
        lengths = list(range(33, 65))
        rng.shuffle(lengths)
        for group in range(4):
            owner = object()
            rx, inserts = [], []
            for length in lengths[8 * group:8 * group + 8]:
                word = case.home_word(owner)
                motorola = rng.randrange(2)
                start = case.signal_start(length, motorola, 64, True)
                if start is None:
                    motorola, start = 0, case.signal_start(length, 0, 64, True)
                shift = shift_rng.randrange(1, 64) if shift_rng.random() < 0.5 else 0
                rx.append(RxDesc(start, length, motorola, rng.randrange(2), shift, 64, 0, word))
                inserts.append(InsertDesc(64 * len(inserts), 64, 0, 0, word, rng.getrandbits(64)))
            entries.append(case.add_entry(bank, rx, case.out_header(64), inserts))

        # every insert length twice, packed, from words that each frame rewrites
        pending = list(range(1, 65)) * 2
        rng.shuffle(pending)
        while pending:
            owner = object()
            words = [case.home_word(owner) for _ in range(4)]
            rx = [RxDesc(64 * index, 64, 0, 0, 0, 64, 0, word) for index, word in enumerate(words)]
            inserts, pending = packed_inserts(case, pending, words, 62)
            assert inserts
            entries.append(case.add_entry(bank, rx, case.out_header(64), inserts))

    for bank in range(4):
        # inserts laid over each other, many across a group boundary, where the last write of a bit wins
        for _ in range(4):
            owner = object()
            words = [case.home_word(owner) for _ in range(4)]
            rx = [RxDesc(64 * index, 64, 0, 0, 0, 64, 0, word) for index, word in enumerate(words)]
            inserts = []
            while len(inserts) < 24:
                length = rng.randint(2, 64) if rng.random() < 0.5 else rng.randint(48, 64)
                motorola = rng.randrange(2)
                start = 64 * rng.randrange(8) + 8 * rng.choice([rng.randrange(8), 6, 7]) + rng.randrange(8)
                if signal_fits(start, length, motorola, 64):
                    offset = rng.randrange(65 - length)
                    inserts.append(InsertDesc(start, length, motorola, offset, rng.choice(words), rng.getrandbits(64)))
            entries.append(case.add_entry(bank, rx, case.out_header(64), inserts))

        # destination lengths of 64 plus one bit, and 127, so every insert counts as out of range
        owner = object()
        word = case.home_word(owner)
        for length in (65, 66, 68, 72, 80, 96, 127):
            rx = [RxDesc(0, 8, 0, 0, 0, 8, 0, word)]
            inserts = [InsertDesc(8 * index, 8, 0, 0, word, rng.getrandbits(64)) for index in range(3)]
            entries.append(case.add_entry(bank, rx, case.out_header(length), inserts))
    case.write_route_table()
    case.write_image_words()

    case.phase = 1
    order = entries * frames_per_entry
    rng.shuffle(order)
    for entry in order:
        case.send(case.frame(case.entry_key(entry), 64))
    case.check_counters()
    case.check_image()
    return case


def tables_case():
    case = Case("tables", 7)
    rng = case.rng
    case.alias_words()
    for _ in range(4):
        case.constant_word()
    plans = [Plan(case, bank, 6, 6, 16, 16, home_banks=(None, None), rx_misfit=0.0, tx_misfit=0.0, feedback=True)
             for bank in range(4)]
    history_words = [word for plan in plans for word in plan.homes]
    late_plans = [Plan(case, bank, 4, 5, 16, 16, rx_misfit=0.0, tx_misfit=0.0) for bank in (0, 3)]
    entries = [plan.place() for plan in plans]

    # A long transmit list on lane 0, one of whose descriptors AHB reads while the lane walks it
    walker = Plan(case, 0, 2, 40, 16, 16, rx_misfit=0.0, tx_misfit=0.0).place()
    case.params[0] = list_address(walker.base, 24)

    # Trap word: a lookup that saw its new high half with its old low half would hit a key
    # that is only ever sent to miss, and build a frame.
    while True:
        trap = case.miss_key()
        trap_slots = route_slots(route_key(*trap))
        if not any(slot in case.slot_owner or slot in case.reserved for slot in trap_slots):
            break
    trap_slot = trap_slots[1]
    case.reserved.add(trap_slots[0])
    bus, ide, ident = trap
    trap_home = case.home_word(object())
    trap_base = case.allocate_rows(2, 3)
    case.write_list(trap_base, [RxDesc(0, 8, 0, 0, 0, 8, 0, trap_home)], Header(9, 0x3AA, 0, 0, 0, 8, 0),
                    [InsertDesc(0, 8, 0, 0, trap_home, 0)])
    trap_valid = RouteEntry(1, bus, ide, ident ^ 1, rng.randrange(2048), rng.randrange(64), rng.randrange(64)).pack()
    trap_idle = RouteEntry(0, bus, ide, ident, trap_base, 1, 2).pack()
    case.slot_owner[trap_slot] = RouteEntry.unpack(trap_idle)

    late_keys = [case.new_key() for _ in late_plans]
    late_slots = [case.free_slot(route_key(*key)) for key in late_keys]
    case.reserved.update(late_slots)
    case.write_route_table()
    case.write_image_words()
    case.reserved.difference_update(late_slots)
    mark = case.mark_history()

    # phase 1: traffic while entries are loaded, rewritten and trapped
    case.phase = 1
    late_entries = []
    for plan, key in zip(late_plans, late_keys):
        plan.key = key
        late_entries.append(plan.place())
        case.write(ROUTE_BASE + 8 * late_entries[-1].slot, late_entries[-1].pack())
    for entry in entries:
        case.setup.append((PHASE_LOOP, ROUTE_BASE + 8 * entry.slot, entry.pack()))
    case.setup.append((PHASE_LOOP, ROUTE_BASE + 8 * trap_slot, trap_valid))
    case.setup.append((PHASE_LOOP, ROUTE_BASE + 8 * trap_slot, trap_idle))
    for count in range(100):
        if count % 4 == 0:
            case.send(case.frame(case.entry_key(walker), 16))
        if count % 6 == 5:
            case.send(case.frame(trap, rng.randint(0, 16)))
        else:
            case.send(case.frame(case.entry_key(entries[count % 4]), rng.choice([8, 12, 16, 16])))
    case.add_history(1, history_words, mark)

    # phase 2: the entries loaded during traffic are used
    case.phase = 2
    for count in range(24):
        case.send(case.frame(case.entry_key((late_entries + entries)[count % 6]), 16))
    case.check_counters()
    case.check_image()
    return case


def resets_case():
    case = Case("resets", 11)
    rng = case.rng
    case.alias_words()
    # long receive lists keep every lane's queue deep when the core resets hit
    plans = [Plan(case, bank, 24, 6, 16, rng.choice([8, 16, 24]), home_banks=(None, None), rx_misfit=0.0,
                  tx_misfit=0.05) for bank in range(4)]
    entries = [plan.place() for plan in plans]
    touched = {word for plan in plans for word in plan.homes}
    case.write_route_table()
    case.write_image_words()
    for _ in range(2):
        case.write(case.spare_route_address(), rng.getrandbits(64) & ~(1 << 63), phase=PHASE_SPARE)

    def traffic(count):
        for _ in range(count):
            case.send(case.frame(case.entry_key(rng.choice(entries)), rng.choice([8, 16, 16])))

    # phase 1, ended by a core reset in mid-frame at the sender
    case.phase = 1
    mark = case.mark_history()
    traffic(30)
    victim = entries[0]
    tail = []
    for index in range(3, 9):
        # each remaining beat looks like the header of a well-formed frame of a live entry
        fake = Header(victim.bus, victim.ident, victim.ide, 1, 0, 8 * (8 - index), case.timestamp())
        tail += list(fake.pack().to_bytes(8, "little"))
    beats = frame_beats(case.header_for(case.entry_key(victim), 64), case.payload(16) + tail)
    case.send(beats[:3])
    case.add_history(1, touched, mark)
    case.engine.core_reset()

    case.phase = 2
    for word in sorted(touched):
        case.write(IMAGE_BASE + 8 * word, rng.getrandbits(64))
    case.send(beats[3:], mark=0)
    traffic(24)
    case.check_counters()
    case.check_image(touched)

    # phase 3, ended by a core reset between frames with the next header waiting
    case.phase = 3
    mark = case.mark_history()
    traffic(24)
    case.add_history(3, touched, mark)
    case.engine.core_reset()

    case.phase = 4
    for word in sorted(touched):
        case.write(IMAGE_BASE + 8 * word, rng.getrandbits(64))
    case.send(case.frame(case.entry_key(rng.choice(entries)), 16), mark=0)
    traffic(16)
    case.check_counters()
    case.check_image(touched)

    # phase 5, after both resets together
    case.engine.core_reset()
    case.phase = 5
    traffic(12)
    case.check_counters()
    case.check_image()
    return case


def sweep_case():
    case = Case("sweep", 13)
    case.alias_words()
    home = case.home_word(object(), 1)
    rx = [RxDesc(0, 16, 0, 0, 0, 16, 0, home), RxDesc(23, 12, 1, 1, 2, 20, 20, home)]
    inserts = [InsertDesc(8, 16, 0, 0, home, case.rng.getrandbits(64)),
               InsertDesc(63, 20, 1, 20, home, case.rng.getrandbits(64))]
    entry = case.add_entry(0, rx, Header(4, 0x1234567, 1, 1, 1, 8, 0), inserts)
    case.write_route_table()
    case.write_image_words()
    spares = [case.spare_route_address(), case.spare_route_address(), list_address(3 << 9 | 200, 0),
              case.spare_image_address(2)]
    for address in spares:
        case.write(address, case.rng.getrandbits(64) & ~(1 << 63), phase=PHASE_SPARE)

    case.phase = 1
    case.send(case.frame(case.entry_key(entry), 8))
    case.check_counters()
    case.check_image()
    return case


def ahb_case():
    case = Case("ahb", 17)
    case.alias_words()
    plan = Plan(case, 2, 3, 4, 16, 16, rx_misfit=0.0, tx_misfit=0.0, feedback=True)
    entry = plan.place()
    case.write_route_table()
    case.write_image_words()
    spares = [case.spare_route_address(), case.spare_route_address(), list_address(1 << 9 | 77, 0),
              case.spare_image_address(3)]
    for address in spares:
        case.write(address, case.rng.getrandbits(64) & ~(1 << 63), phase=PHASE_SPARE)
    case.phase = 1
    for _ in range(4):
        case.send(case.frame(case.entry_key(entry), 16))
    case.check_counters()
    case.check_image()
    return case


def banks_case():
    case = Case("banks", 19)
    rng = case.rng
    case.alias_words()

    # two lanes updating and reading the same two image banks
    shared = [case.shared_word(2 + index % 2) for index in range(6)]
    plans = [Plan(case, bank, 8, 9, 32, 32, home_banks=(2, 3), shared=shared, rx_misfit=0.0, tx_misfit=0.0,
                  feedback=True) for bank in (0, 1)]
    entries = [plan.place() for plan in plans]

    # the entry that moves from lane 0 to lane 1
    mover_owner = object()
    words = [case.home_word(mover_owner, bank) for bank in range(4)]
    old_rx = [RxDesc(8 * (index % 8), 8, 0, 0, 0, 8, 8 * (index % 8), words[index % 4]) for index in range(40)]
    old_inserts = [InsertDesc(8 * index, 8, 0, 8 * (index % 8), words[index % 4], rng.getrandbits(64))
                   for index in range(20)]
    out = Header(2, 0x77, 0, 1, 0, 24, 0)
    mover = case.add_entry(0, old_rx, out, old_inserts)
    new_rx = [RxDesc(8 * index, 8, index % 2, 0, 0, 8, 8 * ((index + 3) % 8), words[(index + 1) % 4])
              for index in range(12)]
    new_inserts = [InsertDesc(8 * index, 8, 0, 8 * ((index + 3) % 8), words[(index + 1) % 4], rng.getrandbits(64))
                   for index in range(8)]

    # For each image bank, an entry on every lane whose updates all go to that bank. The transmit lists
    # are short, so a frame's whole transmit list can wait in the descriptor queue behind its updates.
    flood = []
    for target in range(4):
        flood.append([Plan(case, lane, 24, rng.randint(2, 4), 16, 16, home_banks=(target,), rx_misfit=0.0,
                           tx_misfit=0.0).place() for lane in range(4)])
        case.params[3 + target] = next(word for word in case.constant_words if word % 4 == target)
    case.params[7] = 24 + 3      # most image accesses of a flood frame: its updates and inserts
    case.write_route_table()
    case.write_image_words()

    case.phase = 1
    for count in range(48):
        case.send(case.frame(case.entry_key(entries[count % 2]), rng.choice([24, 32, 32])))
    case.check_counters()
    case.check_image()

    # phase 2: frames queued for lane 0, whose last update is watched
    case.phase = 2
    watched = old_rx[-1].word
    for _ in range(4):
        before = case.engine.image[watched]
        case.send(case.frame(case.entry_key(mover), 64))
    assert case.engine.image[watched] != before
    case.params[0] = watched
    case.params[1] = case.engine.image[watched] & 0xFFFFFFFF
    case.params[2] = case.engine.image[watched] >> 32

    # phase 3: invalidated, so a frame misses
    case.phase = 3
    mover.valid = 0
    case.write(ROUTE_BASE + 8 * mover.slot, mover.pack())
    case.send(case.frame(case.entry_key(mover), 64))

    # phase 4: moved to lane 1
    case.phase = 4
    case.bank_next[1] = 300
    base = case.allocate_rows(1, len(new_rx) + 1 + len(new_inserts))
    case.write_list(base, new_rx, out, new_inserts)
    mover.valid, mover.base, mover.rx_count, mover.tx_count = 1, base, len(new_rx), 1 + len(new_inserts)
    case.write(ROUTE_BASE + 8 * mover.slot, mover.pack())
    for _ in range(3):
        case.send(case.frame(case.entry_key(mover), 64))
    case.check_counters()
    case.check_image()

    # phases 5 to 8: all lanes flood one image bank at a time
    for target in range(4):
        case.phase = 5 + target
        for _ in range(5):
            for entry in flood[target]:
                case.send(case.frame(case.entry_key(entry), 16))
    case.check_counters()
    case.check_image()

    # phase 9: every lane walks receive lists of 63 descriptors for empty frames, which no signal fits,
    # so no update holds the walk back. The entries are loaded with the phase.
    case.phase = 9
    walkers = []
    for lane in range(4):
        rx = [case.rx_desc(None, 0, [case.constant_words[lane]], [], fit=False) for _ in range(63)]
        walkers.append(case.add_entry(lane, rx, None, []))
        case.write(ROUTE_BASE + 8 * walkers[-1].slot, walkers[-1].pack())
        case.params[8 + lane] = list_address(walkers[-1].base, 31)
    for _ in range(6):
        for entry in walkers:
            case.send(case.frame(case.entry_key(entry), 0))
    case.check_counters()
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                      "cases"))
    args = parser.parse_args()
    cases = [
        random_case("random1", 1, long_block=True, entry_count=12, list_scale=1.0),
        random_case("random2", 2, long_block=False, entry_count=10, list_scale=2.5),
        random_case("random3", 3, long_block=False, entry_count=14, list_scale=1.5, banks=(0, 2), extremes=True),
        fields_case("fields1", 21), fields_case("fields2", 22), fields_case("fields3", 23),
        workload_case(2), workload_case(3), workload_case(4),
        tables_case(), resets_case(), sweep_case(), ahb_case(), banks_case(),
    ]
    # tests/cases holds other checks' inputs too, so only the folders of these cases are replaced
    for case in cases:
        folder = os.path.join(args.out, case.name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        case.save(args.out)
        print("%-12s setup %4d  beats %5d  frames out %4d  counters %s" % (
            case.name, len(case.setup), len(case.ingress), len(case.frames), case.counters[-1]))


if __name__ == "__main__":
    main()
