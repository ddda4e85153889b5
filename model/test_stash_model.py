import pytest

import stash_model as model
from stash_model import (BUCKET_BLOCKS, InvariantError, LEAF_BITS, LEVELS, MemoryOrderError, PATH_BEATS, Stash,
                         Tree, Workload, block_data, index_set)


# HELPERS
class Feeder:
    def __init__(self, stash, path_leaf):
        self.stash = stash
        self.path_leaf = path_leaf
        self.count = 0

    def block(self, block=None, last_beat=True):
        if block is None:
            headers = [dict(real=False), {}]
            beats = [0, 0]
        else:
            address, leaf = block
            headers = [dict(real=True, address=address, leaf=leaf), {}]
            beats = [block_data(address, 0), block_data(address, 1)]
        for beat in range(2 if last_beat else 1):
            self.count += 1
            accepted = self.stash.fill_beat(beats[beat], path_leaf=self.path_leaf,
                                            last=self.count == PATH_BEATS, **headers[beat])
            assert accepted, f"fill beat {self.count} refused"

    def bucket(self, blocks=()):
        blocks = list(blocks)
        for position in range(BUCKET_BLOCKS):
            self.block(blocks[position] if position < len(blocks) else None)

    def levels(self, levels, contents=None):
        for level in levels:
            self.bucket((contents or {}).get(level, ()))


def fill(stash, path_leaf, contents=None):
    feeder = Feeder(stash, path_leaf)
    feeder.levels(range(LEAF_BITS, -1, -1), contents)
    return feeder


def collect(stash):
    buckets = {}
    for beat_number in range(PATH_BEATS):
        beat = stash.writeback_beat()
        assert beat is not None
        level = LEAF_BITS - beat_number // 8
        if beat.real:
            buckets.setdefault(level, []).append((beat.address, beat.leaf))
    return buckets


def emit(stash, tree, leaf, path_number):
    buckets = collect(stash)
    for level in range(LEVELS):
        tree.write(level, leaf, buckets.get(level, []), path_number)
    return buckets


def read_path(tree, leaf, path_number, levels):
    return {level: tree.read(level, leaf, path_number) for level in levels}


def owners(stash, tree):
    found = list(stash.stash_blocks())
    found += [address for address, _ in tree.settled()]
    return found


# WORKLOAD
def test_workload_keeps_invariants():
    statistics = Workload(Stash(32), blocks=4096, seed=3).run(300, check_every=100)
    assert statistics["accesses"] == 300
    assert statistics["demand"] > 0 and statistics["background"] > 0


def test_workload_at_smallest_stash():
    statistics = Workload(Stash(20), blocks=8192, seed=5).run(300, check_every=100)
    assert statistics["persistent_peak"] <= model.safe_threshold(20) + 2


def test_planted_prefix_fault_is_caught(monkeypatch):
    def offers_without_prefix(bank, level):
        eligible = [number for number, slot in enumerate(bank.slots) if slot.candidate and not slot.granted]
        return eligible[:model.OFFERS]

    monkeypatch.setattr(model.Bank, "offers", offers_without_prefix)
    with pytest.raises(InvariantError, match="prefix rule"):
        Workload(Stash(32), blocks=4096, seed=3).run(50)


def test_planted_short_bucket_fault_is_caught(monkeypatch):
    def offers_exact_level(bank, level):
        eligible = [number for number, slot in enumerate(bank.slots)
                    if slot.candidate and not slot.granted and slot.depth == level]
        return eligible[:model.OFFERS]

    monkeypatch.setattr(model.Bank, "offers", offers_exact_level)
    with pytest.raises(InvariantError, match="short while"):
        Workload(Stash(32), blocks=4096, seed=3).run(50)


def test_threshold_holds_near_full():
    stash = Stash(32)
    stash.write_threshold(2)
    stash.configuration_arrives()
    workload = Workload(stash, blocks=1 << 16, seed=11, demand_share=1.0)
    statistics = workload.run(600, check_every=300)
    assert statistics["background"] > 0
    assert statistics["persistent_peak"] <= 2 + 2


