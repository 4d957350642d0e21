"""Cycle model of the LDPC row schedule on the posterior port.

Cycle numbers are core clock cycles from the sequencer's start. Even cycles
are read slots and odd cycles write slots of the posterior store, and in a
slot each macro group serves one word. A row of d edges issued at cycle t
has these fixed times for its position k:

* nominal read t + k; the word is read in the read slot t + k rounded down
  to even, so two neighbouring positions can share one slot if their groups
  differ;
* result in the bank's write register at t + k + d + 9, written in the first
  write slot at or after it, so the loop from read to write is at most
  d + 11 cycles.

The sequencer starts a row at the earliest cycle at which the lanes are free,
the check store has finished the earlier rows' records, every read slot and
write slot of the row has its group free, every column it reads has been
written by earlier rows of its codeword, and its first result follows the
previous row's last result on the return port.
"""
from dataclasses import dataclass, field

RESULT_DELAY = 9
LOOP_LIMIT = 12
FLAG_DELAY = 1
CHECK_STORE_BYTES = 256


def record_bytes(degree):
    return -(-(16 + degree) // 8)


def check_store_cycles(degree):
    # One access a cycle per lane: the record is read and written once a row.
    return 2 * record_bytes(degree)


def two_slots_fit(degrees):
    return 2 * sum(record_bytes(d) for d in degrees) <= CHECK_STORE_BYTES


def read_slot(cycle):
    return cycle & ~1


def write_slot(cycle):
    return cycle | 1


@dataclass
class Job:
    """One codeword to decode: its schedule and what the bit-exact model ran."""
    layers: list            # [(row, [(column, rotation), ...]), ...]
    words: int              # posterior words loaded
    output_words: int       # words read out as decisions
    iterations: int
    max_iterations: int
    early_stop: bool
    name: str = ""

    @property
    def edges(self):
        return sum(len(edges) for _, edges in self.layers)

    @property
    def speculates(self):
        # The sequencer issues the next iteration before the pass flag is
        # known, and cancels it when the flag shows a pass.
        return self.early_stop and self.iterations < self.max_iterations


@dataclass
class RowIssue:
    job: int
    slot: int
    iteration: int
    row: int
    start: int
    degree: int
    cancelled: bool = False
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

    @property
    def cycles(self):
        return self.last_retire - self.first_issue

    @property
    def check_updates_per_lane_cycle(self):
        return self.useful_edges / self.cycles


class PortMap:
    def __init__(self):
        self.read = {}
        self.write = {}

    def read_free(self, cycle, group):
        return not (self.read.get(cycle, 0) >> group) & 1

    def write_free(self, cycle, group):
        return not (self.write.get(cycle, 0) >> group) & 1

    def take_read(self, cycle, group):
        self.read[cycle] = self.read.get(cycle, 0) | (1 << group)

    def take_write(self, cycle, group):
        self.write[cycle] = self.write.get(cycle, 0) | (1 << group)


class Slot:
    def __init__(self, index):
        self.index = index
        self.job = None

    def assign(self, job):
        self.job = job
        self.iteration = 0
        self.row = 0
        self.flag_time = {}     # iteration -> cycle its pass flag is known
        self.last_write = {}    # column -> cycle of its last write
        self.decode_end = None  # set while rows after the passing iteration issue


POSTERIOR_WORDS = 512
RETIRE_DELAY = 5  # last decision read to its status beat


class Sequencer:
    """Issues rows of up to two codewords in flight, alternating row by row.

    Load and unload words use group ports that no row has taken. When a
    word waits and no free port is in sight, the sequencer delays the next
    row by two cycles, which frees one read slot and, a row later, one write
    slot.
    """

    def __init__(self, jobs, two_slots, word_interval=None):
        self.jobs = jobs
        self.slot_count = 2 if two_slots else 1
        self.word_interval = word_interval
        self.ports = PortMap()
        self.issues = []
        self.waits = {"check_store": 0, "group": 0, "hazard": 0, "return_port": 0,
                      "flag": 0, "port_gap": 0, "no_block": 0, "cancelled": 0}
        self.max_loop = 0

    # LOAD AND UNLOAD

    def _arrival(self, job, word):
        if self.word_interval is None:
            return 0
        index = sum(self.jobs[j].words for j in range(job)) + word
        return int(index * self.word_interval)

    def _resident_words(self):
        return sum(self.jobs[j].words for j in range(len(self.jobs))
                   if self.loaded[j] and self.unload_done.get(j) is None)

    def _next_load(self, cycle, group):
        for job in range(len(self.jobs)):
            if self.loaded[job] < self.jobs[job].words:
                word = self.loaded[job]
                if word % 2 != group or self._arrival(job, word) > cycle:
                    return None
                if word == 0 and self._resident_words() + self.jobs[job].words > POSTERIOR_WORDS:
                    return None
                return job
        return None

    def _next_unload(self, cycle, group):
        for job in range(len(self.jobs)):
            if self.unloaded[job] < self.jobs[job].output_words:
                done = self.decode_done.get(job)
                if done is None or done >= cycle or self.unloaded[job] % 2 != group:
                    return None
                return job
        return None

    def _grant_ports(self, until):
        cycle = self.port_cursor
        while cycle < until:
            for group in (0, 1):
                if cycle % 2 == 1 and self.ports.write_free(cycle, group):
                    job = self._next_load(cycle, group)
                    if job is not None:
                        self.ports.take_write(cycle, group)
                        self.loaded[job] += 1
                        if self.loaded[job] == self.jobs[job].words:
                            self.load_done[job] = cycle
                if cycle % 2 == 0 and self.ports.read_free(cycle, group):
                    job = self._next_unload(cycle, group)
                    if job is not None:
                        self.ports.take_read(cycle, group)
                        self.unloaded[job] += 1
                        if self.unloaded[job] == self.jobs[job].output_words:
                            self.unload_done[job] = cycle
            cycle += 1
        self.port_cursor = max(self.port_cursor, until)

    def _words_waiting(self, cycle, degree):
        """True when load or unload words wait that no port is left for.

        Write ports before the next row's first result can no longer be
        taken by a row, so they are counted as already promised to loads.
        """
        for job in range(len(self.jobs)):
            if self.unloaded[job] < self.jobs[job].output_words:
                done = self.decode_done.get(job)
                if done is not None and done < cycle:
                    return True
                break
        available = 0
        complete = True
        space = POSTERIOR_WORDS - self._resident_words()
        for job in range(len(self.jobs)):
            remaining = self.jobs[job].words - self.loaded[job]
            if remaining == 0:
                continue
            if self.loaded[job] == 0:
                if self.jobs[job].words > space:
                    break
                space -= self.jobs[job].words
            arrived = sum(1 for w in range(self.loaded[job], self.jobs[job].words)
                          if self._arrival(job, w) <= cycle)
            available += arrived
            if arrived < remaining:
                complete = False
                break
        horizon = cycle + degree + RESULT_DELAY
        promised = sum(1 for c in range(write_slot(cycle), horizon, 2)
                       for g in (0, 1) if self.ports.write_free(c, g))
        return available - promised >= 2 or (complete and available > promised)

    # ROW TIMING

    @staticmethod
    def row_times(start, edges):
        degree = len(edges)
        reads = [read_slot(start + k) for k in range(degree)]
        writes = [write_slot(start + k + degree + RESULT_DELAY) for k in range(degree)]
        return reads, writes

    @classmethod
    def internal_conflict(cls, start, edges):
        """True when two positions of the row need one group in one slot."""
        reads, writes = cls.row_times(start, edges)
        used = set()
        for (column, _), r, w in zip(edges, reads, writes):
            keys = (("r", r, column % 2), ("w", w, column % 2))
            if any(key in used for key in keys):
                return True
            used.update(keys)
        return False

    def _conflict(self, start, slot, edges):
        if start + len(edges) + RESULT_DELAY <= self.last_result:
            return "return_port"
        reads, writes = self.row_times(start, edges)
        for (column, _), r in zip(edges, reads):
            if slot.last_write.get(column, -1) >= r:
                return "hazard"
        job = self.jobs[slot.job]
        if job.early_stop and slot.iteration > 0 and writes[0] <= slot.flag_time[slot.iteration - 1]:
            return "flag"
        used = set()
        for (column, _), r, w in zip(edges, reads, writes):
            group = column % 2
            if (not self.ports.read_free(r, group) or ("r", r, group) in used
                    or not self.ports.write_free(w, group) or ("w", w, group) in used):
                return "group"
            used.add(("r", r, group))
            used.add(("w", w, group))
        return None

    def _issue(self, slot, start, edges, row, wait):
        reads, writes = self.row_times(start, edges)
        for (column, _), r, w in zip(edges, reads, writes):
            self.ports.take_read(r, column % 2)
            self.ports.take_write(w, column % 2)
            slot.last_write[column] = w
            self.max_loop = max(self.max_loop, w - r + 1)
        self.last_result = start + 2 * len(edges) + RESULT_DELAY - 1
        self.issues.append(RowIssue(slot.job, slot.index, slot.iteration, row, start, len(edges), wait=wait))
        for reason, cycles in wait.items():
            self.waits[reason] += cycles
        return writes[-1]

    # MAIN LOOP

    def _close_speculation(self, slot, now):
        """Retire a codeword whose pass flag is known by `now`; cancel its extra rows."""
        job = self.jobs[slot.job]
        if slot.decode_end is None or slot.flag_time[job.iterations - 1] > now:
            return False
        for issue in self.issues:
            if issue.job == slot.job and issue.iteration >= job.iterations:
                issue.cancelled = True
                self.waits["cancelled"] += issue.degree
        self._retire(slot, slot.decode_end)
        return True

    def _retire(self, slot, last_write):
        self.decode_done[slot.job] = last_write
        if self.jobs[slot.job].output_words == 0:
            self.unload_done[slot.job] = last_write
        slot.job = None

    def run(self):
        count = len(self.jobs)
        for job in self.jobs:
            for _, edges in job.layers:
                if self.internal_conflict(0, edges) and self.internal_conflict(1, edges):
                    raise ValueError(f"{job.name}: a row needs both groups in one slot at either parity")
        self.loaded = [0] * count
        self.unloaded = [0] * count
        self.load_done = {}
        self.unload_done = {}
        self.decode_done = {}
        for j, job in enumerate(self.jobs):
            if job.words == 0:
                self.load_done[j] = -1
        self.port_cursor = 0
        self.last_result = -1
        slots = [Slot(i) for i in range(self.slot_count)]
        next_job = 0
        lane_free = 0
        store_free = 0
        turn = 0
        first_issue = None

        while True:
            for slot in slots:
                if slot.job is None and next_job < count:
                    slot.assign(next_job)
                    next_job += 1
            if all(slot.job is None for slot in slots):
                break

            start = max(lane_free, store_free)
            wait = {}
            if store_free > lane_free:
                wait["check_store"] = store_free - lane_free
            self._grant_ports(start)

            # Prefer the slot whose turn it is; take the other if its block is not loaded.
            while True:
                for slot in slots:
                    if slot.job is not None and self._close_speculation(slot, start):
                        if next_job < count:
                            slot.assign(next_job)
                            next_job += 1
                order = sorted((s for s in slots if s.job is not None),
                               key=lambda s: (s.index - turn) % self.slot_count)
                ready = [s for s in order if s.job in self.load_done and self.load_done[s.job] < start]
                if ready or not order:
                    break
                wait["no_block"] = wait.get("no_block", 0) + 1
                start += 1
                self._grant_ports(start)
            if not ready:
                continue
            slot = ready[0]
            job = self.jobs[slot.job]

            row, edges = job.layers[slot.row]
            if first_issue is not None and self._words_waiting(start, len(edges)):
                wait["port_gap"] = 2
                start += 2
                self._grant_ports(start)

            row, edges = job.layers[slot.row]
            while True:
                reason = self._conflict(start, slot, edges)
                if reason is None:
                    break
                wait[reason] = wait.get(reason, 0) + 1
                start += 1
                self._grant_ports(start)
            if slot.decode_end is not None and self._close_speculation(slot, start):
                continue

            if first_issue is None:
                first_issue = start
            last_write = self._issue(slot, start, edges, row, wait)
            lane_free = start + len(edges)
            store_free = start + check_store_cycles(len(edges))
            turn = (slot.index + 1) % self.slot_count

            slot.row += 1
            if slot.row == len(job.layers):
                slot.flag_time[slot.iteration] = last_write + FLAG_DELAY
                slot.row = 0
                slot.iteration += 1
                if slot.iteration == job.iterations:
                    if job.speculates:
                        slot.decode_end = last_write
                    else:
                        self._retire(slot, last_write)
                elif slot.iteration > job.iterations:
                    raise RuntimeError("speculative iteration ran to its end")

        self._grant_ports(self.port_cursor + 8 * sum(j.output_words + j.words for j in self.jobs) + 64)
        if len(self.unload_done) != count:
            raise RuntimeError("unload did not finish")
        last_retire = max(self.unload_done.values()) + RETIRE_DELAY
        useful = sum(j.edges * j.iterations for j in self.jobs)
        retire = [self.unload_done[j] + RETIRE_DELAY for j in range(count)]
        return TimingResult(self.issues, first_issue, last_retire, useful, self.waits,
                            self.max_loop, retire)


def simulate(jobs, two_slots, word_interval=None):
    return Sequencer(jobs, two_slots, word_interval).run()
