# ============================================================================
# cycle_model.py
# Cycle model of the bank arbiter and gather scheduler
# ============================================================================

import argparse
import collections
import random
import sys
from multiprocessing import Pool

from page_map import BEATS_PER_PAGE, LANES, beat_bank_mask, beat_banks, check_num_banks

# Read scheduled at edge 2, data in the assembly slot after edge 6, beat sent at edge 7.
SCHEDULE_TO_SEND = 5
STAGING_WORDS = 64
HEADER_ENTRIES = 8
RECORD_WORDS = 8
DRAIN_READ_AHEAD = 2


class Gather:
    __slots__ = ("number", "request", "page", "snapshot", "accept_edge", "issue_edge",
                 "next_entry", "send_edges")

    def __init__(self, number, request, page, snapshot, accept_edge, issue_edge):
        self.number = number
        self.request = request
        self.page = page
        self.snapshot = snapshot
        self.accept_edge = accept_edge
        self.issue_edge = issue_edge
        self.next_entry = 0
        self.send_edges = []


class Beat:
    __slots__ = ("gather", "index", "words", "unread", "ready_edge")

    def __init__(self, gather, index, words, ready_edge):
        self.gather = gather
        self.index = index
        self.words = words
        self.unread = (1 << LANES) - 1
        self.ready_edge = ready_edge


class Record:
    __slots__ = ("header_sent", "read", "sent", "read_edges")

    def __init__(self):
        self.header_sent = False
        self.read = 0
        self.sent = 0
        self.read_edges = []