# LOOKUP
def test_lookup_sees_a_block_after_its_second_beat():
    stash = Stash(32)
    feeder = Feeder(stash, path_leaf=0)
    feeder.block((0x1234, 0), last_beat=False)
    assert stash.lookup(0x1234).hit is False
    feeder.count += 1
    assert stash.fill_beat(block_data(0x1234, 1), path_leaf=0)
    response = stash.lookup(0x1234)
    assert response.hit and response.beats == [block_data(0x1234, 0), block_data(0x1234, 1)]
    assert stash.lookup(0x9999).beats == [0]


def test_remap_replaces_the_leaf_and_a_second_remap_is_an_error():
    stash = Stash(32)
    fill(stash, 0, {3: [(0x10, 0), (0x11, 0)]})
    assert stash.lookup(0x10, remap=True, leaf=0xABCDE).hit
    assert stash.stash_blocks()[0x10] == 0xABCDE
    assert not stash.errors
    assert stash.lookup(0x11, remap=True, leaf=0x12345).hit
    assert stash.errors == {"REMAP"}


def test_remap_waits_for_the_select_loop_and_granted_blocks_miss():
    stash = Stash(32)
    fill(stash, 0, {24: [(0x20, 0)], 0: [(0x21, 0x800000)]})
    assert stash.lookup(0x30, evict=True) is not None
    stash.writeback_beat()
    assert stash.lookup(0x20).hit is False
    assert stash.lookup(0x21, remap=True, leaf=1) is None
    for _ in range(191):
        stash.writeback_beat()
    assert stash.lookup(0x21, remap=True, leaf=1) is None
    stash.writeback_beat()
    response = stash.lookup(0x21, remap=True, leaf=1)
    assert response is not None and response.hit is False


def test_evict_waits_for_the_fill_and_for_the_next_path():
    stash = Stash(32)
    assert stash.lookup(0x1, evict=True) is None
    feeder = Feeder(stash, path_leaf=0)
    feeder.levels(range(LEAF_BITS, 0, -1))
    assert stash.lookup(0x1, evict=True) is None
    feeder.levels([0])
    assert stash.lookup(0x1, evict=True) is not None
    collect(stash)
    assert stash.lookup(0x1, evict=True) is None


def test_evict_waits_for_the_previous_writeback():
    stash = Stash(32)
    fill(stash, 0)
    stash.lookup(0x1, evict=True)
    fill(stash, 1)
    assert stash.lookup(0x1, evict=True) is None
    collect(stash)
    assert stash.lookup(0x1, evict=True) is not None


# FILL AND ADMISSION
def test_admission_needs_one_open_path_at_most():
    stash = Stash(32)
    fill(stash, 0)
    fill(stash, 1)
    assert stash.open_paths() == 2
    assert not stash.fill_beat(0, path_leaf=2)


def test_admission_needs_a_hundred_free_slots():
    stash = Stash(20)
    blocks = {level: [(0x1000 + 4 * level + k, 0x800000) for k in range(4)] for level in range(1, 16)}
    fill(stash, 0, blocks)
    assert stash.free_slots() == 160 - 60
    fill(stash, 0)
    stash = Stash(20)
    blocks[16] = [(0x2000, 0x800000)]
    fill(stash, 0, blocks)
    assert stash.free_slots() == 99
    assert not stash.fill_beat(0, path_leaf=0)


def test_held_blocks_skip_the_earlier_writeback():
    stash = Stash(32)
    fill(stash, 0, {24: [(0x40, 0)]})
    fill(stash, 0, {24: [(0x41, 0)]})
    stash.lookup(0x0, evict=True)
    written = collect(stash)
    assert written == {24: [(0x40, 0)]}
    assert stash.persistent == 0
    stash.lookup(0x0, evict=True)
    assert collect(stash) == {24: [(0x41, 0)]}


def test_fill_length_errors_end_the_path_where_stated():
    stash = Stash(32)
    for _ in range(176):
        assert stash.fill_beat(0, path_leaf=0)
    assert stash.fill_beat(0, path_leaf=0, last=True)
    assert stash.open_paths() == 0
    assert stash.fill_beat(0, path_leaf=0)
    assert stash.errors == {"FILL_LENGTH"} and stash.open_paths() == 1

    stash = Stash(32)
    for _ in range(PATH_BEATS):
        assert stash.fill_beat(0, path_leaf=0)
    assert stash.errors == {"FILL_LENGTH"} and stash.open_paths() == 1

    stash = Stash(32)
    fill(stash, 0)
    assert stash.errors == set() and stash.open_paths() == 1


