"""Scheduler, cache and scoreboard around the Ventnor-AGU reference model."""

import random
from collections import deque

from agu_model import (AguModel, Inputs, Issue, Report, LOAD_PORTS,
                       STORE_PORTS, SETS, WAYS, MASK48, MASK64,
                       COUNT_BANK_REPLAYS, COUNT_CARRY, COUNT_WAY_MISSES,
                       COUNT_FROZEN, COUNT_FILLS, COUNT_LOADS)

LOAD_TAGS = 128
STORE_TAGS = 64
BUS_FRACTION = 0.25
STORE_REGION = 0x7000_0000_0000 >> 12
PRELOAD_CYCLES = SETS * WAYS + 8

# (offset, displacement) pairs of 8-byte words inside a line, split by
# whether base[5:0] + disp[5:0] carries out of bit 5
CARRY_PAIRS = [(8 * o, 8 * j) for o in range(8) for j in range(8) if o < j]
PLAIN_PAIRS = [(8 * o, 8 * j) for o in range(8) for j in range(8) if o >= j]


def line_vtag(set_index, way):
    """VA[47:12] of the resident line in (set, way); hash 0 is distinct per set."""
    return (way << 20) | (set_index << 10) | 0x155


class Pending:
    __slots__ = ("issue", "va", "set_index", "way")


class Workload:

    def __init__(self, rq_depth=32, carry_rate=0.05, seed=1,
                 single_set=None, suppress_learning=True, flush_at=None,
                 refill_period=None):
        self.model = AguModel(rq_depth, suppress_learning)
        self.random = random.Random(seed)
        self.carry_rate = carry_rate
        self.single_set = single_set
        self.flush_at = flush_at
        self.refill_period = refill_period

        self.free_tags = deque(range(LOAD_TAGS))
        self.outstanding = {}
        self.pending = [None] * (LOAD_PORTS + STORE_PORTS)
        self.store_tag = 0
        self.store_expected = [deque() for _ in range(STORE_PORTS)]
        self.sent = deque([[None] * LOAD_PORTS, [None] * LOAD_PORTS])
        self.offering = False

        self.cycle = 0
        self.verified = []
        self.queue_trace = []
        self.frozen_trace = []
        self.issued_trace = []
        self.tag_starved = 0
        self.max_outstanding = 0

    # load and store generation
    def new_load(self, port, bus_out):
        if not self.free_tags:
            self.tag_starved += 1
            return None
        rng = self.random
        tag = self.free_tags.popleft()
        set_index = self.single_set if self.single_set is not None \
            else rng.randrange(SETS)
        way = rng.randrange(WAYS)
        if rng.random() < self.carry_rate:
            offset, low_disp = rng.choice(CARRY_PAIRS)
        else:
            offset, low_disp = rng.choice(PLAIN_PAIRS)
        va = (line_vtag(set_index, way) << 12) | (set_index << 6) | offset
        disp = (rng.randrange(64) << 6) | low_disp
        base = (va - disp) & MASK64
        base_src = 0
        register_base = base
        if rng.random() < BUS_FRACTION:
            base_src = port + 1
            register_base = rng.getrandbits(64)
            bus_out[port] = base
        issue = Issue(register_base, 0, disp, rng.randrange(4), base_src, 0,
                      3, tag)
        pending = Pending()
        pending.issue = issue
        pending.va = va
        pending.set_index = set_index
        pending.way = way
        self.outstanding[tag] = [pending, "issued"]
        self.max_outstanding = max(self.max_outstanding,
                                   len(self.outstanding))
        return pending

    def new_store(self, port, bus_out):
        rng = self.random
        store = port - LOAD_PORTS
        va = (((STORE_REGION + rng.getrandbits(20)) << 12)
              | (rng.randrange(512) << 3))
        disp = rng.randrange(-2048, 2048) & ~7
        base = (va - disp) & MASK64
        base_src = 0
        register_base = base
        if rng.random() < BUS_FRACTION:
            base_src = port + 1
            register_base = rng.getrandbits(64)
            bus_out[port] = base
        tag = self.store_tag
        self.store_tag = (self.store_tag + 1) % STORE_TAGS
        issue = Issue(register_base, 0, disp & 0xFFFFFFFF, 0, base_src, 0,
                      3, tag)
        pending = Pending()
        pending.issue = issue
        pending.va = va
        pending.set_index = store
        pending.way = 0
        return pending

    # one clk cycle of the environment and the model
    def step(self):
        model = self.model
        inputs = Inputs()
        bus_out = [None] * 12
        cycle = self.cycle

        # fills before traffic
        if cycle < SETS * WAYS:
            set_index, way = divmod(cycle, WAYS)
            inputs.fill = (set_index, way, line_vtag(set_index, way))
        if cycle == PRELOAD_CYCLES:
            self.offering = True

        # Refill of a resident line of the loop's set, with its own tag. It
        # changes no prediction but takes the write port, so it suppresses
        # the lookups of that set captured at the same edge.
        if self.refill_period is not None and cycle > PRELOAD_CYCLES:
            refill, phase = divmod(cycle - PRELOAD_CYCLES, self.refill_period)
            if phase == 0:
                way = refill % WAYS
                inputs.fill = (self.single_set, way,
                               line_vtag(self.single_set, way))
        if self.flush_at is not None and cycle == self.flush_at:
            inputs.flush = True

        # departures seen on dc_ld
        departed = [None] * LOAD_PORTS
        for lane, load in enumerate(model.dc_out):
            if load is None:
                continue
            record = self.outstanding.get(load.tag)
            assert record is not None, f"cycle {cycle}: unknown tag {load.tag}"
            pending, state = record
            assert state == "issued", \
                f"cycle {cycle}: tag {load.tag} left twice"
            assert load.addr == pending.va & MASK48, \
                f"cycle {cycle}: tag {load.tag} address {load.addr:#x}"
            assert load.fault == 0 and load.size == 3
            record[1] = "sent"
            departed[lane] = load
        self.sent.append(departed)

        # cache reports, two cycles after departure
        reported = self.sent.popleft()
        verified = 0
        for lane in range(LOAD_PORTS):
            load = reported[lane]
            if load is None:
                inputs.reports[lane] = Report()
                continue
            pending = self.outstanding[load.tag][0]
            way_miss = not load.hit or load.way != pending.way
            inputs.reports[lane] = Report(True, way_miss, True, pending.way)
            if way_miss:
                self.outstanding[load.tag][1] = "issued"
            else:
                del self.outstanding[load.tag]
                self.free_tags.append(load.tag)
                verified += 1
        self.verified.append(verified)

        # store addresses seen on sq
        for store, op in enumerate(model.sq_out):
            if op is None:
                continue
            expected = self.store_expected[store].popleft()
            assert (op.va & MASK48) == (expected.va & MASK48) \
                and op.tag == expected.issue.tag and op.fault == 0, \
                f"cycle {cycle}: store {store} address"

        # issue links
        issued = 0
        for port in range(LOAD_PORTS + STORE_PORTS):
            pending = self.pending[port]
            if pending is not None and model.ready[port]:
                inputs.issue[port] = pending.issue
                if port < LOAD_PORTS:
                    issued += 1
                else:
                    self.store_expected[port - LOAD_PORTS].append(pending)
                pending = None
            elif pending is not None:
                inputs.issue[port] = pending.issue
            if pending is None and self.offering:
                if port < LOAD_PORTS:
                    pending = self.new_load(port, bus_out)
                else:
                    pending = self.new_store(port, bus_out)
            self.pending[port] = pending
        self.issued_trace.append(issued)

        # result buses
        rng = self.random
        for bus in range(12):
            if bus_out[bus] is not None:
                inputs.rbus_valid[bus] = True
                inputs.rbus_data[bus] = bus_out[bus]
            elif bus >= LOAD_PORTS + STORE_PORTS and rng.random() < 0.5:
                inputs.rbus_valid[bus] = True
                inputs.rbus_data[bus] = rng.getrandbits(64)

        self.queue_trace.append(len(model.queue))
        self.frozen_trace.append(model.frozen())
        model.clock(inputs)
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def drain(self, limit=5000):
        """Stop offering and run until every load has been verified."""
        self.offering = False
        for port in range(LOAD_PORTS + STORE_PORTS):
            pending = self.pending[port]
            if pending is not None and port < LOAD_PORTS:
                del self.outstanding[pending.issue.tag]
                self.free_tags.append(pending.issue.tag)
            self.pending[port] = None
        for _ in range(limit):
            if not self.outstanding and not any(self.store_expected):
                return True
            self.step()
        return False


