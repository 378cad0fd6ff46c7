"""Cycle-accurate reference model of the Ventnor-AGU block.

Each call to clock() takes the inputs of one cycle and computes every register
at the following edge. Outputs are read from the registers (ready, dc_out,
sq_out), as every output of the block is driven from a flip-flop.
"""

from collections import deque

MASK64 = (1 << 64) - 1
MASK48 = (1 << 48) - 1
VB_DEPTH = 21
LOAD_PORTS = 4
STORE_PORTS = 2
WAYS = 12
SETS = 64

COUNT_LOADS = 0
COUNT_STORES = 1
COUNT_BANK_REPLAYS = 2
COUNT_CARRY = 3
COUNT_WAY_MISSES = 4
COUNT_FROZEN = 5
COUNT_FILLS = 6
COUNT_HITS = 7


def rotl10(x, k):
    k %= 10
    return ((x << k) | (x >> (10 - k))) & 0x3FF


def reverse10(x):
    return int(format(x, "010b")[::-1], 2)


def utag_hash(vtag, select):
    c0 = vtag & 0x3FF
    c1 = (vtag >> 10) & 0x3FF
    c2 = (vtag >> 20) & 0x3FF
    c3 = (vtag >> 30) & 0x3F
    if select == 0:
        return c0 ^ c1 ^ c2 ^ c3
    if select == 1:
        return c0 ^ rotl10(c1, 1) ^ rotl10(c2, 2) ^ rotl10(c3, 3)
    if select == 2:
        return c0 ^ rotl10(c1, 3) ^ rotl10(c2, 6) ^ rotl10(c3, 9)
    return c0 ^ reverse10(c1) ^ rotl10(c2, 5) ^ reverse10(c3)


def sign_extend32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def address_checks(va, size):
    top = va >> 47
    fault = 0 if top in (0, (1 << 17) - 1) else 1
    if va & ((1 << size) - 1):
        fault |= 2
    return fault


class Issue:
    """Fields of one issue-link transfer, as seen on iss_P_*."""

    __slots__ = ("base", "index", "disp", "scale", "base_src", "index_src",
                 "size", "tag")

    def __init__(self, base, index, disp, scale, base_src, index_src, size,
                 tag):
        self.base = base
        self.index = index
        self.disp = disp
        self.scale = scale
        self.base_src = base_src
        self.index_src = index_src
        self.size = size
        self.tag = tag


class Op:
    """A load or store inside the port pipeline."""

    __slots__ = ("base", "index", "disp", "scale", "size", "tag", "replay",
                 "va", "fault", "read_set", "tags_read", "valid_read",
                 "suppressed", "hit", "way", "carry")

    def __init__(self):
        self.replay = False
        self.va = 0
        self.fault = 0
        self.read_set = 0
        self.tags_read = None
        self.valid_read = 0
        self.suppressed = False
        self.hit = False
        self.way = 0
        self.carry = False


class Entry:
    """Replay-queue and way-miss FIFO entry."""

    __slots__ = ("va", "size", "tag", "way", "way_known")

    def __init__(self, va, size, tag, way, way_known):
        self.va = va
        self.size = size
        self.tag = tag
        self.way = way
        self.way_known = way_known


class Departure:
    """Contents of one dc_ldN output register and of the verify places."""

    __slots__ = ("va", "size", "tag", "way", "hit", "fault", "suppressed",
                 "probe")

    def __init__(self, va, size, tag, way, hit, fault, suppressed,
                 probe=False):
        self.va = va
        self.size = size
        self.tag = tag
        self.way = way if hit else 0
        self.hit = hit
        self.fault = fault
        self.suppressed = suppressed
        self.probe = probe

    @property
    def addr(self):
        return self.va & MASK48

    @property
    def bank(self):
        return (1 << self.way) if self.hit else 0


class Report:
    """One dc_vfyN report."""

    __slots__ = ("valid", "way_miss", "present", "way")

    def __init__(self, valid=False, way_miss=False, present=False, way=0):
        self.valid = valid
        self.way_miss = way_miss
        self.present = present
        self.way = way


class Inputs:
    """Inputs of one clk cycle."""

    __slots__ = ("issue", "rbus_valid", "rbus_data", "reports", "fill",
                 "flush")

    def __init__(self):
        self.issue = [None] * (LOAD_PORTS + STORE_PORTS)
        self.rbus_valid = [False] * 12
        self.rbus_data = [0] * 12
        self.reports = [None] * LOAD_PORTS
        self.fill = None
        self.flush = False


