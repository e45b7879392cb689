#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import twe_ref as ref  # noqa: E402

CORE_PERIOD = 8474          # ps
LINK_PERIOD = 10000         # ps
LINK_PHASE = 3217           # ps, arbitrary offset so that no link edge meets a core edge
BANKS = 4
SLOTS = 6
BANK_LATENCY = 4
INPUT_FIFO_DEPTH = 16
INPUT_READY_FREE = 6
GROUP_BEATS = 13
LIST_BUFFER_FRAMES = 256
WRITER_QUEUE = 8
SYNC_EDGES = 2


# CASE FILES
def read_hex(path):
    lines = path.read_text().split("\n")
    if not lines[0].startswith("//"):
        raise ValueError("%s: first line is not the generated-file comment" % path)
    values = []
    for number, line in enumerate(lines[1:], start=2):
        line = line.strip()
        if not line and number == len(lines):
            continue
        try:
            values.append(int(line, 16))
        except ValueError:
            raise ValueError("%s line %d: not a hex value: %r" % (path, number, line)) from None
    return values


def load_case(folder):
    folder = pathlib.Path(folder)
    meta = read_hex(folder / "meta.hex")
    case = {
        "tree": read_hex(folder / "tree.hex"),
        "boxes": [ref.box_from_word(w) for w in read_hex(folder / "groups.hex")],
        "frames": read_hex(folder / "frames.hex"),
        "index": read_hex(folder / "index.hex"),
        "tests": read_hex(folder / "tests.hex"),
        "node_count": meta[0],
    }
    if len(meta) != 5 or meta[1] != len(case["boxes"]) or meta[3] != len(case["frames"]):
        raise ValueError("%s: meta.hex does not match the other files" % folder)
    if len(case["tree"]) != meta[0] or sum(case["tests"]) != meta[2]:
        raise ValueError("%s: tree or test counts do not match meta.hex" % folder)
    return case


def clock_edge_after(time, period, phase=0):
    """Index of the first edge strictly after time."""
    return (time - phase) // period + 1


# LANE STATE
class Slot:
    __slots__ = ("active", "generation", "tag", "group", "box", "current", "state",
                 "buffer", "demand", "prefetch", "tests", "entries", "decided", "last_step")

    def __init__(self):
        self.active = False
        self.generation = 0
        self.state = "free"
        self.buffer = None
        self.demand = None
        self.prefetch = None


class Request:
    __slots__ = ("slot", "address", "demand", "generation", "created")

    def __init__(self, slot, address, demand, generation, created):
        self.slot = slot
        self.address = address
        self.demand = demand
        self.generation = generation
        self.created = created


class Lane:
    def __init__(self, number):
        self.number = number
        self.slots = [Slot() for _ in range(SLOTS)]
        self.registers = [None] * BANKS
        self.pool = []                      # requests waiting for a register
        self.returns = {}                   # cycle -> (request, grant cycle)
        self.pipe = collections.deque()     # (slot, address, cycle of entry into T1)
        self.ready_pointer = 0
        self.pool_pointer = 0
        self.starting = []                  # (cycle, slot, group)
        self.partial = [None] * SLOTS
        self.queue = collections.deque()

    def free_slots(self):
        taken = {slot for _, slot, _ in self.starting}
        return [s for s in range(SLOTS) if not self.slots[s].active and s not in taken]