def summary(workload, start, end):
    """Figures of one window of a finished run."""
    cycles = end - start
    verified = sum(workload.verified[start:end])
    return {
        "load_rate": verified / cycles,
        "issue_rate": sum(workload.issued_trace[start:end]) / cycles,
        "frozen": sum(workload.frozen_trace[start:end]) / cycles,
        "queue_mean": sum(workload.queue_trace[start:end]) / cycles,
        "queue_max": max(workload.queue_trace[start:end]),
    }


def run_window(rq_depth, carry_rate, seed=1, warmup=2000, window=20000,
               **options):
    workload = Workload(rq_depth, carry_rate, seed, **options)
    start = PRELOAD_CYCLES + warmup
    workload.run(start)
    before = list(workload.model.counters)
    stats_before = (workload.model.bubbles_used, workload.model.probes,
                    workload.model.learning_writes,
                    workload.model.suppressed_lookups,
                    workload.model.copies)
    workload.run(window)
    after = workload.model.counters
    result = summary(workload, start, start + window)
    for name, index in (("bank_replays", COUNT_BANK_REPLAYS),
                        ("carry_replays", COUNT_CARRY),
                        ("way_misses", COUNT_WAY_MISSES),
                        ("frozen_counter", COUNT_FROZEN),
                        ("fills", COUNT_FILLS),
                        ("loads_issued", COUNT_LOADS)):
        result[name] = (after[index] - before[index]) / window
    model = workload.model
    result["bubbles"] = (model.bubbles_used - stats_before[0]) / window
    result["probes"] = (model.probes - stats_before[1]) / window
    result["learning_writes"] = (model.learning_writes
                                 - stats_before[2]) / window
    result["suppressed"] = (model.suppressed_lookups
                            - stats_before[3]) / window
    result["copies"] = (model.copies - stats_before[4]) / window
    result["tag_starved"] = workload.tag_starved
    result["max_outstanding"] = workload.max_outstanding
    result["drained"] = workload.drain()
    return result
