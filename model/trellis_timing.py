"""Timing model of the workload's trellis phase: turbo half-iterations, the change between turbo blocks,
the change to Viterbi and the Viterbi runs with their traceback and decision sends.

Times are core cycles. Offsets that the interface leaves to a unit (parser, cluster drain, traceback) are
those of the RTL as the workload run of r90l records them, so that the sequencing of the interface
reproduces the measured window. The revised sequencing changes only the rules between these events.
"""
from dataclasses import dataclass, field

SUB_BLOCK = 64
POSTERIOR_WORDS = 512

# INPUT AND DISPATCH
TLAST_TO_PUSH = 17               # TLAST beat at the pin to the block entry at the sequencer
PUSH_TO_DISPATCH = 2
DIVIDE = 12                      # QPP set-up division, two quotients of six bits
SETUP = DIVIDE + 3               # dispatch to the first step command (division, parameters, tail word)
LOAD_LATENCY = 10                # ring words freed to the first waiting beat taken, and the last beat to the block entry

# HALF-ITERATION (offsets from the last step command of a half)
STEP_TO_BACKWARD = 7             # last forward step at the cluster input (e + 6), first free cycle after it
RESULT_DELAY = 14                # backward step to its result written in the check store
CLUSTER_DRAIN = 33               # last backward step to the cluster idle: saves and the next alpha prefetch
IDLE_SEEN = 4                    # cluster idle to stat_trellis_idle in the sequencer's register
IDLE_WINDOW = 8                  # idle cycles in a row before the next half-iteration
TAIL_TO_STEP = 2                 # tail word command to the first step command
TURNAROUND_MARGIN = 20           # revised: next first step at the first even edge min(L, 64) + 20 after the last
DECODED_AFTER_IDLE = 1
CHECK_READ_DELAY = 2             # check command at e, macro read at e + 2

# TURBO UNLOAD
UNLOAD_START = 2                 # decoded to the first unload read
UNLOAD_END = 1                   # last row read to unload done
STATUS_COMMAND = 3               # unload done (or last send) to the status command
STATUS_OUT = 7                   # status command to the status beat taken at the pin
TAIL_LEAD = 4                    # revised: tail word command at least this many cycles before the last step
FILL_WAIT = 14                   # first step command of a half to the earliest predicted backward step

# VITERBI
RUN_FROM_IDLE = 251              # dispatch to the last word read of a run
RUN_STEPS = 256                  # N + 2W at N = 192, W = 32
TRACEBACK_AFTER_RUN = 281        # last word read to decisions held (forward end and N + 2W traceback steps)
TRACEBACK_AFTER_DROP = 258       # previous decisions sent to the next decisions held
DECISIONS_SEEN = 3               # stat_decisions to ctrl_send
SEND_SPACING = 10                # ctrl_send of one cluster to the next
SEND_TO_DROP = 6
SEND_TO_NEXT_RUN = 9             # last send of a group to the dispatch of the run that reuses its macro
VITERBI_STATUS = 10              # last send of a group to its status command
VITERBI_STATUS_OUT = 5
CLUSTERS = 4


@dataclass
class Rules:
    """Sequencing rules. The defaults are those of the interface as the RTL implements them."""
    fixed_turnaround: bool = False   # next half-iteration at a fixed count after the last step command
    late_tail: bool = False          # tail word before the last sub-block; next block overlaps the unload
    viterbi_overlap: bool = False    # first Viterbi run while the last turbo block is unloaded
    traceback_start: bool = False    # a run reuses a survivor macro once its traceback has ended
    setup_ahead: bool = False        # QPP set-up computed when the settings commit, not at dispatch


INTERFACE = Rules()
REVISED = Rules(True, True, True, True, True)


@dataclass
class Result:
    window: float
    work: int
    events: dict = field(default_factory=dict)
    losses: dict = field(default_factory=dict)

    @property
    def state_steps_per_lane_cycle(self):
        return self.work / 64 / self.window


def step_span(length, rules=INTERFACE):
    """First to last step command of a half-iteration: sub-block 0 at one step a cycle, then on even edges from
    the first even edge two cycles after step 63. The frozen RTL shows one cycle more, which the revised
    sequencer no longer has."""
    if length <= SUB_BLOCK:
        return length - 1
    return 2 * length - SUB_BLOCK + (0 if rules.fixed_turnaround else 1)