class CycleModel:
    def __init__(self, num_banks=16, latency=8, aligned=False, chunk_length=64, pages=None,
                 window_depth=4, assembly_slots=8, release_delay=1, seed=1):
        check_num_banks(num_banks)
        self.num_banks = num_banks
        self.latency = latency
        self.chunk_length = chunk_length
        self.window_depth = window_depth
        self.assembly_slots = assembly_slots
        # A slot takes a new beat release_delay edges after its beat was sent. It is
        # freed as the beat loads the east output register (1); 2 would hold it until
        # the beat has left that register, which misses 9 cycles a gather.
        self.release_delay = release_delay

        page_count = 4 * num_banks
        self.pages = list(range(page_count)) if pages is None else list(pages)
        rng = random.Random(seed)
        self.step_counts = [0 if aligned else rng.randrange(chunk_length) for _ in self.pages]

        # per page and beat: [(lane, bank bit)], and the scatter bank mask
        self.words = {}
        self.scatter_masks = {}
        for page in set(self.pages):
            self.words[page] = [[(lane, 1 << bank) for lane, bank in
                                 enumerate(beat_banks(page, beat, num_banks))]
                                for beat in range(BEATS_PER_PAGE)]
            self.scatter_masks[page] = [beat_bank_mask(page, beat, num_banks)
                                        for beat in range(BEATS_PER_PAGE)]

        self.gathers = []
        self.snapshots_sent = 0
        self.stall_cycles = 0
        self.credit_waits = 0

    def run(self, gather_limit, edge_limit=None, trace=None):
        requests = len(self.pages)
        latency = self.latency
        all_banks = (1 << self.num_banks) - 1
        all_lanes = (1 << LANES) - 1
        if edge_limit is None:
            edge_limit = 40 * gather_limit + 1000

        # west side and issue
        in_flight = [False] * requests
        idle_since = [-1] * requests
        round_robin = 0
        presented = None
        in_ready = True
        input_register = None
        issue_register = None

        # scheduler and assembly
        window = []
        unsent = collections.deque()
        releases = collections.deque()
        slots_used = 0
        window_port = set()
        scatter_writes = {}

        # snapshot side
        free_words = STAGING_WORDS
        free_headers = HEADER_ENTRIES
        drain = collections.deque()

        launched = 0
        edge = 0
        while launched < gather_limit and edge < edge_limit:
            # scatter write of this edge
            held = 0
            staging_write = False
            write = scatter_writes.pop(edge, None)
            if write is not None:
                gather, index = write
                held = self.scatter_masks[gather.page][index]
                if gather.snapshot:
                    staging_write = True
                    if index == BEATS_PER_PAGE - 1:
                        drain.append(Record())
                if index == BEATS_PER_PAGE - 1:
                    in_flight[gather.request] = False
                    idle_since[gather.request] = edge

            # assembly slot release
            while releases and releases[0] <= edge:
                releases.popleft()
                slots_used -= 1

            # window entry
            while (issue_register is not None and issue_register.issue_edge < edge
                   and len(window) < self.window_depth and slots_used < self.assembly_slots):
                index = issue_register.next_entry
                ready = edge
                if index < 3:
                    port_edge = edge
                    while port_edge in window_port:
                        port_edge += 1
                    window_port.add(port_edge)
                    ready = port_edge + SCHEDULE_TO_SEND
                elif index == 3:
                    port_edge = edge
                    while port_edge in window_port:
                        port_edge += 1
                    window_port.add(port_edge)
                beat = Beat(issue_register, index, self.words[issue_register.page][index], ready)
                window.append(beat)
                unsent.append(beat)
                slots_used += 1
                issue_register.next_entry += 1
                if issue_register.next_entry == BEATS_PER_PAGE:
                    issue_register = None
            window_port.discard(edge - 1)

            # word schedule, oldest beat first
            free_banks = all_banks & ~held
            free_lanes = all_lanes
            finished = False
            if trace is not None:
                reads = []
                trace.append((edge, held, reads, [beat.gather.number * 8 + beat.index for beat in window],
                              slots_used))
            for beat in window:
                unread = beat.unread
                for lane, bank_bit in beat.words:
                    if unread >> lane & 1 and free_banks & bank_bit and free_lanes >> lane & 1:
                        free_banks &= ~bank_bit
                        free_lanes &= ~(1 << lane)
                        unread &= ~(1 << lane)
                        if trace is not None:
                            reads.append((beat.gather.number * 8 + beat.index, lane, bank_bit))
                if unread != beat.unread:
                    beat.unread = unread
                    beat.ready_edge = max(beat.ready_edge, edge + SCHEDULE_TO_SEND)
                    if not unread:
                        finished = True
                if not free_lanes or not free_banks:
                    break
            if finished:
                window = [beat for beat in window if beat.unread]

            # east output, in order
            if unsent:
                beat = unsent[0]
                if not beat.unread and beat.ready_edge <= edge:
                    unsent.popleft()
                    releases.append(edge + self.release_delay)
                    beat.gather.send_edges.append(edge)
                    if beat.index == 0:
                        launched += 1
                    scatter_writes[edge + latency] = (beat.gather, beat.index)

            # issue, one gather ahead of the window
            if input_register is not None and issue_register is None and input_register[1] < edge:
                request, accept_edge = input_register
                step = self.step_counts[request]
                snapshot = (step + 1) % self.chunk_length == 0
                if snapshot and not (free_words >= RECORD_WORDS and free_headers >= 1):
                    self.credit_waits += 1
                else:
                    if snapshot:
                        free_words -= RECORD_WORDS
                        free_headers -= 1
                    self.step_counts[request] = step + 1
                    issue_register = Gather(len(self.gathers), request, self.pages[request],
                                            snapshot, accept_edge, edge)
                    self.gathers.append(issue_register)
                    input_register = None

            # west interface; in_ready is a flop
            if presented is None:
                for offset in range(requests):
                    request = (round_robin + offset) % requests
                    if not in_flight[request] and idle_since[request] < edge:
                        presented = request
                        round_robin = (request + 1) % requests
                        break
            if presented is not None:
                if in_ready:
                    input_register = (presented, edge)
                    in_flight[presented] = True
                    presented = None
                else:
                    self.stall_cycles += 1
            in_ready = input_register is None

            # snapshot drain; SRAM reads only in write-free cycles
            if drain:
                record = drain[0]
                if not record.header_sent:
                    record.header_sent = True
                    free_headers += 1
                elif record.sent < record.read and record.read_edges[record.sent] < edge:
                    record.sent += 1
                    if record.sent == RECORD_WORDS:
                        drain.popleft()
                        self.snapshots_sent += 1
                if (record.read < RECORD_WORDS and not staging_write
                        and record.read - record.sent < DRAIN_READ_AHEAD):
                    record.read_edges.append(edge)
                    record.read += 1
                    free_words += 1

            edge += 1

        self.final_edge = edge
        return self

    def interval(self, warmup, measured):
        sends = [gather.send_edges[0] for gather in self.gathers[warmup:warmup + measured + 1]
                 if gather.send_edges]
        if len(sends) < measured + 1:
            raise RuntimeError("run too short for the measurement window")
        return (sends[-1] - sends[0]) / measured