# MODEL
class Model:
    def __init__(self, case, lanes, prefetch=True, buffer_frames=LIST_BUFFER_FRAMES):
        self.case = case
        self.tree = case["tree"]
        self.node_count = case["node_count"]
        self.lane_count = lanes
        self.prefetch_enable = prefetch
        self.buffer_capacity = buffer_frames
        self.lanes = [Lane(n) for n in range(lanes)]

        # input link
        self.beats = ref.input_stream(self.tree, self.node_count, case["boxes"], load_tree=False)
        self.beat_next = 0
        self.fifo = collections.deque()         # (beat, cycle from which the core sees it)
        self.fifo_pops = collections.deque()    # link edge from which the write side sees a pop
        self.fifo_seen = 0                      # entries as seen by the write side
        self.in_ready = False
        self.link_edge = 0
        self.assembly = []
        self.decoded = None                     # complete group waiting for dispatch
        self.dispatch = None
        self.dispatch_pointer = 0
        self.group_next = 0

        # list buffer and output link
        self.write_port = None                  # (lane, frame, cycle of word 1)
        self.write_pointer = 0
        self.writer_pointer = 0
        self.buffer_frames = collections.deque()   # (frame, link edge from which it can be read)
        self.releases = collections.deque()        # core cycle from which a release is seen
        self.released_seen = 0
        self.sending = None
        self.word_slots = 0
        self.words_sent = 0
        self.words_window = None
        self.buffer_peak = 0
        self.received = []

        # statistics
        self.stats = collections.Counter()
        self.walks_done = 0
        self.first_start = None
        self.last_end = None
        self.group_tests = {}
        self.group_entries = {}

    # INPUT LINK AND DISPATCH
    def link_step(self, edge):
        time = edge * LINK_PERIOD + LINK_PHASE
        while self.fifo_pops and self.fifo_pops[0] <= edge:
            self.fifo_pops.popleft()
            self.fifo_seen -= 1
        if self.in_ready and self.beat_next < len(self.beats):
            core_cycle = clock_edge_after(time, CORE_PERIOD) + SYNC_EDGES - 1
            self.fifo.append((self.beats[self.beat_next], core_cycle))
            self.beat_next += 1
            self.fifo_seen += 1
        self.in_ready = INPUT_FIFO_DEPTH - self.fifo_seen >= INPUT_READY_FREE

        # output words start at rising edges of out_clk
        if edge % 2 == 0:
            self.out_word(edge, time)

    def decoder_step(self, cycle):
        if self.decoded is None and self.fifo and self.fifo[0][1] <= cycle:
            beat, _ = self.fifo.popleft()
            time = (cycle + 1) * CORE_PERIOD
            self.fifo_pops.append(clock_edge_after(time, LINK_PERIOD, LINK_PHASE) + SYNC_EDGES - 1)
            self.assembly.append(beat)
            if len(self.assembly) == GROUP_BEATS:
                tag = self.assembly[0] & 0xFFF
                box = tuple(self.assembly[1 + 2 * i] | self.assembly[2 + 2 * i] << 16 for i in range(6))
                self.decoded = (self.group_next, tag, box)
                self.group_next += 1
                self.assembly = []
                return True
        return False

    def dispatch_step(self, cycle):
        # the group handed over in this cycle reaches its slot at the next edge plus one
        if self.dispatch is None:
            return False
        for k in range(self.lane_count):
            lane = self.lanes[(self.dispatch_pointer + k) % self.lane_count]
            free = lane.free_slots()
            if free:
                lane.starting.append((cycle + 2, free[0], self.dispatch))
                self.dispatch_pointer = (lane.number + 1) % self.lane_count
                self.dispatch = None
                return True
        return False

    # CROSSBAR
    def crossbar(self, cycle):
        grants = {}
        banks_taken = set()
        order = [(cycle + k) % self.lane_count for k in range(self.lane_count)]
        for demand_pass in (True, False):
            for n in order:
                if n in grants:
                    continue
                registers = self.lanes[n].registers
                choices = [b for b in ((cycle + n + k) % BANKS for k in range(BANKS))
                           if registers[b] is not None and registers[b].demand == demand_pass
                           and b not in banks_taken]
                if not choices:
                    continue
                grants[n] = choices[0]
                banks_taken.add(choices[0])
        return grants

    # LANE
    def writer_ready(self, lane):
        in_flight = len(lane.pipe) + 1
        return WRITER_QUEUE - len(lane.queue) >= 2 * in_flight

    def lane_step(self, lane, cycle, grant_bank):
        slots = lane.slots
        new_prefetch = []

        # grant
        if grant_bank is not None:
            request = lane.registers[grant_bank]
            lane.registers[grant_bank] = None
            lane.returns[cycle + BANK_LATENCY] = (request, cycle)
            slot = slots[request.slot]
            self.stats["grants"] += 1
            if request.demand:
                self.stats["demand_grants"] += 1
                self.stats["demand_wait"] += cycle - request.created
                slot.demand = ("flight", request.address)
                self.issue_prefetch(lane, request.slot, cycle, new_prefetch)
            else:
                self.stats["prefetch_grants"] += 1
                slot.prefetch = ("flight", request.address)

        # return at the lane data register
        arrival = lane.returns.pop(cycle, None)
        enter = None
        if arrival is not None:
            request, _ = arrival
            slot = slots[request.slot]
            useful = slot.active and slot.generation == request.generation
            if useful and slot.state == "wait" and request.address == slot.current:
                slot.demand = None
                enter = (request.slot, request.address)
            elif (useful and slot.prefetch == ("flight", request.address)
                  and request.address == slot.current + 1 and slot.buffer is None):
                slot.buffer = request.address
            else:
                self.stats["prefetch_dropped" if not request.demand else "demand_dropped"] += 1
                if useful and slot.prefetch == ("flight", request.address):
                    slot.prefetch = None

        # entry into T1
        ready = self.writer_ready(lane)
        if not ready:
            self.stats["writer_stall"] += 1
        if enter is not None and not ready:
            slot = slots[enter[0]]
            slot.buffer = enter[1]
            slot.state = "ready"
            enter = None
        if enter is None and ready:
            for k in range(SLOTS):
                s = (lane.ready_pointer + k) % SLOTS
                if slots[s].active and slots[s].state == "ready":
                    enter = (s, slots[s].current)
                    slots[s].buffer = None
                    lane.ready_pointer = (s + 1) % SLOTS
                    break
        if enter is not None:
            s, address = enter
            slots[s].state = "test"
            lane.pipe.append((s, address, cycle))
            self.stats["tests"] += 1
        else:
            self.stats["idle_cycles"] += 1
            if any(slot.active and slot.state == "wait" for slot in slots):
                self.stats["idle_waiting"] += 1
            if lane.free_slots():
                self.stats["idle_free_slot"] += 1

        # T3 decision
        demand_from_t3 = None
        if lane.pipe and lane.pipe[0][2] == cycle - 2:
            s, address, _ = lane.pipe.popleft()
            demand_from_t3 = self.decide(lane, s, address, cycle, new_prefetch)

        # request registers
        self.load_registers(lane, cycle, demand_from_t3, new_prefetch)

        # walk starts reach their slots
        while lane.starting and lane.starting[0][0] == cycle + 1:
            _, s, group = lane.starting.pop(0)
            self.start_walk(lane, s, group, cycle)

    def issue_prefetch(self, lane, s, cycle, new_prefetch):
        slot = lane.slots[s]
        address = slot.current + 1
        if not self.prefetch_enable or address >= self.node_count or slot.prefetch is not None:
            return
        request = Request(s, address, False, slot.generation, cycle)
        slot.prefetch = ("pool", address)
        new_prefetch.append(request)

    def cancel_prefetch(self, lane, s):
        slot = lane.slots[s]
        if slot.prefetch is None:
            return
        if slot.prefetch[0] == "pool":
            lane.pool = [r for r in lane.pool if not (r.slot == s and not r.demand)]
        elif slot.prefetch[0] == "register":
            b = slot.prefetch[1] % BANKS
            held = lane.registers[b]
            assert held is not None and held.slot == s and not held.demand
            lane.registers[b] = None
        slot.prefetch = None

    def decide(self, lane, s, address, cycle, new_prefetch):
        slot = lane.slots[s]
        word = self.tree[address] if address < len(self.tree) else 0
        entry, next_address = ref.step(word, address, slot.box)
        slot.tests += 1
        ended = ref.walk_ends(address, next_address, self.node_count)
        self.write_result(lane, s, entry, ended)
        if entry is not None:
            slot.entries.append(entry)
        self.stats["interval_" + slot.last_step] += cycle + 1 - slot.decided
        self.stats["count_" + slot.last_step] += 1
        slot.decided = cycle + 1

        if ended:
            self.cancel_prefetch(lane, s)
            if slot.buffer is not None:
                self.stats["prefetch_dropped"] += 1
            slot.buffer = None
            slot.active = False
            slot.state = "free"
            slot.generation ^= 1
            self.end_walk(slot, cycle)
            return None

        if next_address == address + 1:
            self.stats["descents"] += 1
            slot.current = next_address
            where = slot.prefetch[0] if slot.prefetch else None
            if where is not None and slot.buffer == next_address:
                self.stats["descent_buffered"] += 1
                slot.last_step = "descent_buffered"
                slot.prefetch = None
                slot.state = "ready"
                self.issue_prefetch(lane, s, cycle, new_prefetch)
                return None
            if where == "flight":
                self.stats["descent_in_flight"] += 1
                slot.last_step = "descent_in_flight"
                slot.prefetch = None
                slot.demand = ("flight", next_address)
                slot.state = "wait"
                self.issue_prefetch(lane, s, cycle, new_prefetch)
                return None
            slot.state = "wait"
            slot.last_step = "descent_prefetch_waiting"
            if where == "pool":
                self.stats["descent_prefetch_waiting"] += 1
                for r in lane.pool:
                    if r.slot == s and not r.demand:
                        r.demand = True
                        r.created = cycle + 1
                slot.prefetch = None
                slot.demand = ("pool", next_address)
                return None
            if where == "register":
                self.stats["descent_prefetch_waiting"] += 1
                held = lane.registers[next_address % BANKS]
                held.demand = True
                held.created = cycle + 1
                slot.prefetch = None
                slot.demand = ("register", next_address)
                return None
            self.stats["descent_no_prefetch"] += 1
            slot.last_step = "descent_no_prefetch"
            slot.demand = ("t3", next_address)
            return Request(s, next_address, True, slot.generation, cycle + 1)

        self.stats["skips"] += 1
        slot.last_step = "skip"
        self.cancel_prefetch(lane, s)
        if slot.buffer is not None:
            self.stats["prefetch_dropped"] += 1
        slot.buffer = None
        slot.generation ^= 1
        slot.current = next_address
        slot.state = "wait"
        slot.demand = ("t3", next_address)
        return Request(s, next_address, True, slot.generation, cycle + 1)

    def load_registers(self, lane, cycle, demand_from_t3, new_prefetch):
        registers = lane.registers
        if demand_from_t3 is not None:
            b = demand_from_t3.address % BANKS
            held = registers[b]
            slot = lane.slots[demand_from_t3.slot]
            if held is None:
                registers[b] = demand_from_t3
                slot.demand = ("register", demand_from_t3.address)
            elif not held.demand:
                lane.slots[held.slot].prefetch = ("pool", held.address)
                lane.pool.append(held)
                registers[b] = demand_from_t3
                slot.demand = ("register", demand_from_t3.address)
                self.stats["prefetch_displaced"] += 1
            else:
                lane.pool.append(demand_from_t3)
                slot.demand = ("pool", demand_from_t3.address)
                self.stats["t3_to_pool"] += 1
        lane.pool.extend(new_prefetch)

        # pool into free registers, demand first, rotating among slots
        for b in range(BANKS):
            if registers[b] is not None:
                continue
            best = None
            for request in lane.pool:
                if request.address % BANKS != b:
                    continue
                rank = (0 if request.demand else 1, (request.slot - lane.pool_pointer) % SLOTS)
                if best is None or rank < best[0]:
                    best = (rank, request)
            if best is None:
                continue
            request = best[1]
            lane.pool.remove(request)
            registers[b] = request
            slot = lane.slots[request.slot]
            if request.demand:
                slot.demand = ("register", request.address)
            else:
                slot.prefetch = ("register", request.address)
            lane.pool_pointer = (request.slot + 1) % SLOTS

    def start_walk(self, lane, s, group, cycle):
        number, tag, box = group
        slot = lane.slots[s]
        slot.active = True
        slot.group = number
        slot.tag = tag
        slot.box = box
        slot.current = 0
        slot.state = "wait"
        slot.buffer = None
        slot.prefetch = None
        slot.tests = 0
        slot.entries = []
        slot.decided = cycle + 1
        slot.last_step = "start"
        slot.demand = ("pool", 0)
        lane.pool.append(Request(s, 0, True, slot.generation, cycle + 1))
        lane.partial[s] = [tag, [], False]
        if self.first_start is None:
            self.first_start = cycle + 1

    def end_walk(self, slot, cycle):
        self.walks_done += 1
        self.last_end = cycle + 1
        self.group_tests[slot.group] = slot.tests
        self.group_entries[slot.group] = list(slot.entries)

    # LIST WRITER
    def write_result(self, lane, s, entry, ended):
        tag, entries, started = lane.partial[s]
        slot_field = lane.number * 8 + s
        if entry is not None:
            entries.append(entry)
            if not started and len(entries) == 9:
                lane.queue.append(ref.pack_frame(ref.KIND_START, slot_field, [tag] + entries))
                entries = []
                started = True
            elif started and len(entries) == ref.ENTRIES_PER_FRAME:
                lane.queue.append(ref.pack_frame(ref.KIND_BODY, slot_field, entries))
                entries = []
        if ended:
            if started:
                lane.queue.append(ref.pack_frame(ref.KIND_END, slot_field, [len(entries)] + entries))
            else:
                lane.queue.append(ref.pack_frame(ref.KIND_START_END, slot_field, [tag, len(entries)] + entries))
            lane.partial[s] = None
        else:
            lane.partial[s] = [tag, entries, started]
        if len(lane.queue) > WRITER_QUEUE:
            raise AssertionError("list writer queue overflow in lane %d" % lane.number)

    # LIST BUFFER
    def list_buffer_step(self, cycle):
        while self.releases and self.releases[0] <= cycle:
            self.releases.popleft()
            self.released_seen += 1
        if self.write_port is not None:
            _, frame, last = self.write_port
            if cycle == last:
                commit = (cycle + 1) * CORE_PERIOD
                edge = clock_edge_after(commit, LINK_PERIOD, LINK_PHASE) + SYNC_EDGES
                self.buffer_frames.append((frame, edge))
                self.write_port = None
            return
        if self.write_pointer - self.released_seen >= self.buffer_capacity:
            self.stats["buffer_full_cycles"] += 1
            return
        for k in range(self.lane_count):
            lane = self.lanes[(self.writer_pointer + k) % self.lane_count]
            if lane.queue:
                self.write_port = (lane.number, lane.queue.popleft(), cycle + 1)
                self.write_pointer += 1
                self.writer_pointer = (lane.number + 1) % self.lane_count
                fill = self.write_pointer - (self.words_sent // 2)
                self.buffer_peak = max(self.buffer_peak, fill)
                break

    # OUTPUT LINK
    def out_word(self, edge, time):
        self.word_slots += 1
        if self.sending is not None:
            frame = self.sending
            self.sending = None
            self.words_sent += 1
            self.received.append(frame)
            release = time + 2 * LINK_PERIOD
            self.releases.append(clock_edge_after(release, CORE_PERIOD) + SYNC_EDGES - 1)
            return
        if self.buffer_frames and self.buffer_frames[0][1] <= edge:
            self.sending = self.buffer_frames.popleft()[0]
            self.words_sent += 1

    # RUN
    def busy(self):
        if self.group_next < len(self.case["boxes"]) or self.dispatch is not None or self.decoded is not None:
            return True
        for lane in self.lanes:
            if lane.starting or lane.queue or any(slot.active for slot in lane.slots):
                return True
        return self.write_port is not None or self.buffer_frames or self.sending is not None

    def run(self, limit=2_000_000):
        cycle = 0
        while self.busy():
            if cycle > limit:
                raise AssertionError("model did not finish in %d cycles" % limit)
            end_time = (cycle + 1) * CORE_PERIOD
            while self.link_edge * LINK_PERIOD + LINK_PHASE < end_time:
                self.link_step(self.link_edge)
                self.link_edge += 1

            if self.dispatch_step(cycle) or self.dispatch is None:
                if self.decoded is not None and self.dispatch is None:
                    self.dispatch = self.decoded
                    self.decoded = None
            self.decoder_step(cycle)

            grants = self.crossbar(cycle)
            for lane in self.lanes:
                self.lane_step(lane, cycle, grants.get(lane.number))
            self.list_buffer_step(cycle)
            if self.last_end is not None and self.words_window is None and self.walks_done == len(self.case["boxes"]):
                self.words_window = (self.words_sent, self.word_slots)
            cycle += 1
        self.cycles = cycle
        if self.words_window is None:
            self.words_window = (self.words_sent, self.word_slots)

    # CHECK
    def check(self):
        case = self.case
        errors = []
        open_walks = {}
        finished = collections.defaultdict(list)
        for frame in self.received:
            kind, slot_field, fields = ref.frame_fields(frame)
            if kind in (ref.KIND_START, ref.KIND_START_END):
                if slot_field in open_walks:
                    errors.append("walk slot %d restarted before its end" % slot_field)
                open_walks[slot_field] = (fields[0], [])
            if slot_field not in open_walks:
                errors.append("frame for walk slot %d without a start" % slot_field)
                continue
            open_walks[slot_field][1].append(frame & ~0x1F)
            if kind in (ref.KIND_END, ref.KIND_START_END):
                tag, frames = open_walks.pop(slot_field)
                finished[tag].append(frames)
        for group in range(len(case["boxes"])):
            first, count = case["index"][group] >> 16, case["index"][group] & 0xFFFF
            expected = case["frames"][first:first + count]
            tag = group % 4096
            if expected not in finished[tag]:
                errors.append("group %d: list differs from the reference" % group)
            else:
                finished[tag].remove(expected)
            entries, tests = ref.walk(case["tree"], case["node_count"], case["boxes"][group])
            if self.group_tests.get(group) != tests or tests != case["tests"][group]:
                errors.append("group %d: %s tests against %d" % (group, self.group_tests.get(group), tests))
            if self.group_entries.get(group) != entries:
                errors.append("group %d: entries differ" % group)
        if open_walks or any(finished.values()):
            errors.append("frames left over after the last walk")
        if self.stats["demand_dropped"]:
            errors.append("%d demand reads returned to a slot that had moved on" % self.stats["demand_dropped"])
        return errors


def figures(model):
    stats = model.stats
    lanes = model.lane_count
    walk_cycles = model.last_end - model.first_start
    tests = stats["tests"]
    words, slots = model.words_window
    descents = ("descent_buffered", "descent_in_flight", "descent_prefetch_waiting", "descent_no_prefetch")
    return [
        ("lanes", lanes),
        ("groups", len(model.case["boxes"])),
        ("tests", tests),
        ("walk_cycles", walk_cycles),
        ("tests_per_lane_cycle", tests / (lanes * walk_cycles)),
        ("tests_per_cycle", tests / walk_cycles),
        ("grants_per_lane_cycle", stats["grants"] / (lanes * walk_cycles)),
        ("demand_grants_per_lane_cycle", stats["demand_grants"] / (lanes * walk_cycles)),
        ("prefetch_grants_per_test", stats["prefetch_grants"] / tests),
        ("prefetch_dropped_per_test", stats["prefetch_dropped"] / tests),
        ("demand_wait_cycles", stats["demand_wait"] / max(1, stats["demand_grants"])),
        ("skip_step_cycles", stats["interval_skip"] / max(1, stats["count_skip"])),
        ("descent_step_cycles", sum(stats["interval_" + k] for k in descents) / max(1, sum(stats["count_" + k] for k in descents))),
        ("descent_hit_fraction", (stats["descent_buffered"] + stats["descent_in_flight"]) / max(1, stats["descents"])),
        ("link_load", words / slots),
        ("list_buffer_peak_frames", model.buffer_peak),
        ("writer_stall_per_lane_cycle", stats["writer_stall"] / (lanes * walk_cycles)),
        ("idle_waiting_per_lane_cycle", stats["idle_waiting"] / (lanes * walk_cycles)),
        ("idle_free_slot_per_lane_cycle", stats["idle_free_slot"] / (lanes * walk_cycles)),
        ("buffer_full_cycles", stats["buffer_full_cycles"]),
        ("total_cycles", model.cycles),
    ]


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the Betimes-TWE lanes and links")
    parser.add_argument("case", help="folder written by tests/cases/generate.py")
    parser.add_argument("--lanes", type=int, default=3, choices=(1, 2, 3))
    parser.add_argument("--no-prefetch", action="store_true", help="as CTRL bit 3 cleared")
    parser.add_argument("--buffer-frames", type=int, default=LIST_BUFFER_FRAMES,
                        help="list buffer size; a large value shows the rate of the lanes alone")
    parser.add_argument("--gate", type=float, default=None,
                        help="fail unless tests_per_lane_cycle reaches this value")
    args = parser.parse_args()

    case = load_case(args.case)
    model = Model(case, args.lanes, prefetch=not args.no_prefetch, buffer_frames=args.buffer_frames)
    model.run()
    errors = model.check()
    results = figures(model)
    for name, value in results:
        if isinstance(value, float):
            print("FIGURE %s %.4f" % (name, value))
        else:
            print("FIGURE %s %d" % (name, value))
    for error in errors[:20]:
        print("ERROR", error)
    if errors:
        print("FAIL lists: %d errors" % len(errors))
        return 1
    print("PASS lists: %d groups match the reference" % len(case["boxes"]))
    if args.gate is not None:
        rate = dict(results)["tests_per_lane_cycle"]
        if rate < args.gate:
            print("FAIL tests_per_lane_cycle %.4f below %.2f" % (rate, args.gate))
            return 1
        print("PASS tests_per_lane_cycle %.4f at least %.2f" % (rate, args.gate))
    return 0


if __name__ == "__main__":
    sys.exit(main())