def test_full_index_set_keeps_every_block():
    stash = Stash(32)
    addresses = [address for address in range(1 << 16) if index_set(address) == 5][:64]
    blocks = {level: [(address, 0) for address in addresses[4 * n: 4 * n + 4]]
              for n, level in enumerate(range(LEAF_BITS, LEAF_BITS - 16, -1))}
    fill(stash, 0, blocks)
    for address in addresses:
        assert stash.lookup(address).hit
    assert sum(slot.unindexed for bank in stash.banks for slot in bank.slots) == 64 - 16


def test_unwritten_index_row_is_reported():
    with pytest.raises(InvariantError, match="unwritten index row"):
        model.Bank(32).lookup(0x55)


# OVERFLOW AND ERRORS
def test_threshold_is_clamped_to_the_safe_bound():
    stash = Stash(32)
    stash.write_threshold(500)
    assert stash.threshold == 154 == model.safe_threshold(32)
    assert model.safe_threshold(20) == 58 and model.occupancy_limit(20) == 60


def test_persistent_occupancy_above_the_limit_is_an_error():
    stash = Stash(20)
    blocks = {level: [(0x3000 + 4 * level + k, 0x800000) for k in range(4)] for level in range(1, 17)}
    fill(stash, 0, blocks)
    stash.lookup(0x0, evict=True)
    collect(stash)
    assert stash.persistent == 64 - 4
    assert not stash.errors and stash.overflow
    stash = Stash(20)
    blocks[17] = [(0x4000, 0x800000)]
    fill(stash, 0, blocks)
    stash.lookup(0x0, evict=True)
    collect(stash)
    assert stash.persistent == 61 and stash.errors == {"OCCUPANCY"}


# MEMORY ORDER
def memory_order_case(stale):
    tree = Tree()
    path_a, path_b, path_c = 0x000000, 0x800000, 0x040000
    block = (0x77, 0x040001)
    tree.buckets[Tree.key(0, path_a)] = [block]
    stash = Stash(32)

    fill(stash, path_a, read_path(tree, path_a, 10, range(LEVELS)))
    stash.lookup(0x0, evict=True)

    feeder = Feeder(stash, path_b)
    feeder.levels(range(LEAF_BITS, 0, -1), read_path(tree, path_b, 11, range(1, LEVELS)))
    early = list(tree.buckets.get(Tree.key(5, path_c), []))
    with pytest.raises(MemoryOrderError):
        tree.read(5, path_c, 12)

    assert emit(stash, tree, path_a, 10) == {5: [block]}
    feeder.levels([0], read_path(tree, path_b, 11, [0]))
    stash.lookup(0x0, evict=True)
    emit(stash, tree, path_b, 11)

    contents = read_path(tree, path_c, 12, range(LEVELS))
    if stale:
        contents[5] = early
    fill(stash, path_c, contents)
    stash.lookup(0x0, evict=True)
    emit(stash, tree, path_c, 12)
    return owners(stash, tree)


def test_memory_order_over_every_earlier_path_keeps_the_block():
    assert memory_order_case(stale=False) == [0x77]


def test_read_before_an_older_writeback_loses_the_block():
    assert memory_order_case(stale=True) == []


# RESETS AND BIST
def test_core_reset_empties_the_stash_and_waits_for_the_configuration():
    stash = Stash(32)
    fill(stash, 0, {24: [(0x50, 0)]})
    stash.reset_core()
    assert stash.lookup(0x50) is None and not stash.fill_beat(0, path_leaf=0)
    stash.configuration_arrives()
    assert stash.lookup(0x50).hit is False and stash.free_slots() == 256


def test_fabric_reset_keeps_the_stash():
    stash = Stash(32)
    stash.write_threshold(20)
    stash.configuration_arrives()
    fill(stash, 0, {24: [(0x60, 0)]})
    stash.reset_fabric()
    assert stash.lookup(0x60) is None
    stash.configuration_arrives()
    assert stash.lookup(0x60).hit and stash.core_threshold == 154


def test_bist_empties_the_stash_and_keeps_the_configuration():
    stash = Stash(32)
    fill(stash, 0, {24: [(0x70, 0)]})
    assert stash.run_bist() == 0
    assert stash.lookup(0x70).hit is False and stash.open_paths() == 0