def last_backward(last_step, length):
    """Cycle of the last backward step at the cluster, from the last step command of a half without holds.
    With a short last sub-block the backward pass of the one before it is still running when the input ends."""
    if length <= SUB_BLOCK:
        return last_step + 6 + length
    if length < 2 * SUB_BLOCK:
        return last_step + 6 + SUB_BLOCK - 1
    return last_step + 6 + SUB_BLOCK


def step_commands(start, length):
    """Step command cycles of a half without holds, from an even first cycle."""
    times = []
    cycle = start
    for t in range(length):
        if t == SUB_BLOCK:
            cycle += 1 + (cycle + 1) % 2
        elif t > SUB_BLOCK:
            cycle += 1
        times.append(cycle)
        cycle += 1
    return times


def cluster_backward(times, length):
    """Cycles of the cluster's backward steps for the given step commands: a forward input at c + 6, and a
    backward step in every other cycle while one is pending, in sub-block order."""
    inputs = {c + 6: t for t, c in enumerate(times)}
    pending = 0
    backward = []
    cycle = min(inputs)
    while len(backward) < length:
        if cycle in inputs:
            t = inputs[cycle]
            if t == length - 1 or t % SUB_BLOCK == SUB_BLOCK - 1:
                pending += t % SUB_BLOCK + 1
        elif pending:
            pending -= 1
            backward.append(cycle)
        cycle += 1
    return backward


def next_start(last_step, length):
    """Revised: first step command of the next half, at the first even edge min(L, 64) + 20 after the last."""
    earliest = last_step + min(length, SUB_BLOCK) + TURNAROUND_MARGIN
    return earliest + earliest % 2


