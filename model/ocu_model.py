NEUTRAL = (0x0000, 0xFFFF)
COUNT_MAX = (1 << 40) - 1

OP_DRAW = 0x1
OP_QUERY_BEGIN = 0x2
OP_QUERY_END = 0x3
OP_CONFIG_WRITE = 0x4
OP_SUMMARY_CLEAR = 0x5

KIND_RENDER = 0
KIND_CULL = 1
KIND_SPECULATIVE = 2
KIND_REPLAY = 3


def field(word, msb, lsb):
    return (word >> lsb) & ((1 << (msb - lsb + 1)) - 1)


def request_word(tag, tx0, ty0, width_m1, height_m1, z):
    return (tag << 38) | (tx0 << 30) | (ty0 << 23) | (width_m1 << 19) | (height_m1 << 16) | z


def verdict_word(tag, cull, occluded, tiles, extra):
    return (tag << 14) | (cull << 13) | (occluded << 9) | (tiles << 3) | extra


def draw_command(draw_id, bv, predicated):
    return (OP_DRAW << 60) | (bv << 48) | (predicated << 16) | draw_id


def begin_command(slot):
    return (OP_QUERY_BEGIN << 60) | (slot << 40)


def end_command(slot, bv):
    return (OP_QUERY_END << 60) | (bv << 48) | (slot << 40)


def config_command(address, value):
    return (OP_CONFIG_WRITE << 60) | (address << 32) | value


def clear_command():
    return OP_SUMMARY_CLEAR << 60


def beat_word(epoch=0, samples=None, update=None, counted=True):
    """samples is (slot, mask, last) and update is (tile, zmin, zmax); either may be None. A beat that
    is not counted (a replayed draw's) carries the sample fields with sample_valid low."""
    word = epoch << 116
    if samples is not None:
        slot, mask, last = samples
        word |= (int(counted) << 115) | (int(last) << 114) | (slot << 108) | (mask << 44)
    if update is not None:
        tile, zmin, zmax = update
        word |= (1 << 43) | (tile << 32) | (zmax << 16) | zmin
    return word


def fe_word(kind, seq, bv, draw_id):
    return (kind << 30) | (seq << 24) | (bv << 14) | draw_id


def result_word(slot, bv, total, seq):
    return (slot << 58) | (bv << 48) | (total << 6) | seq