def sustained_interval(num_banks, latency, aligned, warmup=512, measured=4096, seed=1, **options):
    model = CycleModel(num_banks=num_banks, latency=latency, aligned=aligned, seed=seed, **options)
    model.run(warmup + measured + 4)
    return model.interval(warmup, measured)


def uncontended_latency(num_banks, **options):
    """Accept edge to beat 0 launch, worst over the slots whose beat 0 uses each bank."""
    worst = {}
    for page in range(4 * num_banks):
        model = CycleModel(num_banks=num_banks, pages=[page], **options)
        model.run(1)
        gather = model.gathers[0]
        latency = gather.send_edges[0] - gather.accept_edge
        for bank in beat_banks(page, 0, num_banks):
            worst[bank] = max(worst.get(bank, 0), latency)
    return worst


def _sweep_point(arguments):
    num_banks, latency, aligned, options = arguments
    return num_banks, latency, aligned, sustained_interval(num_banks, latency, aligned, **options)


def sweep(bank_counts, latencies, processes=4, **options):
    points = [(banks, latency, aligned, options)
              for banks in bank_counts for latency in latencies for aligned in (False, True)]
    with Pool(processes) as pool:
        results = pool.map(_sweep_point, points)
    return {(banks, latency, aligned): value for banks, latency, aligned, value in results}


def print_sweep(results, bank_counts, latencies):
    header = "".join(f"  N={banks:<2} random  N={banks:<2} aligned" for banks in bank_counts)
    print(f"{'L':>4}{header}")
    for latency in latencies:
        row = "".join(f"  {results[(banks, latency, False)]:>12.3f}  {results[(banks, latency, True)]:>13.3f}"
                      for banks in bank_counts)
        print(f"{latency:>4}{row}")
    for banks in bank_counts:
        target = 9 * 16 / banks
        for aligned, name in ((False, "random"), (True, "aligned")):
            worst = max(latencies, key=lambda latency: results[(banks, latency, aligned)])
            value = results[(banks, worst, aligned)]
            verdict = "meets" if value <= target else "misses"
            print(f"N={banks} {name:<7}: worst L={worst} at {value:.3f} cycles per gather, "
                  f"{verdict} {target:.2f}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Gather scheduler cycle model")
    parser.add_argument("--banks", type=int, nargs="+", default=[16, 12])
    parser.add_argument("--latency", type=int, nargs="+", default=list(range(8, 49)))
    parser.add_argument("--window-depth", type=int, default=4)
    parser.add_argument("--assembly-slots", type=int, default=8)
    parser.add_argument("--release-delay", type=int, default=1)
    parser.add_argument("--measured", type=int, default=4096)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-latency", action="store_true")
    args = parser.parse_args(argv)

    options = dict(window_depth=args.window_depth, assembly_slots=args.assembly_slots,
                   release_delay=args.release_delay)
    results = sweep(args.banks, args.latency, processes=args.processes, measured=args.measured,
                    seed=args.seed, **options)
    print_sweep(results, args.banks, args.latency)

    if not args.no_latency:
        for banks in args.banks:
            worst = uncontended_latency(banks, **options)
            cells = " ".join(f"{bank}:{worst[bank]}" for bank in sorted(worst))
            print(f"N={banks} uncontended latency by bank of beat 0: {cells}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
