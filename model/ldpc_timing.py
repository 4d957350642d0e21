"""Cycle model of the LDPC sequencer, following the interface's row-start rule.

Edges are counted as in the interface: R is the read edge at which the macros
sample a row's first pair, read edges are even and write edges odd. A row's
edges are paired in schedule order (an edge goes with the next one when their
groups differ, else alone with a bubble), p reads give D = 2p slots, pair j is
read at R + 2j and written back at R + D + 2j + 9.
"""
from dataclasses import dataclass, field

WRITE_DELAY = 9                  # pair j written at R + D + 2j + 9
RECORD_WRITE_DELAY = 7           # record byte j written at R + D + 7 + j
STAT_DELAY = 5                   # stat_row_* of a row at the sequencer at R + 2D + 5
STAT_TO_READ = 3                 # speculative option: result to the first read edge
RESULT_TO_RECORDS = 10           # early stop: next iteration's record reads from R_last + 2D_last + 10
CANCEL_DELAY = 2                 # speculative option: result to the bank's write-back queue
LOAD_TO_QUEUE = 1                # load beat sent at x is in the bank queue at x + 1
CREDIT_DELAY = 2                 # beat written at W, credit usable at W + 2
LOAD_CREDITS = 8
LOADED_TO_READ = 3               # block reported loaded at x, first read edge x + 3 or later
UNLOAD_TO_PACKER = 4             # unload read at X, its beats in the packer queue at X + 4
PACKER_CREDITS = 8
PACKER_CREDIT_DELAY = 2
LOOP_LIMIT = 12
CHECK_STORE_BYTES = 256
POSTERIOR_WORDS = 512
HISTORY = 4                      # rows of a codeword with per-column hazard terms
RETIRE_QUEUE = 16
LINK_PERIOD = 1.356 / 0.909      # link clock period in core cycles
FIFO_LATENCY = 4
FIFO_BEATS = 128


