import argparse
import hashlib
import random
from dataclasses import dataclass, field

# GEOMETRY
LEVELS = 25
LEAF_BITS = LEVELS - 1
BUCKET_BLOCKS = 4
BLOCK_BEATS = 2
BUCKET_BEATS = BUCKET_BLOCKS * BLOCK_BEATS
PATH_BLOCKS = LEVELS * BUCKET_BLOCKS
PATH_BEATS = LEVELS * BUCKET_BEATS
BANKS = 8
OFFERS = 4
INDEX_SETS = 64
WAYS = 2
DEFAULT_SLOTS = 32


class InvariantError(AssertionError):
    pass


class MemoryOrderError(InvariantError):
    pass


def check(condition, message):
    if not condition:
        raise InvariantError(message)


def occupancy_limit(slots):
    return BANKS * slots - PATH_BLOCKS


def safe_threshold(slots):
    # A demand access raises the persistent occupancy by at most one block (its remap hit).
    # When the flag rises, the access that raised it and one more already admitted demand
    # access may each have added one, so two blocks of margin stay below the limit.
    return occupancy_limit(slots) - 2


def bucket_prefix(leaf, level):
    return leaf >> (LEAF_BITS - level)


def common_depth(leaf, path_leaf):
    difference = leaf ^ path_leaf
    return LEAF_BITS - difference.bit_length()


def index_set(address):
    folded = 0
    for shift in range(0, 32, 6):
        folded ^= (address >> shift) & (INDEX_SETS - 1)
    return folded


def index_tag(address):
    return (address ^ (address >> 8) ^ (address >> 16) ^ (address >> 24)) & 0xFF


def block_data(address, beat):
    digest = hashlib.blake2b(f"{address}:{beat}".encode(), digest_size=32).digest()
    return int.from_bytes(digest, "little")


# BANK
@dataclass
class Slot:
    valid: bool = False
    complete: bool = False
    held: bool = False
    candidate: bool = False
    granted: bool = False
    address: int = 0
    leaf: int = 0
    depth: int = 0
    set_number: int = 0
    way: int = 0
    unindexed: bool = False


class Bank:
    def __init__(self, slots):
        self.slots = [Slot() for _ in range(slots)]
        self.data = {}
        self.index = [None] * INDEX_SETS
        self.ready = False

    def initialize(self):
        self.slots = [Slot() for _ in self.slots]
        self.index = [[(False, 0, 0), (False, 0, 0)] for _ in range(INDEX_SETS)]
        self.ready = True

    def free_count(self):
        return sum(not slot.valid for slot in self.slots)

    def live(self, set_number, way):
        return any(slot.valid and not slot.unindexed and slot.set_number == set_number and slot.way == way
                   for slot in self.slots)

    def index_entry(self, set_number, way):
        for number, slot in enumerate(self.slots):
            if slot.valid and not slot.unindexed and slot.set_number == set_number and slot.way == way:
                return (True, index_tag(slot.address), number)
        return (False, 0, 0)

    def insert_first(self, address, leaf, beat, held):
        number = next(number for number, slot in enumerate(self.slots) if not slot.valid)
        slot = Slot(valid=True, held=held, address=address, leaf=leaf, set_number=index_set(address))

        # index row rebuilt from the slot flops, never read
        free_ways = [way for way in range(WAYS) if not self.live(slot.set_number, way)]
        if free_ways:
            slot.way = free_ways[0]
            row = [self.index_entry(slot.set_number, way) for way in range(WAYS)]
            row[slot.way] = (True, index_tag(address), number)
            self.index[slot.set_number] = row
        else:
            slot.unindexed = True

        self.slots[number] = slot
        self.data[(number, 0)] = beat
        return number

    def insert_second(self, number, beat):
        self.data[(number, 1)] = beat
        self.slots[number].complete = True

    def visible(self, slot, address):
        return slot.valid and slot.complete and not slot.granted and slot.address == address

    def lookup(self, address):
        set_number = index_set(address)
        row = self.index[set_number]
        check(row is not None, f"lookup read an unwritten index row {set_number}")
        hits = []
        for way, (entry_valid, tag, number) in enumerate(row):
            slot = self.slots[number]
            position_live = slot.valid and not slot.unindexed and slot.set_number == set_number and slot.way == way
            if entry_valid and tag == index_tag(address) and position_live and self.visible(slot, address):
                hits.append(number)
        for number, slot in enumerate(self.slots):
            if slot.unindexed and self.visible(slot, address):
                hits.append(number)
        check(len(hits) <= 1, f"address {address:#x} held by slots {hits}")
        return hits[0] if hits else None

    def start_select(self, path_leaf):
        for slot in self.slots:
            slot.candidate = slot.valid and slot.complete and not slot.held
            slot.granted = False
            slot.depth = common_depth(slot.leaf, path_leaf)

    def offers(self, level):
        eligible = [number for number, slot in enumerate(self.slots)
                    if slot.candidate and not slot.granted and slot.depth >= level]
        return eligible[:OFFERS]

    def grant(self, numbers):
        for number in numbers:
            self.slots[number].granted = True

    def read(self, number, beat):
        slot = self.slots[number]
        check(slot.valid and slot.granted, f"write-back read of slot {number} that is not granted")
        header = (slot.address, slot.leaf)
        if beat == 1:
            self.slots[number] = Slot()
        return header, self.data[(number, beat)]

    def done(self):
        for slot in self.slots:
            check(not slot.granted, "granted slot left unread at the end of a write-back")
            slot.held = False
            slot.candidate = False