class AguModel:

    def __init__(self, rq_depth=32, suppress_learning=True):
        if not 16 <= rq_depth <= 48:
            raise ValueError("RQ_DEPTH must lie in 16..48")
        self.rq_depth = rq_depth
        self.suppress_learning = suppress_learning
        self.predict_enable = True
        self.count_enable = True
        self.hash_select = 0
        self.utag = [[0] * WAYS for _ in range(SETS)]
        self.reset()

    def reset(self):
        ports = LOAD_PORTS + STORE_PORTS
        self.ready = [True] * ports
        self.skid = [None] * ports
        self.stage_b = [None] * ports
        self.stage_a = [None] * LOAD_PORTS
        self.stage_r = [None] * LOAD_PORTS
        self.store_d1 = [None] * STORE_PORTS
        self.store_d2 = [None] * STORE_PORTS
        self.sq_out = [None] * STORE_PORTS
        self.capture = [0] * 12
        self.dc_out = [None] * LOAD_PORTS
        self.places = [[None] * 3 for _ in range(LOAD_PORTS)]
        self.report_reg = [None] * LOAD_PORTS
        self.queue = deque()
        self.fifo = deque()
        self.valid = [0] * SETS
        self.write_op = None
        self.rotate = 0
        self.bubble_ptr = 0
        self.bubble_port = None
        self.bubble_in_b = False
        self.bubble_in_a = False
        self.head_in_flight = False
        self.counters = [0] * 8
        self.last_hash_select = self.hash_select

        # statistics outside the register map
        self.bubbles_used = 0
        self.bubbles_void = 0
        self.probes = 0
        self.copies = 0
        self.cancelled_copies = 0
        self.suppressed_lookups = 0
        self.learning_writes = 0
        self.learning_dropped = 0

    # register counts used by the freeze
    def verify_count(self):
        count = sum(1 for d in self.dc_out if d is not None)
        for lane_places in self.places:
            count += sum(1 for d in lane_places if d is not None)
        return count

    def frozen(self):
        held = self.verify_count() + len(self.fifo)
        return len(self.queue) > self.rq_depth - 4 or held > VB_DEPTH - 5

    def count(self, index, amount=1):
        if self.count_enable:
            self.counters[index] = (self.counters[index] + amount) & 0xFFFFFFFF

    def select(self, src, register_value):
        if 1 <= src <= 12:
            return self.capture[src - 1]
        return register_value

    def clock(self, inputs):
        ports = LOAD_PORTS + STORE_PORTS
        queue_held = len(self.queue)
        verify_held = self.verify_count() + len(self.fifo)
        frozen = (queue_held > self.rq_depth - 4
                  or verify_held > VB_DEPTH - 5)
        if frozen:
            self.count(COUNT_FROZEN)

        # stage I operand select
        transfers = [None] * ports
        for port in range(ports):
            issue = inputs.issue[port]
            if issue is None or not self.ready[port]:
                continue
            op = Op()
            op.base = self.select(issue.base_src, issue.base) & MASK64
            op.index = self.select(issue.index_src, issue.index) & MASK64
            op.disp = issue.disp & 0xFFFFFFFF
            op.scale = issue.scale & 3
            op.size = issue.size & 3
            op.tag = issue.tag
            transfers[port] = op
            self.count(COUNT_LOADS if port < LOAD_PORTS else COUNT_STORES)

        # stage B address and checks
        for port in range(ports):
            op = self.stage_b[port]
            if op is None or op.replay:
                continue
            va = (op.base + (op.index << op.scale)
                  + sign_extend32(op.disp)) & MASK64
            op.va = va
            op.fault = address_checks(va, op.size)
            op.read_set = (((op.base >> 6) + (op.disp >> 6)) & 0x3F)

        # macro write of this cycle, at the coming edge
        write = self.write_op
        write_set = write[1] if write is not None else None

        # stage A compare, result held for stage R
        a_results = [None] * LOAD_PORTS
        if not frozen:
            for lane in range(LOAD_PORTS):
                op = self.stage_a[lane]
                if op is None:
                    continue
                op.hit = False
                op.way = 0
                if (self.predict_enable and not op.suppressed
                        and not op.fault):
                    key = utag_hash(op.va >> 12, self.hash_select)
                    for way in range(WAYS):
                        if (op.valid_read >> way) & 1 and \
                                op.tags_read[way] == key:
                            op.hit = True
                            op.way = way
                            break
                op.carry = (not op.replay and not op.fault
                            and op.read_set != (op.va >> 6) & 0x3F)
                a_results[lane] = op

        # stage R outcomes and bank arbitration
        departures = [None] * LOAD_PORTS
        queue_writes = []
        dequeue = False
        head = self.queue[0] if self.queue else None
        head_learned = False
        offer_copy = (head is not None and not head.way_known
                      and not self.head_in_flight)
        if not frozen:
            order = [(self.rotate + i) & 3 for i in range(LOAD_PORTS)]
            taken = set()
            entering = [None] * LOAD_PORTS
            for lane in order:
                op = self.stage_r[lane]
                if op is None:
                    continue
                if op.fault:
                    departures[lane] = Departure(op.va, op.size, op.tag, 0,
                                                 False, op.fault, False)
                elif op.carry:
                    entering[lane] = Entry(op.va, op.size, op.tag, 0, False)
                    self.count(COUNT_CARRY)
                elif not op.hit:
                    departures[lane] = Departure(op.va, op.size, op.tag, 0,
                                                 False, 0, op.suppressed)
                elif op.way in taken:
                    if op.replay:
                        head.way = op.way
                        head.way_known = True
                        self.head_in_flight = False
                        head_learned = True
                    else:
                        entering[lane] = Entry(op.va, op.size, op.tag,
                                               op.way, True)
                        self.count(COUNT_BANK_REPLAYS)
                else:
                    taken.add(op.way)
                    departures[lane] = Departure(op.va, op.size, op.tag,
                                                 op.way, True, 0,
                                                 op.suppressed)
                if op.replay and departures[lane] is not None:
                    dequeue = True
                    self.head_in_flight = False
            queue_writes.extend(e for e in entering if e is not None)

            # head asks last, on a lane that no stage-R load uses
            if (head is not None and head.way_known and not head_learned
                    and not self.head_in_flight and not dequeue):
                free = [lane for lane in range(LOAD_PORTS)
                        if departures[lane] is None]
                if free and head.way not in taken:
                    lane = free[0]
                    departures[lane] = Departure(head.va, head.size, head.tag,
                                                 head.way, True, 0, False)
                    dequeue = True
        elif head is not None and verify_held <= VB_DEPTH - 1:
            # head leaves on lane 0 during a freeze
            if head.way_known:
                departures[0] = Departure(head.va, head.size, head.tag,
                                          head.way, True, 0, False)
            else:
                departures[0] = Departure(head.va, head.size, head.tag, 0,
                                          False, 0, False, probe=True)
                self.probes += 1
            dequeue = True
            if self.head_in_flight:
                self.cancel_copy()

        # bubble while the queue holds entries that no pending bubble serves
        new_bubble = None
        pending = ((self.bubble_port is not None) + self.bubble_in_b
                   + self.bubble_in_a)
        if not frozen and len(self.queue) > pending:
            new_bubble = self.bubble_ptr
            self.bubble_ptr = (self.bubble_ptr + 1) & 3

        # verify reports, registered last cycle
        learn = None
        reported_misses = []
        for lane in range(LOAD_PORTS):
            load = self.places[lane][2]
            report = self.report_reg[lane]
            if load is None or load.fault:
                continue
            if report is None or not report.valid or not report.present:
                continue
            if not report.way_miss:
                continue
            self.count(COUNT_WAY_MISSES)
            reported_misses.append(Entry(load.va, load.size, load.tag,
                                         report.way, True))
            if learn is None and not (load.suppressed
                                      and self.suppress_learning):
                learn = (load.va, report.way, load.way if load.hit else None)

        # queue writes: stage R, then the FIFO, then new reports
        room = self.rq_depth - queue_held
        slots = 4
        assert len(queue_writes) <= room, "replay queue overflow"
        for entry in queue_writes:
            self.queue.append(entry)
        room -= len(queue_writes)
        slots -= len(queue_writes)
        while self.fifo and room > 0 and slots > 0:
            self.queue.append(self.fifo.popleft())
            room -= 1
            slots -= 1
        for entry in reported_misses:
            if room > 0 and slots > 0:
                self.queue.append(entry)
                room -= 1
                slots -= 1
            else:
                self.fifo.append(entry)
        assert len(self.fifo) <= VB_DEPTH, "way-miss FIFO overflow"

        # dequeue the head that left
        if dequeue:
            self.queue.popleft()

        # micro-tag write and valid bits at the edge
        clear = inputs.flush or self.hash_select != self.last_hash_select
        self.last_hash_select = self.hash_select
        lookups = []
        if not frozen:
            for lane in range(LOAD_PORTS):
                op = self.stage_b[lane]
                if op is None:
                    lookups.append(None)
                    continue
                read_set = op.read_set
                op.tags_read = tuple(self.utag[read_set])
                op.valid_read = self.valid[read_set]
                op.suppressed = write_set == read_set
                if op.suppressed:
                    self.suppressed_lookups += 1
                lookups.append(op)
        if write is not None:
            kind, write_set, way, vtag, clear_way = write
            self.utag[write_set][way] = utag_hash(vtag, self.hash_select)
            self.valid[write_set] |= 1 << way
            if clear_way is not None:
                self.valid[write_set] &= ~(1 << clear_way)
        if clear:
            self.valid = [0] * SETS

        # port of the next write
        fill = inputs.fill
        if fill is not None:
            set_index, way, vtag = fill
            self.write_op = ("fill", set_index, way, vtag, None)
            self.count(COUNT_FILLS)
            if learn is not None:
                self.learning_dropped += 1
        elif learn is not None:
            va, way, clear_way = learn
            self.write_op = ("learn", (va >> 6) & 0x3F, way, va >> 12,
                             clear_way)
            self.learning_writes += 1
        else:
            self.write_op = None

        # pipeline advance
        skid_next = list(self.skid)
        bubble_taken = False
        if not frozen:
            self.bubble_in_a = self.bubble_in_b
            self.bubble_in_b = False
            for lane in range(LOAD_PORTS):
                self.stage_r[lane] = a_results[lane]
                self.stage_a[lane] = lookups[lane]
            for store in range(STORE_PORTS):
                port = LOAD_PORTS + store
                self.sq_out[store] = self.store_d2[store]
                self.store_d2[store] = self.store_d1[store]
                self.store_d1[store] = self.stage_b[port]
            for port in range(ports):
                if self.skid[port] is not None:
                    self.stage_b[port] = self.skid[port]
                    skid_next[port] = None
                else:
                    self.stage_b[port] = transfers[port]
        else:
            self.sq_out = [None] * STORE_PORTS
            for port in range(ports):
                if transfers[port] is not None:
                    assert self.skid[port] is None, "skid overrun"
                    skid_next[port] = transfers[port]

        # bubble slot, carrying a copy of a way-unknown head
        # The copy is decided from the head as it stood at the start of the
        # cycle. An entry written into an empty queue this cycle must wait for
        # the next bubble.
        if self.bubble_port is not None:
            port = self.bubble_port
            if not frozen and self.skid[port] is None:
                self.bubble_in_b = True
                self.bubbles_used += 1
                if offer_copy:
                    copy = Op()
                    copy.replay = True
                    copy.va = head.va
                    copy.size = head.size
                    copy.tag = head.tag
                    copy.read_set = (head.va >> 6) & 0x3F
                    self.stage_b[port] = copy
                    self.head_in_flight = True
                    self.copies += 1
            else:
                self.bubbles_void += 1
        self.bubble_port = new_bubble
        self.skid = skid_next

        # output registers and verify places
        for lane in range(LOAD_PORTS):
            lane_places = self.places[lane]
            lane_places[2] = lane_places[1]
            lane_places[1] = lane_places[0]
            lane_places[0] = self.dc_out[lane]
            self.dc_out[lane] = departures[lane]
            if departures[lane] is not None and departures[lane].hit:
                self.count(COUNT_HITS)
        self.report_reg = list(inputs.reports)

        # result capture, never frozen
        for bus in range(12):
            if inputs.rbus_valid[bus]:
                self.capture[bus] = inputs.rbus_data[bus] & MASK64

        # ready registers
        for port in range(ports):
            self.ready[port] = (skid_next[port] is None
                                and port != new_bubble)
        self.rotate = (self.rotate + 1) & 3

    def cancel_copy(self):
        for lane in range(LOAD_PORTS):
            if self.stage_b[lane] is not None and self.stage_b[lane].replay:
                self.stage_b[lane] = None
            if self.stage_a[lane] is not None and self.stage_a[lane].replay:
                self.stage_a[lane] = None
            if self.stage_r[lane] is not None and self.stage_r[lane].replay:
                self.stage_r[lane] = None
        self.head_in_flight = False
        self.cancelled_copies += 1