def last_sub_block(length):
    return length - SUB_BLOCK * ((length - 1) // SUB_BLOCK)


def turnaround(length, rules, last_step=0):
    """Last step command of a half to the first step command of the next."""
    if rules.fixed_turnaround:
        return next_start(last_step, length) - last_step
    backward_end = STEP_TO_BACKWARD + last_sub_block(length)
    idle = backward_end + CLUSTER_DRAIN + IDLE_SEEN + IDLE_WINDOW - 1
    return idle + TAIL_TO_STEP


def backward_after(length, rules, last_step=0):
    """Last step command to the cycle after the last backward step."""
    if rules.fixed_turnaround:
        return last_backward(last_step, length) + 1 - last_step
    return STEP_TO_BACKWARD + last_sub_block(length)


def decoded_after(length, rules, last_step=0):
    """Last step command to the cycle after the last result write."""
    if rules.fixed_turnaround:
        return last_backward(last_step, length) + RESULT_DELAY + 1 - last_step
    backward_end = STEP_TO_BACKWARD + last_sub_block(length)
    return backward_end + CLUSTER_DRAIN + IDLE_SEEN + IDLE_WINDOW - 1 + DECODED_AFTER_IDLE


def overlapped_half(start, length, unload_start, previous_length=None, tail_ready=None):
    """Step commands of a first half-iteration that runs beside the previous block's unload.

    Step t of sub-block 0 takes a cycle of t's parity, every later step an even cycle. The last step of
    sub-block j waits until the unload has read the rows of sub-block j that the previous block has (its
    length may be smaller), or has ended, because the backward pass that follows writes them. The tail word
    goes on the first even edge from tail_ready that comes before an even step and after a cycle without a
    step command. The even steps wait for it once it is ready, and the half's last even step waits for it in
    any case. A step commanded at c reaches the cluster at c + 6, the backward steps of a sub-block follow its
    last step in cycles without a step command, no earlier than FILL_WAIT cycles after the half's first step,
    and each writes its result 14 cycles later. The unload reads a row only at a check store edge at which no
    result waits in the bank's queue or arrives there. The steps of this half read no a priori values, so a
    result waits only behind the unload, which never lets it. Returns the step times, the cycle after the last
    unload read and the tail word's cycle.
    """
    previous_length = length if previous_length is None else previous_length
    last_even = length - 1 - (length - 1) % 2
    times = []
    arrivals = set()
    waiting = 0
    row = 0
    cycle = min(start, unload_start)
    t = 0
    tail_at = None if tail_ready is not None else start - TAIL_TO_STEP
    pending = []                      # backward steps of finished sub-blocks, rows descending
    while t < length or row < previous_length:
        phase = t % 2 if t < SUB_BLOCK else 0
        step_here = t < length and cycle >= start and cycle % 2 == phase
        if t == SUB_BLOCK and times and cycle < times[-1] + 2:
            step_here = False
        if tail_at is None and t % 2 == 0 and (cycle >= tail_ready or t == last_even):
            step_here = False
            if (cycle >= tail_ready and cycle % 2 == 0 and (not times or times[-1] != cycle - 1)):
                tail_at = cycle
        if step_here:
            block = t // SUB_BLOCK
            end = min(SUB_BLOCK * (block + 1), length)
            if t == end - 1:
                if row < min(end, previous_length):
                    step_here = False
                if t == length - 1 and cycle < tail_at + TAIL_LEAD:
                    step_here = False
        if step_here:
            times.append(cycle)
            if t == end - 1:
                pending.extend(range(end - 1, SUB_BLOCK * block - 1, -1))
            t += 1
        elif pending and cycle >= start + FILL_WAIT:
            pending.pop(0)
            arrivals.add(cycle + 6 + RESULT_DELAY)
        due = waiting + ((cycle + CHECK_READ_DELAY) in arrivals)
        if due == 0 and row < previous_length and cycle >= unload_start:
            row += 1
        waiting = max(due - 1, 0)
        cycle += 1
    return times, cycle, tail_at


def simulate(turbo_blocks=2, iterations=4, size=6144, windows=32, viterbi_groups=4, rules=INTERFACE,
             group_blocks=None):
    group_blocks = group_blocks or [CLUSTERS] * viterbi_groups
    viterbi_groups = len(group_blocks)
    length = size // windows
    words = length + (length + 1) // 2 + 1
    ring_words = words + words % 2
    events = {}

    tlast = 0.0
    # The next block loads beside the current one into the free part of the ring.
    ahead = POSTERIOR_WORDS - ring_words
    rest_beats = 4 * max(0, words - ahead)

    setup = SETUP - DIVIDE if rules.setup_ahead else SETUP
    first_step = tlast + TLAST_TO_PUSH + PUSH_TO_DISPATCH + setup
    losses = {"TLAST to the first step command": first_step - tlast}
    block_starts = []
    status_command = None
    decoded = None
    for block in range(turbo_blocks):
        half_start = first_step
        block_starts.append(first_step)
        for half in range(2 * iterations):
            if block > 0 and half == 0 and rules.late_tail:
                times, unload_end, _ = overlapped_half(half_start, length, decoded + UNLOAD_START,
                                                       tail_ready=loaded)
                last = times[-1]
                previous_unload_done = unload_end + UNLOAD_END
                status_command = previous_unload_done + STATUS_COMMAND
                events[f"turbo {block - 1} status out"] = status_command + STATUS_OUT
                events[f"turbo {block} half 0 stalls"] = last - (half_start + step_span(length, rules))
            else:
                last = half_start + step_span(length, rules)
            if half < 2 * iterations - 1:
                half_start = last + turnaround(length, rules, last)
        decoded = last + decoded_after(length, rules, last)
        events[f"turbo {block} decoded"] = decoded
        ring_free = decoded + UNLOAD_START
        loaded = ring_free + rest_beats + LOAD_LATENCY
        if not rules.late_tail or block == turbo_blocks - 1:
            unload_done = decoded + UNLOAD_START + length + UNLOAD_END
            status_command = unload_done + STATUS_COMMAND
            events[f"turbo {block} status out"] = status_command + STATUS_OUT
        if block < turbo_blocks - 1:
            if rules.late_tail:
                # beside the unload of the oldest block in flight only
                first_step = last + turnaround(length, rules, last)
                if block >= 1:
                    oldest_out = events[f"turbo {block - 1} status out"] - STATUS_OUT
                    first_step = max(first_step, oldest_out + (oldest_out % 2))
            else:
                first_step = max(loaded + PUSH_TO_DISPATCH, unload_done + 2) + setup
        events[f"turbo {block} last step"] = last
    turbo_last_status = status_command

    # losses against the peak of one state step of four states a lane a cycle
    backward_end = last + backward_after(length, rules, last)
    halves = turbo_blocks * 2 * iterations
    block_change = sum(block_starts[b] - events[f"turbo {b - 1} last step"]
                       - turnaround(length, rules, events[f"turbo {b - 1} last step"])
                       for b in range(1, turbo_blocks))
    turbo_loss = backward_end - block_starts[0] - halves * 2 * length
    losses["half-iteration turnarounds"] = turbo_loss - block_change
    losses["turbo block change beyond a turnaround"] = block_change

    # Viterbi runs, two survivor macros a cluster in turn
    if rules.viterbi_overlap:
        dispatch = decoded + 1
    else:
        dispatch = unload_done + 2
    losses["turbo to the first Viterbi run"] = dispatch - backward_end
    first_dispatch = dispatch
    run_done = []
    raised = []                       # per run, cluster to the rise of stat_decisions
    sent = []                         # per run, cluster to its ctrl_send
    previous_status = turbo_last_status
    for group, blocks in enumerate(group_blocks):
        clusters = range(blocks)
        if group >= 2:
            if rules.traceback_start:
                # in each cluster of this run, the last earlier run there on the same survivor macro
                for c in clusters:
                    earlier = [k for k in range(group - 2, -1, -2) if c in raised[k]]
                    if earlier:
                        dispatch = max(dispatch, raised[earlier[0]][c] + DECISIONS_SEEN)
            else:
                dispatch = max(dispatch, max(sent[group - 2].values()) + SEND_TO_NEXT_RUN)
        done = dispatch + RUN_FROM_IDLE
        if run_done:
            done = max(done, run_done[-1] + RUN_STEPS)
        run_done.append(done)
        dispatch = done + 1
        events[f"viterbi {group} run done"] = done
        # decisions of this run, then its sends in output order
        group_raised = {}
        for c in clusters:
            ready = done + TRACEBACK_AFTER_RUN
            before = [k for k in range(group - 1, -1, -1) if c in sent[k]]
            if before:
                ready = max(ready, sent[before[0]][c] + SEND_TO_DROP + TRACEBACK_AFTER_DROP)
            group_raised[c] = ready
        raised.append(group_raised)
        group_sent = {}
        at = previous_status + 1 - SEND_SPACING
        for c in clusters:
            at = max(group_raised[c] + DECISIONS_SEEN, at + SEND_SPACING if c else previous_status + 1)
            group_sent[c] = at
        sent.append(group_sent)
        previous_status = at + VITERBI_STATUS
        events[f"viterbi {group} status out"] = previous_status + VITERBI_STATUS_OUT

    window = previous_status + VITERBI_STATUS_OUT - tlast
    losses["Viterbi runs waiting for a survivor macro"] = run_done[-1] - first_dispatch - viterbi_groups * RUN_STEPS
    losses["last run to the last status beat"] = window + tlast - run_done[-1]
    work = turbo_blocks * iterations * 2 * 2 * 8 * size + sum(group_blocks) * 64 * RUN_STEPS
    return Result(window, work, events, losses)


CHANGES = [
    ("interface rules (as the RTL)", INTERFACE),
    ("+ fixed half-iteration turnaround", Rules(True, False, False, False)),
    ("+ tail word late, next block beside the unload", Rules(True, True, False, False)),
    ("+ first Viterbi run beside the turbo unload", Rules(True, True, True, False)),
    ("+ survivor macro reused after its traceback", Rules(True, True, True, True, False)),
    ("+ QPP set-up at commit (revised)", REVISED),
]


MEASURED_WINDOW = 8959.3           # r90l, the workload run's trellis phase


def main():
    print("workload_trellis: 2 turbo blocks at K = 6144 (4 iterations), 4 Viterbi groups of 4 (N = 192, W = 32)")
    print(f"window in clk cycles, peak {7168} (the RTL of r90l: {MEASURED_WINDOW})")
    print(f"{'rules':48} {'window':>7} {'figure':>7}")
    for label, rules in CHANGES:
        result = simulate(rules=rules)
        print(f"{label:48} {result.window:7.0f} {result.state_steps_per_lane_cycle:7.3f}")
    interface = simulate(rules=INTERFACE)
    revised = simulate(rules=REVISED)
    print(f"{'cycles over the peak':48} {'now':>7} {'revised':>7}")
    for name in interface.losses:
        print(f"{name:48} {interface.losses[name]:7.0f} {revised.losses[name]:7.0f}")
    print(f"{'total':48} {sum(interface.losses.values()):7.0f} {sum(revised.losses.values()):7.0f}")