def record_bytes(degree):
    return -(-(16 + degree) // 8)


def records_fit(degrees, slots=1):
    return slots * sum(record_bytes(d) for d in degrees) <= CHECK_STORE_BYTES


def two_slots_fit(degrees):
    return records_fit(degrees, 2)


def pairs(edges):
    """Reads of a row in schedule order: an edge pairs with the next one of the other group."""
    reads = []
    i = 0
    while i < len(edges):
        if i + 1 < len(edges) and edges[i][0] % 2 != edges[i + 1][0] % 2:
            reads.append((edges[i][0], edges[i + 1][0]))
            i += 2
        else:
            reads.append((edges[i][0],))
            i += 1
    return reads


def slots(edges):
    return 2 * len(pairs(edges))


def schedule_breaks_loop(layers):
    return any(slots(edges) > len(edges) + 3 for _, edges in layers)


@dataclass
class Job:
    """One codeword to decode: its schedule and what the bit-exact model ran."""
    layers: list            # [(row, [(column, rotation), ...]), ...]
    words: int              # posterior words, nb
    output_words: int       # output columns
    iterations: int
    early_stop: bool
    two_slots: bool = True
    name: str = ""
    max_iterations: int = 0

    @property
    def passed_early(self):
        return self.early_stop and self.iterations < max(self.max_iterations, self.iterations)

    @property
    def edges(self):
        return sum(len(edges) for _, edges in self.layers)


@dataclass
class RowIssue:
    job: int
    slot: int
    iteration: int
    row: int
    start: int
    slots: int
    degree: int
    wait: dict = field(default_factory=dict)


@dataclass
class TimingResult:
    issues: list
    first_issue: int
    last_retire: int
    useful_edges: int
    waits: dict
    max_loop: int
    retire: list
    record_hazards: int
    port_start: float = 0.0

    @property
    def port_figure(self):
        """Figure over the port window: first block's TLAST on s_llr to the last status beat."""
        return self.useful_edges / (self.last_retire - self.port_start)

    @property
    def cycles(self):
        return self.last_retire - self.first_issue

    @property
    def check_updates_per_lane_cycle(self):
        return self.useful_edges / self.cycles


class Codeword:
    def __init__(self, job_index, job, slot, bank_base):
        self.index = job_index
        self.job = job
        self.slot = slot
        self.iteration = 0
        self.row = 0
        self.history = []        # issued rows of this codeword: (start, slots, bytes)
        self.column_write = {}   # column -> (write edge, codeword row sequence number)
        self.record_write = {}   # row -> first record write edge
        self.result_ready = None # first read edge allowed after an iteration result
        self.old_done = -1       # last write of the rows five or more back
        self.not_before = 0
        self.records_from = None # early stop: record reads of the next iteration start here
        self.done_at = None
        self.pending_done = None
        self.stat_time = None

    @property
    def sequence(self):
        return len(self.history)


class Sequencer:
    """The LDPC part of the kernel sequencer, with the load bus and the unload path."""

    def __init__(self, jobs, link_period=LINK_PERIOD, load_gap=True, load_credits=LOAD_CREDITS,
                 speculate=False):
        self.jobs = jobs
        self.speculate = speculate
        self.cancelled = 0
        self.link_period = link_period
        self.load_gap = load_gap
        self.waits = {"lanes": 0, "return_bus": 0, "hazard": 0, "record": 0, "iteration_result": 0,
                      "unload": 0, "no_block": 0, "load_gap": 0}
        self.alone_rows = 0
        self.alone_waits = 0
        self.issues = []
        self.max_loop = 0
        self.record_hazards = 0

        self.read_busy = set()        # read edges streaming a row
        self.read_taken = set()       # read edges taken by unload reads
        self.write_groups = {}        # write edge -> set of groups written back
        self.record_writes = set()    # check store edges with a record write
        self.cursor = 0

        # load path
        beats = []
        for j, job in enumerate(jobs):
            if job.words == 0:
                continue
            beats.append((j, None))
            beats.extend((j, b) for b in range(4 * job.words))
        self.beats = beats
        self.next_beat = 0
        self.consumed = []            # cycle each input beat was taken by the decoder
        self.credits = load_credits
        self.load_credits = load_credits
        self.credit_returns = {}
        self.queue = []               # (ready cycle, job, beat)
        self.written = [0] * len(jobs)
        self.sent = [0] * len(jobs)
        self.loaded_at = {}
        self.admitted = set()

        # unload path
        self.unload_next = 0          # next job in output order
        self.unloaded = [0] * len(jobs)
        self.packer_credits = PACKER_CREDITS
        self.packer_returns = {}
        self.packer_queue = []        # cycles at which beats enter the packer queue
        self.mbits_free = 0
        self.retired = {}
        self.commanded = [False] * len(jobs)
        for j, job in enumerate(jobs):
            if job.words == 0:
                self.admitted.add(j)
                self.loaded_at[j] = -LOADED_TO_READ

    # INPUT BEATS

    def _beat_arrival(self, i):
        arrival = i * self.link_period
        if i >= FIFO_BEATS:
            arrival = max(arrival, self.consumed[i - FIFO_BEATS] + FIFO_LATENCY)
        return int(arrival) + FIFO_LATENCY

    def _resident_words(self):
        return sum(self.jobs[j].words for j in self.admitted if j not in self.retired)

    def _ring_over(self):
        return max(0, self._resident_words() - POSTERIOR_WORDS)

    # PER-CYCLE PORTS

    def _advance(self, until):
        """Run the load bus, the bank's load queue, unload reads and m_bits up to `until`."""
        while self.cursor < until:
            c = self.cursor
            self.credits += self.credit_returns.pop(c, 0)
            self.packer_credits += self.packer_returns.pop(c, 0)

            # decoder side of the load bus
            if self.next_beat < len(self.beats) and self._beat_arrival(self.next_beat) <= c:
                job, beat = self.beats[self.next_beat]
                if beat is None:
                    # A header is admitted while a word is free; its block's words past the free space
                    # load as the oldest blocks free theirs.
                    in_flight = len(self.admitted) - len(self.retired)
                    if self._resident_words() < POSTERIOR_WORDS and in_flight < RETIRE_QUEUE:
                        self.admitted.add(job)
                        self.consumed.append(c)
                        self.next_beat += 1
                elif self.credits > 0 and beat // 4 + self._ring_over() < self.jobs[job].words:
                    self.credits -= 1
                    self.queue.append((c + LOAD_TO_QUEUE, job, beat))
                    self.sent[job] += 1
                    self.consumed.append(c)
                    self.next_beat += 1

            # bank load queue: each beat at a write edge where its group has no write-back
            if c % 2 == 1:
                busy = self.write_groups.get(c, set())
                remaining = []
                for ready, job, beat in self.queue:
                    group = (beat // 4) % 2
                    if ready < c and group not in busy:
                        self.written[job] += 1
                        self.credit_returns[c + CREDIT_DELAY] = self.credit_returns.get(c + CREDIT_DELAY, 0) + 1
                        if self.written[job] == 4 * self.jobs[job].words:
                            self.loaded_at[job] = c + CREDIT_DELAY
                    else:
                        remaining.append((ready, job, beat))
                self.queue = remaining

            # unload reads at read edges with no row streaming
            if c % 2 == 0 and c not in self.read_busy:
                self._unload_read(c)
            self.cursor += 1

    def _unload_ready(self, c):
        j = self.unload_next
        if j >= len(self.jobs):
            return None
        codeword = self.done.get(j)
        if codeword is None or codeword > c:
            return None
        return j

    def _unload_read(self, c):
        j = self._unload_ready(c)
        if j is None:
            return False
        job = self.jobs[j]
        if job.output_words == 0:
            self.retired[j] = c
            self.unload_next += 1
            return False
        count = min(2, job.output_words - self.unloaded[j])
        last = self.unloaded[j] + count == job.output_words
        if self.packer_credits < count + int(last):
            return False
        self.packer_credits -= count
        self.read_taken.add(c)
        for _ in range(count):
            self._packer_beat(c + UNLOAD_TO_PACKER)
        self.unloaded[j] += count
        if self.unloaded[j] == job.output_words:
            self.packer_credits -= 1
            leave = self._packer_beat(c + UNLOAD_TO_PACKER + 1)
            self.retired[j] = leave
            self.unload_next += 1
        return True

    def _packer_beat(self, enter):
        leave = max(enter, self.mbits_free)
        self.mbits_free = leave + 1
        self.packer_returns[leave + PACKER_CREDIT_DELAY] = self.packer_returns.get(leave + PACKER_CREDIT_DELAY, 0) + 1
        return leave

    def _load_starved(self, cycle, row_slots):
        """A block waits for its load and no write edge before the next row's first write-back is free."""
        if self.next_beat >= len(self.beats) or self.credits > 0 or not self.queue:
            return False
        horizon = cycle + row_slots + WRITE_DELAY
        for edge in range(cycle | 1, horizon, 2):
            if len(self.write_groups.get(edge, ())) < 2:
                return False
        return True

    # ROW-START RULE

    def _row_wait(self, R, codeword, edges, previous):
        """The first rule that the start R breaks, or None."""
        D = slots(edges)
        if previous is not None:
            p_start, p_slots = previous
            if R < p_start + p_slots:
                return "lanes"
            if R + D < p_start + 2 * p_slots:
                return "return_bus"
        for j, read in enumerate(pairs(edges)):
            for column in read:
                written = codeword.column_write.get(column)
                if written is not None and codeword.sequence - written[1] <= HISTORY:
                    if R + 2 * j <= written[0]:
                        return "hazard"
        if R <= codeword.old_done:
            return "hazard"
        if self.speculate and codeword.result_ready is not None and R < codeword.result_ready:
            # A row issued before the result must not write before the bank can cancel it.
            if R + D + RECORD_WRITE_DELAY <= codeword.stat_time + CANCEL_DELAY:
                return "iteration_result"
        if not self._records_fit(R, codeword, edges, previous) and codeword.records_from is not None:
            return "iteration_result"
        if R < codeword.not_before:
            return "no_block"
        if not self._records_fit(R, codeword, edges, previous):
            return "record"
        if R in self.read_taken:
            return "unload"
        return None

    def _record_window_start(self, codeword, row, previous):
        start = previous[0] + 1 if previous is not None else 0
        if codeword.records_from is not None:
            start = max(start, codeword.records_from)
        if len(codeword.job.layers) <= 4 and row in codeword.record_write:
            start = max(start, codeword.record_write[row] + record_bytes(len(codeword.job.layers[codeword.row][1])))
        return start

    def _records_fit(self, R, codeword, edges, previous):
        if codeword.sequence == 0:
            return True
        row = codeword.job.layers[codeword.row][0]
        start = self._record_window_start(codeword, row, previous)
        free = sum(1 for e in range(start, R) if e not in self.record_writes)
        return free >= record_bytes(len(edges))

    def _issue(self, R, codeword, edges, wait):
        D = slots(edges)
        row = codeword.job.layers[codeword.row][0]
        degree = len(edges)
        count = record_bytes(degree)

        # record reads take the first free check store edges of the window
        start = self._record_window_start(codeword, row, self.previous)
        read_edges = [e for e in range(start, R) if e not in self.record_writes][:count]
        if row in codeword.record_write:
            if any(e <= codeword.record_write[row] + j for j, e in enumerate(read_edges)):
                self.record_hazards += 1

        for j, read in enumerate(pairs(edges)):
            self.read_busy.add(R + 2 * j)
            write = R + D + 2 * j + WRITE_DELAY
            self.write_groups.setdefault(write, set()).update(c % 2 for c in read)
            for column in read:
                codeword.column_write[column] = (write, codeword.sequence)
            self.max_loop = max(self.max_loop, write - (R + 2 * j) - degree)
        for j in range(count):
            self.record_writes.add(R + D + RECORD_WRITE_DELAY + j)
        codeword.record_write[row] = R + D + RECORD_WRITE_DELAY
        codeword.history.append((R, D, count))
        if len(codeword.history) > HISTORY:
            q_start, q_slots, q_bytes = codeword.history[-HISTORY - 1]
            codeword.old_done = max(codeword.old_done, q_start + 2 * q_slots + 7, q_start + q_slots + 6 + q_bytes)

        issue = RowIssue(codeword.index, codeword.slot, codeword.iteration, row, R, D, degree, wait)
        self.issues.append(issue)
        for reason, cycles in wait.items():
            self.waits[reason] += cycles
        self.previous = (R, D)
        self.previous_codeword = codeword

        codeword.row += 1
        if codeword.row == len(codeword.job.layers):
            codeword.row = 0
            codeword.iteration += 1
            last_write = R + 2 * D + 7
            stat = R + 2 * D + STAT_DELAY
            if codeword.iteration == codeword.job.iterations:
                codeword.done_at = max(last_write, stat if codeword.job.early_stop else last_write) + 1
            elif codeword.job.early_stop:
                ready = stat + STAT_TO_READ
                codeword.result_ready = ready + (ready % 2)
                codeword.stat_time = stat
                if not self.speculate:
                    codeword.records_from = R + 2 * D + RESULT_TO_RECORDS
            if self.speculate and codeword.iteration == codeword.job.iterations and codeword.job.passed_early:
                codeword.done_at = None
                codeword.pending_done = max(last_write, stat) + 1
                ready = stat + STAT_TO_READ
                codeword.result_ready = ready + (ready % 2)
                codeword.stat_time = stat
        elif codeword.job.early_stop and codeword.row == 1 and codeword.pending_done is None:
            codeword.result_ready = None
            codeword.records_from = None

    # MAIN LOOP

    def run(self):
        for job in self.jobs:
            if schedule_breaks_loop(job.layers):
                raise ValueError(f"{job.name}: a row needs more than d + 3 slots")
        self.done = {}
        self.previous = None
        self.previous_codeword = None
        slots_in_use = [None, None]
        slot_free_at = [0, 0]
        next_job = 0
        first_issue = None
        R = 0

        while True:
            # retire finished codewords and fill free slots in header order
            for s in range(2):
                codeword = slots_in_use[s]
                if codeword is not None and codeword.done_at is not None:
                    self.done[codeword.index] = codeword.done_at
                    slots_in_use[s] = None
                    # With early stop the slot is known to be free only from the result.
                    slot_free_at[s] = codeword.done_at + STAT_TO_READ if codeword.job.early_stop else 0
            while next_job < len(self.jobs):
                job = self.jobs[next_job]
                free = [s for s in range(2) if slots_in_use[s] is None]
                if not job.two_slots:
                    free = [0] if all(c is None for c in slots_in_use) else []
                elif any(c is not None and not c.job.two_slots for c in slots_in_use):
                    free = []
                if not free:
                    break
                slots_in_use[free[0]] = Codeword(next_job, job, free[0], 0)
                slots_in_use[free[0]].not_before = slot_free_at[free[0]]
                next_job += 1
            active = [c for c in slots_in_use if c is not None]
            if not active:
                break
            for c in active:
                # Speculative rows after the passing iteration are cancelled by its result.
                if c.pending_done is not None and c.result_ready <= (
                        R if self.previous is None else max(R, self.previous[0] + self.previous[1])):
                    self.cancelled += sum(i.slots for i in self.issues
                                          if i.job == c.index and i.iteration >= c.job.iterations)
                    c.done_at = c.pending_done
                    c.pending_done = None
            if any(c.done_at is not None for c in active):
                continue

            earliest = R if self.previous is None else max(R, self.previous[0] + self.previous[1])
            earliest += earliest % 2
            wait = {}
            while True:
                self._advance(earliest)
                ready = [c for c in active if c.index in self.loaded_at
                         and self.loaded_at[c.index] + LOADED_TO_READ <= earliest]
                if ready:
                    break
                wait["no_block"] = wait.get("no_block", 0) + 2
                earliest += 2

            # the other codeword unless it waits for an iteration result
            def waiting(c):
                # Passed over while its record reads cannot yet have begun.
                return c.records_from is not None and c.records_from >= earliest
            order = sorted(ready, key=lambda c: c is self.previous_codeword)
            choice = [c for c in order if not waiting(c)]
            codeword = choice[0] if choice else min(order, key=lambda c: c.records_from)
            alone = len(ready) == 1 and codeword.job.two_slots and self.previous_codeword is codeword

            edges = codeword.job.layers[codeword.row][1]
            start = earliest
            if self.load_gap and first_issue is not None and self._load_starved(start, slots(edges)):
                wait["load_gap"] = 2
                start += 2
            while True:
                self._advance(start + 1)
                reason = self._row_wait(start, codeword, edges, self.previous)
                if reason is None:
                    break
                if reason != "lanes":
                    wait[reason] = wait.get(reason, 0) + 2
                start += 2
            if first_issue is None:
                first_issue = start
                wait = {}
            if alone:
                self.alone_rows += 1
                self.alone_waits += sum(wait.values())
            self._issue(start, codeword, edges, wait)
            R = start

        end = max(self.done.values()) if self.done else 0
        limit = end + 64 * sum(j.output_words + 4 for j in self.jobs) + 256
        while self.unload_next < len(self.jobs) and self.cursor < limit:
            self._advance(self.cursor + 1)
        if self.unload_next < len(self.jobs):
            raise RuntimeError("unload did not finish")
        last_retire = max(self.retired.values())
        useful = sum(j.edges * j.iterations for j in self.jobs)
        retire = [self.retired[j] for j in range(len(self.jobs))]
        port_start = 0.0
        if self.jobs and self.jobs[0].words:
            port_start = 4 * self.jobs[0].words * self.link_period
        return TimingResult(self.issues, first_issue, last_retire, useful, self.waits,
                            self.max_loop, retire, self.record_hazards, port_start)


def simulate(jobs, link_period=LINK_PERIOD, load_gap=True, load_credits=LOAD_CREDITS, speculate=False):
    sequencer = Sequencer(jobs, link_period, load_gap, load_credits, speculate)
    result = sequencer.run()
    result.cancelled = sequencer.cancelled
    result.alone_rows = sequencer.alone_rows
    result.alone_waits = sequencer.alone_waits
    return result
