#!/usr/bin/env python3
"""Cycle-level throughput estimate of Fujieda-FP for a case folder."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fp_model  # noqa: E402

TILES = fp_model.TILES
LANES = 4
QUEUE_CREDITS = 4

# pipeline figures of the block
TIMING = dict(
    ingress_to_slab=2,      # input flop and skid buffer to the slab writer
    slab_switch=2,          # broadcast start on a closed set, SRAM read included
    send_to_queue=4,        # broadcast, feeder and tile input flops, queue write
    pop_to_credit=2,        # credit flop in the tile and in the top
    segment_queue=4,
    lane_depth=3,           # multiply lanes and the same-cycle merge ahead of the file
    drain_cycles=fp_model.DRAIN_CYCLES,
    egress_start=2,
    pass_words=fp_model.PASS_WORDS,
    ahb_transfer=4.5,       # two fabric cycles of 2.0 ns per host access
    apply_sync=6,           # request through the synchroniser into the core
    apply_release=16,       # acknowledge, request drop and acknowledge fall
    distribute=72,
)


def load_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    return values


def stream_slabs(beats):
    """Per slab: number of beats, and its words as 'd', 'r' or 'e' for the pass end."""
    words = []
    for beat in beats:
        words.extend((beat & ((1 << 64) - 1), beat >> 64))
    slabs = []
    index = 0
    while index < len(words):
        start = index
        kinds = []
        while True:
            span = fp_model.decode_descriptor(words[index])
            kinds.append("d")
            kinds.extend("r" * span["count"])
            index += 1 + span["count"]
            if span["slab_end"]:
                break
        kinds = kinds[:fp_model.SLAB_WORDS]
        if span["pass_end"]:
            kinds.append("e")
        index += index % 2
        slabs.append(dict(beats=(index - start) // 2, kinds=kinds))
    return slabs


def row_work(items, views):
    """(T, A, miss on depth) of every row for every tile, and a None for each pass end."""
    work = []
    number = 0
    for item in items:
        if item[0] == "end":
            work.append(None)
            number += 1
            continue
        _, x, y, z, _ = item
        entry = []
        for tile in range(TILES):
            mapped = fp_model.map_row(views[number][tile], x, y, z)
            if mapped["miss"]:
                entry.append((0, 0, True))
                continue
            transaxial = fp_model.transaxial_segments(mapped["ulo"], mapped["uhi"])
            axial = fp_model.axial_segments(mapped["v"])
            entry.append((len(transaxial), len(axial), False))
        work.append(entry)
    return work


class StreamMapper:
    """Release 1.0's mapper: a row a cycle, eight cycles from the queue's pop
    to the merge, with room for eight rows. Rows that miss on depth go through
    to the merge."""

    LATENCY = 8
    CAPACITY = 8

    def __init__(self, stats):
        self.rows = collections.deque()

    def busy(self):
        return bool(self.rows)

    def output(self, now):
        if self.rows and self.rows[0][0] <= now:
            return self.rows[0][1]
        return None

    def take(self):
        self.rows.popleft()

    def step(self, now, offered):
        """Moves the rows on by a cycle; returns whether the offered item was taken."""
        if offered is None or len(self.rows) >= self.CAPACITY:
            return False
        self.rows.append((now + self.LATENCY, offered))
        return True


class TwoCycleMapper:
    """Release 1.1's mapper, five stages of one row each.

    Stage 1 takes a row a cycle. Stages 2 to 4 keep a row at least two cycles
    and pass it on from its second cycle, when the stage ahead is free or
    frees in that cycle. A row that misses on depth leaves stage 2 after one
    cycle. Stage 5 is the output register, which the merge takes from. From
    the queue's pop to the merge that is eight cycles, as in 1.0.
    """

    def __init__(self, stats):
        self.stats = stats
        self.stage = [None] * 6
        self.held = [False] * 5

    def busy(self):
        return any(self.stage)

    def output(self, now):
        return self.stage[5]

    def take(self):
        self.stage[5] = None

    def step(self, now, offered):
        stage, held = self.stage, self.held
        drop = stage[2] is not None and stage[2][0] == "row" and stage[2][3]

        accept = [False] * 6
        accept[5] = stage[5] is None
        accept[4] = stage[4] is None or (held[4] and accept[5])
        accept[3] = stage[3] is None or (held[3] and accept[4])
        accept[2] = stage[2] is None or drop or (held[2] and accept[3])
        accept[1] = stage[1] is None or accept[2]

        load = [False] * 6
        load[5] = stage[4] is not None and held[4] and accept[5]
        load[4] = stage[3] is not None and held[3] and accept[4]
        load[3] = stage[2] is not None and held[2] and not drop and accept[3]
        load[2] = stage[1] is not None and accept[2]
        load[1] = offered is not None and accept[1]

        leaves = [False] * 6
        for number in range(1, 5):
            leaves[number] = load[number + 1]
        leaves[2] = leaves[2] or drop

        for number in range(5, 0, -1):
            if number in (2, 3, 4):
                held[number] = stage[number] is not None and not load[number] and not leaves[number]
            if load[number]:
                stage[number] = stage[number - 1] if number > 1 else offered
            elif leaves[number]:
                stage[number] = None

        if drop:
            self.stats["mapper drops a miss"] += 1
        return load[1]


MAPPERS = {"1.1": TwoCycleMapper, "1.0": StreamMapper}


class Tile:
    def __init__(self, index, timing, mapper):
        self.index = index
        self.timing = timing
        self.credits = QUEUE_CREDITS
        self.returns = collections.deque()
        self.queue = collections.deque()
        self.stats = collections.Counter()
        self.mapper = MAPPERS[mapper](self.stats)
        self.current = None
        self.segments = collections.deque()
        self.hold = False
        self.held_cycles = 0
        self.drain_request = collections.deque()
        self.release_at = None
        self.updates = 0

    def credit_ready(self, now):
        while self.returns and self.returns[0] <= now:
            self.returns.popleft()
            self.credits += 1
        return self.credits > 0

    def receive(self, now, item):
        self.credits -= 1
        self.queue.append((now + self.timing["send_to_queue"], item))

    def release(self):
        self.hold = False
        self.held_cycles = 0

    def issue(self, now):
        if self.hold and self.held_cycles >= self.timing["lane_depth"]:
            self.stats["issue held by drain"] += 1
            return
        lanes = LANES
        touched = 0
        while self.segments and touched < 2 and lanes:
            pushed, head = self.segments[0]
            if pushed >= now:
                break
            if head[0] == "end":
                if touched or self.hold:
                    break
                self.segments.popleft()
                self.hold = True
                self.held_cycles = 0
                self.drain_request.append(now + self.timing["lane_depth"] + 1)
                self.stats["issue token"] += 1
                return
            take = min(head[1], lanes)
            head[1] -= take
            lanes -= take
            touched += 1
            if head[1] == 0:
                self.segments.popleft()
        used = LANES - lanes
        self.updates += used
        if self.hold and used:
            self.held_cycles += 1
        if used == LANES:
            self.stats["issue four lanes"] += 1
        elif used:
            self.stats["issue partly filled"] += 1
        elif self.segments or self.current or self.mapper.busy() or self.queue:
            self.stats["issue starved"] += 1
        else:
            self.stats["issue idle"] += 1
        self.stats["lanes unused while busy"] += (LANES - used) if used else 0

    def merge(self, now):
        if self.current is None:
            self.current = self.mapper.output(now)
            if self.current is None:
                return
            self.mapper.take()
        item = self.current
        if item[0] == "end":
            if len(self.segments) < self.timing["segment_queue"]:
                self.segments.append((now, ["end", 0]))
                self.current = None
            else:
                self.stats["merge blocked"] += 1
            return
        transaxial, axial = item[1], item[2]
        if transaxial == 0:
            self.stats["merge miss"] += 1
            self.current = None
            return
        if len(self.segments) < self.timing["segment_queue"]:
            self.segments.append((now, ["segment", axial]))
            self.stats["merge segment"] += 1
            remaining = transaxial - 1
            self.current = ("row", remaining, axial) if remaining else None
        else:
            self.stats["merge blocked"] += 1

    def map(self, now):
        offered = self.queue[0][1] if self.queue and self.queue[0][0] <= now else None
        if self.mapper.step(now, offered):
            self.queue.popleft()
            self.returns.append(now + self.timing["pop_to_credit"])


class Host:
    """Runs the host program on a fractional core-cycle clock."""

    def __init__(self, entries, timing):
        self.entries = entries
        self.timing = timing
        self.position = 0
        self.ready_at = 0.0
        self.done = False

    def step(self, now, block):
        while not self.done and self.ready_at <= now:
            op, argument, data = fp_model.decode_host(self.entries[self.position])
            if op == fp_model.HOST_END:
                self.done = True
                return
            if op in (fp_model.HOST_WRITE, fp_model.HOST_READ):
                self.ready_at = max(self.ready_at, now) + self.timing["ahb_transfer"]
                if (op == fp_model.HOST_WRITE and argument == fp_model.CTRL_ADDRESS
                        and data & 1):
                    block.request_apply(now)
            elif op == fp_model.HOST_WAIT_BEATS:
                if block.beats_accepted < argument:
                    return
            elif op == fp_model.HOST_WAIT_APPLY:
                if block.apply_pending(now):
                    return
            elif op == fp_model.HOST_WAIT_CYCLES:
                self.ready_at = now + argument
            else:
                raise ValueError("unknown host op %#x" % op)
            self.position += 1
            if self.position >= len(self.entries):
                raise ValueError("host program has no end entry")


class Block:
    def __init__(self, beats, host, timing=None, mapper="1.1"):
        self.timing = dict(TIMING)
        if timing:
            self.timing.update(timing)
        self.views = fp_model.applied_views(host)
        items, _ = fp_model.decode_stream(beats)
        self.work = row_work(items, self.views)
        self.slabs = stream_slabs(beats)
        self.passes = sum(1 for entry in self.work if entry is None)
        if len(self.views) < self.passes:
            raise ValueError("%d passes but %d applies" % (self.passes, len(self.views)))
        self.tiles = [Tile(t, self.timing, mapper) for t in range(TILES)]
        self.host = Host(host, self.timing)
        self.total_beats = len(beats)
        self.stats = collections.Counter()

        # ingress and slab sets
        self.beats_accepted = 0
        self.fill_slab = 0
        self.fill_beats = 0
        self.slab_closed = {}
        self.set_free = [0, 0]

        # broadcast
        self.send_slab = 0
        self.send_word = 0
        self.send_start = None
        self.work_position = 0
        self.send_pass = 0
        self.pass_started = False

        # apply handshake
        self.apply_requests = collections.deque()
        self.config_ready = {}
        self.apply_done = []
        self.distributor_free = 0

        # drain, result buffers and egress
        self.drained = {}
        self.collector_pass = 0
        self.collector_tile = 0
        self.collector_busy_until = 0
        self.buffer_free = [0, 0]
        self.egress_free = 0
        self.last_word = None
        self.first_beat = None

    # configuration

    def request_apply(self, now):
        self.apply_requests.append(now + self.timing["apply_sync"])

    def apply_pending(self, now):
        return bool(self.apply_requests) or any(done > now for done in self.apply_done)

    def distribute(self, now):
        if not self.apply_requests or self.apply_requests[0] > now or self.distributor_free > now:
            return
        number = len(self.config_ready)
        if number >= 2 and self.drained.get(number - 2) is None:
            self.stats["apply waits for a bank"] += 1
            return
        if number >= 2 and self.drained[number - 2] > now:
            return
        self.apply_requests.popleft()
        ready = now + self.timing["distribute"]
        self.config_ready[number] = ready
        self.distributor_free = ready
        self.apply_done.append(ready + self.timing["apply_release"])

    # ingress

    def ingress(self, now):
        if self.fill_slab >= len(self.slabs):
            return
        slab_set = self.fill_slab % 2
        if self.set_free[slab_set] is None or self.set_free[slab_set] > now:
            if self.beats_accepted:
                self.stats["ingress waits for a free set"] += 1
            return
        if self.first_beat is None:
            self.first_beat = now
        self.beats_accepted += 1
        self.fill_beats += 1
        if self.fill_beats == self.slabs[self.fill_slab]["beats"]:
            self.slab_closed[self.fill_slab] = now + self.timing["ingress_to_slab"]
            self.set_free[slab_set] = None
            self.fill_slab += 1
            self.fill_beats = 0

    # broadcast

    def broadcast(self, now):
        if self.send_slab >= len(self.slabs):
            return
        closed = self.slab_closed.get(self.send_slab)
        if closed is None or closed > now:
            self.stats["broadcast waits for a slab"] += 1
            return
        if self.send_start is None:
            self.send_start = now + self.timing["slab_switch"]
        if self.send_start > now:
            self.stats["broadcast set switch"] += 1
            return
        kinds = self.slabs[self.send_slab]["kinds"]
        kind = kinds[self.send_word]
        if kind == "d":
            self.stats["broadcast descriptor"] += 1
            self.advance(now)
            return
        # an empty pass's token waits for its table like a first row
        if not self.pass_started:
            ready = self.config_ready.get(self.send_pass)
            if ready is None or ready > now:
                self.stats["broadcast waits for configuration"] += 1
                return
        if not all(tile.credit_ready(now) for tile in self.tiles):
            self.stats["broadcast waits for credits"] += 1
            for tile in self.tiles:
                if not tile.credit_ready(now):
                    tile.stats["short of credits"] += 1
            return
        entry = self.work[self.work_position]
        self.work_position += 1
        for tile in self.tiles:
            if kind == "r":
                tile.receive(now, ("row",) + entry[tile.index])
            else:
                tile.receive(now, ("end", self.send_pass))
        if kind == "r":
            self.pass_started = True
            self.stats["broadcast row"] += 1
        else:
            self.send_pass += 1
            self.pass_started = False
            self.stats["broadcast token"] += 1
        self.advance(now)

    def advance(self, now):
        self.send_word += 1
        if self.send_word == len(self.slabs[self.send_slab]["kinds"]):
            self.set_free[self.send_slab % 2] = now + 1
            self.send_slab += 1
            self.send_word = 0
            self.send_start = None

    # drain and egress

    def collect(self, now):
        if self.collector_pass >= self.passes or self.collector_busy_until > now:
            return
        number = self.collector_pass
        tile = self.tiles[self.collector_tile]
        if self.collector_tile == 0 and self.buffer_free[number % 2] > now:
            self.stats["collector waits for a result buffer"] += 1
            return
        if not tile.drain_request or tile.drain_request[0] > now:
            return
        tile.drain_request.popleft()
        end = now + self.timing["drain_cycles"]
        self.collector_busy_until = end
        tile.release_at = end
        self.collector_tile += 1
        if self.collector_tile == TILES:
            self.drained[number] = end
            start = max(end + self.timing["egress_start"], self.egress_free)
            self.egress_free = start + self.timing["pass_words"]
            self.buffer_free[number % 2] = self.egress_free
            self.last_word = self.egress_free - 1
            self.collector_pass += 1
            self.collector_tile = 0

    def run(self, limit=2000000):
        now = 0
        while self.collector_pass < self.passes or (self.last_word is not None
                                                    and now <= self.last_word):
            if now > limit:
                raise RuntimeError("no progress after %d cycles" % limit)
            self.host.step(now, self)
            self.distribute(now)
            self.collect(now)
            for tile in self.tiles:
                if tile.release_at is not None and tile.release_at <= now:
                    tile.release()
                    tile.release_at = None
                tile.issue(now)
                tile.merge(now)
                tile.map(now)
            self.broadcast(now)
            self.ingress(now)
            now += 1
        if self.first_beat is None:
            raise RuntimeError("no beat was accepted")
        return self.result()

    def result(self):
        cycles = self.last_word - self.first_beat + 1
        updates = sum(tile.updates for tile in self.tiles)
        rows = sum(1 for entry in self.work if entry is not None)
        hits = []
        for t in range(TILES):
            hit = sum(1 for entry in self.work
                      if entry is not None and entry[t][0] * entry[t][1])
            hits.append(hit / rows if rows else 0.0)
        return dict(cycles=cycles, updates=updates, rows=rows, passes=self.passes,
                    updates_per_cycle=updates / cycles, hits=hits,
                    block=dict(self.stats), tiles=[dict(tile.stats) for tile in self.tiles],
                    first_beat=self.first_beat, last_word=self.last_word,
                    config_ready=dict(self.config_ready), drained=dict(self.drained))


def estimate(beats, host, timing=None, mapper="1.1"):
    return Block(beats, host, timing, mapper).run()


def report(name, result, out=sys.stdout):
    print("%s: %d rows, %d passes, %d updates, %d cycles"
          % (name, result["rows"], result["passes"], result["updates"], result["cycles"]), file=out)
    print("  updates_per_cycle %.2f" % result["updates_per_cycle"], file=out)
    print("  hit fraction " + " ".join("%.3f" % h for h in result["hits"]), file=out)
    print("  block cycles:", file=out)
    for key, value in sorted(result["block"].items()):
        print("    %-38s %7d" % (key, value), file=out)
    print("  tile cycles (tile 0 to 7):", file=out)
    keys = sorted(set(k for stats in result["tiles"] for k in stats))
    for key in keys:
        print("    %-26s " % key + " ".join("%6d" % stats.get(key, 0)
                                            for stats in result["tiles"]), file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=["workload"])
    parser.add_argument("--root", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="change a pipeline figure, for example segment_queue=2")
    parser.add_argument("--mapper", choices=sorted(MAPPERS), default="1.1",
                        help="the mapper of release 1.1 or of release 1.0")
    arguments = parser.parse_args(argv)
    timing = {}
    for entry in arguments.set:
        key, value = entry.split("=")
        if key not in TIMING:
            parser.error("unknown figure %s" % key)
        timing[key] = float(value) if "." in value else int(value)
    for name in arguments.cases:
        folder = os.path.join(arguments.root, name)
        beats = load_hex(os.path.join(folder, "stream.hex"))
        host = load_hex(os.path.join(folder, "host.hex"))
        report(name, estimate(beats, host, timing, arguments.mapper))
    return 0


if __name__ == "__main__":
    sys.exit(main())