# SPINE
@dataclass
class Path:
    leaf: int
    evicted: bool = False


@dataclass
class Response:
    hit: bool
    beats: list


@dataclass
class WritebackBeat:
    data: int
    real: bool
    address: int
    leaf: int
    last: bool


@dataclass
class Writeback:
    path: Path
    beat: int = 0
    levels_selected: int = 0
    bucket: list = field(default_factory=list)


class Stash:
    def __init__(self, slots=DEFAULT_SLOTS):
        check(20 <= slots <= 32, f"SLOTS {slots} outside 20 to 32")
        self.slot_count = slots
        self.banks = [Bank(slots) for _ in range(BANKS)]
        self.reset_fabric()
        self.reset_core()
        self.configuration_arrives()

    # RESETS, CONFIGURATION AND BIST
    def clear_traffic(self):
        for bank in self.banks:
            bank.initialize()
        self.credits = [self.slot_count] * BANKS
        self.distributor = 0
        self.merge_first = 0
        self.filling = None
        self.fill_count = 0
        self.fill_block = None
        self.fill_ending = False
        self.paths = []
        self.writeback = None
        self.remap_hits = 0

    def reset_core(self):
        self.clear_traffic()
        self.errors = set()
        self.persistent = 0
        self.config_valid = False
        self.core_threshold = safe_threshold(self.slot_count)
        self.core_overflow_enable = True

    def reset_fabric(self):
        self.threshold = safe_threshold(self.slot_count)
        self.overflow_enable = True
        self.config_valid = False

    def configuration_arrives(self):
        self.core_threshold = self.threshold
        self.core_overflow_enable = self.overflow_enable
        self.config_valid = True

    def write_threshold(self, value):
        self.threshold = min(value & 0x1FF, safe_threshold(self.slot_count))

    def run_bist(self):
        self.clear_traffic()
        return 0

    def ready(self):
        return self.config_valid and all(bank.ready for bank in self.banks)

    # STATUS
    def free_slots(self):
        return sum(self.credits)

    def open_paths(self):
        return len(self.paths)

    @property
    def overflow(self):
        return self.core_overflow_enable and self.persistent > self.core_threshold

    def loop_active(self):
        return self.writeback is not None and self.writeback.levels_selected < LEVELS

    def stash_blocks(self):
        return {slot.address: slot.leaf for bank in self.banks for slot in bank.slots if slot.valid}

    # FILL
    def pick_bank(self):
        for step in range(BANKS):
            bank = (self.distributor + step) % BANKS
            if self.credits[bank] > 0:
                self.credits[bank] -= 1
                self.distributor = (bank + 1) % BANKS
                return bank
        return None

    def fill_beat(self, data, real=False, address=0, leaf=0, path_leaf=0, last=False):
        if not self.ready():
            return False
        if self.filling is None:
            if self.free_slots() < PATH_BLOCKS or self.open_paths() > 1:
                return False
            self.filling = Path(path_leaf)
            self.fill_count = 0
            self.fill_ending = False

        first = self.fill_count % 2 == 0
        if first and real:
            if self.free_slots() == 0:
                return False
            bank = self.pick_bank()
            held = self.open_paths() > 0
            self.fill_block = (bank, self.banks[bank].insert_first(address, leaf, data, held))
        elif first:
            self.fill_block = None
        elif self.fill_block is not None:
            bank, number = self.fill_block
            self.banks[bank].insert_second(number, data)

        index = self.fill_count
        self.fill_count += 1
        if last != (index == PATH_BEATS - 1):
            self.errors.add("FILL_LENGTH")
        if last and first:
            self.fill_ending = True
        elif last or self.fill_ending or self.fill_count == PATH_BEATS:
            self.paths.append(self.filling)
            self.filling = None
        return True

    # LOOKUP
    def lookup(self, address, remap=False, leaf=0, evict=False):
        if not self.ready():
            return None
        if remap and self.loop_active():
            return None
        if evict:
            waiting = [path for path in self.paths if not path.evicted]
            if not waiting or self.writeback is not None:
                return None

        hits = [(bank, bank.lookup(address)) for bank in self.banks]
        hits = [(bank, number) for bank, number in hits if number is not None]
        check(len(hits) <= 1, f"address {address:#x} found in {len(hits)} banks")

        if hits:
            bank, number = hits[0]
            beats = [bank.data[(number, 0)], bank.data[(number, 1)]]
            if remap:
                self.remap_hits += 1
                if self.remap_hits > 1:
                    self.errors.add("REMAP")
                bank.slots[number].leaf = leaf
            response = Response(True, beats)
        else:
            response = Response(False, [0])

        if evict:
            self.start_writeback(waiting[0])
        return response

    # WRITE-BACK
    def start_writeback(self, path):
        path.evicted = True
        self.remap_hits = 0
        for bank in self.banks:
            bank.start_select(path.leaf)
        self.merge_first = 0
        self.writeback = Writeback(path)

    def select_level(self, level):
        bucket = []
        for step in range(BANKS):
            bank_number = (self.merge_first + step) % BANKS
            offers = self.banks[bank_number].offers(level)
            taken = offers[:OFFERS - len(bucket)]
            self.banks[bank_number].grant(taken)
            bucket.extend((bank_number, number) for number in taken)
        self.merge_first = (self.merge_first + 1) % BANKS
        return bucket

    def writeback_beat(self):
        writeback = self.writeback
        if writeback is None:
            return None
        position = writeback.beat % BUCKET_BEATS
        if position == 0:
            writeback.bucket = self.select_level(LEAF_BITS - writeback.beat // BUCKET_BEATS)
            writeback.levels_selected += 1

        block, beat = divmod(position, BLOCK_BEATS)
        if block < len(writeback.bucket):
            bank, number = writeback.bucket[block]
            (address, leaf), data = self.banks[bank].read(number, beat)
            if beat == 1:
                self.credits[bank] += 1
            real = beat == 0
            result = WritebackBeat(data, real, address if real else 0, leaf if real else 0, False)
        else:
            result = WritebackBeat(0, False, 0, 0, False)

        writeback.beat += 1
        if writeback.beat == PATH_BEATS:
            result.last = True
            self.end_writeback()
        return result

    def end_writeback(self):
        self.persistent = sum(slot.valid and not slot.held for bank in self.banks for slot in bank.slots)
        if self.persistent > occupancy_limit(self.slot_count):
            self.errors.add("OCCUPANCY")
        for bank in self.banks:
            bank.done()
        self.paths.remove(self.writeback.path)
        self.writeback = None


# TREE AND FRONT END
class Tree:
    def __init__(self):
        self.buckets = {}
        self.claims = {}

    @staticmethod
    def key(level, leaf):
        return (level, bucket_prefix(leaf, level))

    def read(self, level, leaf, path_number):
        key = self.key(level, leaf)
        owner = self.claims.get(key)
        if owner is not None and owner != path_number:
            raise MemoryOrderError(f"path {path_number} reads bucket {key} before path {owner} wrote it")
        self.claims[key] = path_number
        return list(self.buckets.get(key, []))

    def write(self, level, leaf, blocks, path_number):
        key = self.key(level, leaf)
        check(len(blocks) <= BUCKET_BLOCKS, f"bucket {key} written with {len(blocks)} blocks")
        for address, block_leaf in blocks:
            check(bucket_prefix(block_leaf, level) == key[1],
                  f"block {address:#x} leaf {block_leaf:#08x} breaks the prefix rule at level {level}")
        self.buckets[key] = list(blocks)
        if self.claims.get(key) == path_number:
            del self.claims[key]

    def settled(self):
        for key, blocks in self.buckets.items():
            if key not in self.claims:
                yield from blocks


class Workload:
    def __init__(self, stash, blocks, seed, demand_share=0.95, plain_lookups=1):
        self.stash = stash
        self.random = random.Random(seed)
        self.tree = Tree()
        self.demand_share = demand_share
        self.plain_lookups = plain_lookups
        self.position = {}
        while len(self.position) < blocks:
            self.position[self.random.getrandbits(32)] = self.random.getrandbits(LEAF_BITS)
        self.addresses = list(self.position)
        self.place_initial()

        self.in_stash = {}
        self.held = set()
        self.path_number = 0
        self.previous = None
        self.pending_target = None
        self.statistics = {"accesses": 0, "demand": 0, "background": 0, "overlapped": 0,
                           "persistent_peak": 0, "occupancy_peak": 0, "real_per_path_max": 0,
                           "real_blocks": 0, "remaps": 0}

    def place_initial(self):
        for address, leaf in self.position.items():
            for level in range(LEVELS):
                bucket = self.tree.buckets.setdefault(Tree.key(level, leaf), [])
                if len(bucket) < BUCKET_BLOCKS:
                    bucket.append((address, leaf))
                    break
            else:
                raise InvariantError("initial placement found a full path")

    # FILL
    def deliver_bucket(self, level, leaf, blocks):
        order = blocks + [None] * (BUCKET_BLOCKS - len(blocks))
        self.random.shuffle(order)
        holds = self.previous is not None
        for block in order:
            if block is None:
                header = dict(real=False, address=self.random.getrandbits(32), leaf=self.random.getrandbits(LEAF_BITS))
                beats = [self.random.getrandbits(256), self.random.getrandbits(256)]
            else:
                address, block_leaf = block
                header = dict(real=True, address=address, leaf=block_leaf)
                beats = [block_data(address, 0), block_data(address, 1)]
                self.in_stash[address] = block_leaf
                if holds:
                    self.held.add(address)
                self.statistics["occupancy_peak"] = max(self.statistics["occupancy_peak"], len(self.in_stash))
            for beat, data in enumerate(beats):
                self.fill_count += 1
                accepted = self.stash.fill_beat(data, path_leaf=leaf, last=self.fill_count == PATH_BEATS,
                                                **(header if beat == 0 else {}))
                check(accepted, f"fill beat {self.fill_count} of path {self.path_number} refused")

    def fill_levels(self, leaf, levels):
        for level in levels:
            blocks = self.tree.read(level, leaf, self.path_number)
            self.real_in_path += len(blocks)
            self.deliver_bucket(level, leaf, blocks)

    # WRITE-BACK
    def emit_writeback(self):
        candidates = {address: leaf for address, leaf in self.in_stash.items() if address not in self.held}
        path_number, leaf, remaps = self.previous
        beats = [self.stash.writeback_beat() for _ in range(PATH_BEATS)]
        check(all(beat is not None for beat in beats), "write-back shorter than a path")
        check(beats[-1].last and not any(beat.last for beat in beats[:-1]), "wb_last not on beat 199")

        for bucket in range(LEVELS):
            level = LEAF_BITS - bucket
            written = []
            for block in range(BUCKET_BLOCKS):
                first, second = beats[bucket * BUCKET_BEATS + 2 * block: bucket * BUCKET_BEATS + 2 * block + 2]
                if not first.real:
                    check(first.data == 0 and second.data == 0 and first.address == 0, "dummy with content")
                    check(all(not later.real for later in beats[bucket * BUCKET_BEATS + 2 * block + 2:
                                                                 (bucket + 1) * BUCKET_BEATS]),
                          "real block after a dummy in one bucket")
                    continue
                address = first.address
                check(address in candidates, f"block {address:#x} written back but not a candidate")
                check(candidates[address] == first.leaf, f"block {address:#x} written with a stale leaf")
                check(first.data == block_data(address, 0) and second.data == block_data(address, 1),
                      f"block {address:#x} data corrupted")
                check(common_depth(first.leaf, leaf) >= level,
                      f"block {address:#x} breaks the prefix rule at level {level}")
                written.append((address, first.leaf))
                del candidates[address]
                del self.in_stash[address]
            if len(written) < BUCKET_BLOCKS:
                left = [address for address, block_leaf in candidates.items() if common_depth(block_leaf, leaf) >= level]
                check(not left, f"level {level} bucket short while {len(left)} eligible blocks remain")
            self.tree.write(level, leaf, written, path_number)

        persistent = len(candidates)
        check(persistent == self.stash.persistent,
              f"persistent occupancy {self.stash.persistent} against {persistent} expected")
        check(persistent <= self.persistent_before + remaps,
              f"persistent occupancy rose from {self.persistent_before} to {persistent} with {remaps} remaps")
        self.persistent_before = persistent
        self.held.clear()
        self.previous = None
        self.statistics["persistent_peak"] = max(self.statistics["persistent_peak"], persistent)

    # ACCESS
    def access(self):
        stash = self.stash
        self.path_number += 1
        self.fill_count = 0
        self.real_in_path = 0
        if self.pending_target is None:
            self.pending_target = self.random.choice(self.addresses)
        wants_demand = not stash.overflow and self.random.random() < self.demand_share
        leaf = self.position[self.pending_target] if wants_demand else self.random.getrandbits(LEAF_BITS)

        # admission during the previous write-back, else after it
        shared = -1
        if self.previous is not None:
            shared = common_depth(leaf, self.previous[1])
            if stash.free_slots() < PATH_BLOCKS or stash.open_paths() > 1:
                self.emit_writeback()
                shared = -1
        demand = wants_demand and not stash.overflow
        if self.previous is not None:
            self.statistics["overlapped"] += 1

        # deep buckets first, shared buckets after the write-back that emits them
        self.fill_levels(leaf, range(LEAF_BITS, shared, -1))
        if self.previous is not None:
            self.emit_writeback()
        self.fill_levels(leaf, range(shared, -1, -1))
        self.statistics["real_per_path_max"] = max(self.statistics["real_per_path_max"], self.real_in_path)
        self.statistics["real_blocks"] += self.real_in_path

        for _ in range(self.plain_lookups):
            self.plain_lookup()

        remaps = 0
        if demand:
            target = self.pending_target
            new_leaf = self.random.getrandbits(LEAF_BITS)
            combined = self.random.random() < 0.5
            response = stash.lookup(target, remap=True, leaf=new_leaf, evict=combined)
            check(response is not None and response.hit, f"demand lookup of {target:#x} missed")
            check(response.beats == [block_data(target, 0), block_data(target, 1)], "lookup data corrupted")
            self.position[target] = new_leaf
            self.in_stash[target] = new_leaf
            self.pending_target = None
            remaps = 1
            self.statistics["demand"] += 1
            self.statistics["remaps"] += 1
            if not combined:
                check(stash.lookup(self.random.getrandbits(32), evict=True) is not None, "evict lookup refused")
        else:
            self.statistics["background"] += 1
            check(stash.lookup(self.random.getrandbits(32), evict=True) is not None, "evict lookup refused")
        self.previous = (self.path_number, leaf, remaps)
        self.statistics["accesses"] += 1

    def plain_lookup(self):
        if self.in_stash and self.random.random() < 0.5:
            address = self.random.choice(list(self.in_stash))
        else:
            address = self.random.getrandbits(32)
        response = self.stash.lookup(address)
        check(response is not None, "plain lookup refused")
        check(response.hit == (address in self.in_stash), f"lookup of {address:#x} hit {response.hit}")
        if response.hit:
            check(response.beats == [block_data(address, 0), block_data(address, 1)], "lookup data corrupted")
        else:
            check(response.beats == [0], "miss answer carries data")

    def check_ownership(self):
        stash_blocks = self.stash.stash_blocks()
        check(stash_blocks == self.in_stash, "stash contents differ from the blocks delivered to it")
        seen = dict(stash_blocks)
        for address, leaf in self.tree.settled():
            check(address not in seen, f"block {address:#x} held twice")
            seen[address] = leaf
        missing = set(self.position) - set(seen)
        check(not missing, f"{len(missing)} blocks lost, first {min(missing):#x}" if missing else "")
        for address, leaf in seen.items():
            check(self.position[address] == leaf, f"block {address:#x} carries a leaf unknown to the front end")

    def run(self, accesses, check_every=500):
        self.persistent_before = 0
        for number in range(accesses):
            self.access()
            check(not self.stash.errors, f"error flags {sorted(self.stash.errors)}")
            if (number + 1) % check_every == 0:
                self.check_ownership()
        if self.previous is not None:
            self.emit_writeback()
        self.check_ownership()
        return self.statistics


def slots_needed(persistent_peak, real_per_path_max):
    # The next path is admitted during the previous write-back only while 100 slots are free
    # beside the persistent blocks and the real blocks of the path waiting for write-back.
    return -(-(PATH_BLOCKS + persistent_peak + real_per_path_max) // BANKS)


def main():
    parser = argparse.ArgumentParser(description="Random Path ORAM workload against the stash model")
    parser.add_argument("--slots", type=int, default=DEFAULT_SLOTS)
    parser.add_argument("--blocks", type=int, default=1 << 16)
    parser.add_argument("--accesses", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    stash = Stash(arguments.slots)
    workload = Workload(stash, arguments.blocks, arguments.seed)
    statistics = workload.run(arguments.accesses)

    accesses = statistics["accesses"]
    print(f"accesses {accesses}: demand {statistics['demand']}, background {statistics['background']}, "
          f"admitted during the previous write-back {statistics['overlapped']}")
    print(f"tree blocks {arguments.blocks}, real blocks per path mean "
          f"{statistics['real_blocks'] / accesses:.1f}, max {statistics['real_per_path_max']}")
    print(f"persistent occupancy peak {statistics['persistent_peak']}, "
          f"total occupancy peak {statistics['occupancy_peak']} of {BANKS * arguments.slots} slots")
    print(f"safe threshold {safe_threshold(arguments.slots)} (8 x {arguments.slots} - 102), "
          f"occupancy error above {occupancy_limit(arguments.slots)}")
    print(f"slots per bank needed for this run {slots_needed(statistics['persistent_peak'], statistics['real_per_path_max'])}")
    print("MODEL PASS")


if __name__ == "__main__":
    main()