def local_tile(tx, ty):
    return ((ty // 4) % 32) * 64 + (tx // 4) % 64


def bank_and_word(tile):
    ly, lx = tile >> 6, tile & 63
    return ((ly & 1) << 1) | ((lx >> 1) & 1), ((ly >> 1) << 4) | (lx >> 2)


# The model has no cycles. Transfers are applied in the order of acceptance, and retire() is called
# only where every query whose end beats are in has retired, so no race that the specification leaves
# free in time can occur inside it: a request sees every update and configuration write given before
# it, and a command never waits. Draws and configuration writes are applied in command order, which
# is the order that speculate_disable follows.
class Cluster:
    def __init__(self, cluster_id=0):
        self.cluster_id = cluster_id
        self.reset()

    def reset(self):
        self.summary = [[NEUTRAL] * 2048 for _ in range(4)]
        self.cull_enable = 1
        self.compare_greater = 0
        self.speculate_disable = 0
        self.epoch = 0
        self.count = [[0] * 64 for _ in range(4)]
        self.end_flag = [[False] * 64 for _ in range(4)]
        self.queue = []
        self.sequence = 0
        self.open_slots = set()
        self.visible = [1] * 1024
        self.table = []

    # coarse cull

    def tested_tiles(self, word):
        tx0, ty0 = field(word, 37, 30), field(word, 29, 23)
        width, height = field(word, 22, 19) + 1, field(word, 18, 16) + 1
        tiles = [[] for _ in range(4)]
        for ty in range(ty0, min(ty0 + height, 128)):
            if ty % 4 != self.cluster_id:
                continue
            for tx in range(tx0, min(tx0 + width, 256)):
                tiles[tx % 4].append(local_tile(tx, ty))
        return tiles

    def occluded(self, bounds, z):
        zmin, zmax = bounds
        return z < zmin if self.compare_greater else z > zmax

    def request(self, word):
        z = field(word, 15, 0)
        tiles = self.tested_tiles(word)
        flags = 0
        extra = 0
        for k in range(4):
            if all(self.occluded(self.summary[k][t], z) for t in tiles[k]):
                flags |= 1 << k
            words = {}
            for t in tiles[k]:
                bank, address = bank_and_word(t)
                words.setdefault(bank, set()).add(address)
            extra += int(any(len(a) > 1 for a in words.values()))
        cull = int(self.cull_enable == 1 and flags == 0xF)
        total = sum(len(t) for t in tiles)
        return verdict_word(field(word, 47, 38), cull, flags, total, extra)

    # depth results

    def beat(self, link, word):
        if field(word, 43, 43) and field(word, 117, 116) == self.epoch:
            self.summary[link][field(word, 42, 32)] = (field(word, 15, 0), field(word, 31, 16))
        if field(word, 115, 115):
            slot = field(word, 113, 108)
            ones = bin(field(word, 107, 44)).count("1")
            self.count[link][slot] = min(self.count[link][slot] + ones, COUNT_MAX)
            if field(word, 114, 114):
                self.end_flag[link][slot] = True

    # commands

    def command(self, word):
        """Returns the fe_ words that the command produces."""
        op = field(word, 63, 60)
        if op == OP_DRAW:
            return [self.draw(field(word, 13, 0), field(word, 57, 48), field(word, 16, 16))]
        if op == OP_QUERY_BEGIN:
            slot = field(word, 45, 40)
            if any(entry[0] == slot for entry in self.queue):
                raise ValueError("slot %d begun again before its query result" % slot)
            self.open_slots.add(slot)
        elif op == OP_QUERY_END:
            slot = field(word, 45, 40)
            self.open_slots.discard(slot)
            self.queue.append((slot, field(word, 57, 48), self.sequence))
            self.sequence = (self.sequence + 1) % 64
        elif op == OP_CONFIG_WRITE:
            if field(word, 35, 32) == 0:
                self.cull_enable = field(word, 0, 0)
                self.compare_greater = field(word, 1, 1)
                self.speculate_disable = field(word, 2, 2)
        elif op == OP_SUMMARY_CLEAR:
            self.epoch = (self.epoch + 1) % 4
            self.summary = [[NEUTRAL] * 2048 for _ in range(4)]
        return []

    def queue_full(self):
        return len(self.queue) >= 64

    def draw(self, draw_id, bv, predicated):
        if not predicated:
            return fe_word(KIND_RENDER, 0, bv, draw_id)
        youngest = None
        for entry in self.queue:
            if entry[1] == bv:
                youngest = entry
        if youngest is None:
            kind = KIND_RENDER if self.visible[bv] else KIND_CULL
            return fe_word(kind, 0, bv, draw_id)
        if self.open_slots or len(self.table) >= 16 or self.speculate_disable:
            return fe_word(KIND_RENDER, 0, bv, draw_id)
        seq = youngest[2]
        self.table.append((draw_id, bv, seq))
        return fe_word(KIND_SPECULATIVE, seq, bv, draw_id)

    # retire

    def retire(self):
        """Retires every head whose end beats are in; returns (qr_ words, replay fe_ words).

        Replays come in the order of the retires that cause them. A release sends nothing on fe_: the
        front end learns of it from the zero sum of the query result with the draw's sequence number.
        """
        results = []
        replays = []
        while self.queue:
            slot, bv, seq = self.queue[0]
            if not all(self.end_flag[k][slot] for k in range(4)):
                break
            total = sum(self.count[k][slot] for k in range(4))
            for k in range(4):
                self.count[k][slot] = 0
                self.end_flag[k][slot] = False
            self.queue.pop(0)
            results.append(result_word(slot, bv, total, seq))
            self.visible[bv] = int(total != 0)
            keep = []
            for entry in self.table:
                if entry[2] != seq:
                    keep.append(entry)
                elif total != 0:
                    replays.append(fe_word(KIND_REPLAY, seq, entry[1], entry[0]))
            self.table = keep
        return results, replays


def self_test():
    model = Cluster(cluster_id=1)
    tile = local_tile(5, 1)
    model.beat(1, beat_word(update=(tile, 0x0800, 0x1000)))
    verdict = model.request(request_word(3, 5, 1, 0, 0, 0x8000))
    assert field(verdict, 13, 13) == 1 and field(verdict, 8, 3) == 1, hex(verdict)
    assert field(model.request(request_word(3, 5, 1, 0, 0, 0x1000)), 13, 13) == 0
    assert field(model.request(request_word(3, 5, 0, 0, 0, 0x8000)), 13, 9) == 0x1F
    assert field(model.request(request_word(0, 5, 1, 15, 0, 0)), 2, 0) == 3
    model.command(begin_command(0))
    model.command(end_command(0, 7))
    model.command(begin_command(1))
    model.command(end_command(1, 7))
    assert field(model.command(draw_command(9, 7, 1))[0], 31, 24) == (KIND_SPECULATIVE << 6) | 1
    for k in range(4):
        model.beat(k, beat_word(samples=(0, 0, True)))
        model.beat(k, beat_word(samples=(1, 0x1F if k == 0 else 0, True)))
    results, replays = model.retire()
    assert [field(r, 47, 6) for r in results] == [0, 5]
    assert replays == [fe_word(KIND_REPLAY, 1, 7, 9)]
    model.command(begin_command(2))
    model.command(end_command(2, 8))
    assert field(model.command(draw_command(10, 8, 1))[0], 31, 24) == (KIND_SPECULATIVE << 6) | 2
    model.command(config_command(0, 0x5))
    assert model.command(draw_command(11, 8, 1)) == [fe_word(KIND_RENDER, 0, 8, 11)]
    assert model.command(draw_command(12, 7, 1)) == [fe_word(KIND_RENDER, 0, 7, 12)]
    model.command(config_command(0, 0x1))
    assert field(model.command(draw_command(13, 8, 1))[0], 31, 30) == KIND_SPECULATIVE
    model.command(config_command(0, 0x4))
    for k in range(4):
        model.beat(k, beat_word(samples=(2, 1 if k == 3 else 0, True)))
    results, replays = model.retire()
    assert [field(r, 47, 6) for r in results] == [1]
    assert replays == [fe_word(KIND_REPLAY, 2, 8, 10), fe_word(KIND_REPLAY, 2, 8, 13)]
    model.reset()
    assert model.speculate_disable == 0
    model.command(begin_command(2))
    model.command(end_command(2, 8))
    try:
        model.command(begin_command(2))
    except ValueError:
        pass
    else:
        raise AssertionError("a slot was begun again before its query result")
    print("ocu_model self-test passed")


if __name__ == "__main__":
    self_test()
