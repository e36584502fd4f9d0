"""Schedule generator: packs the operation list into steps and writes rtl/vle_sched_pkg.sv."""

import argparse
import itertools
import os
import random
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import oplist
from oplist import ACCUMULATORS, INPUTS, NUM_LIGHTS, OUTPUTS, OUTPUT_HOME, TAIL
from sched_placements import PLACEMENTS
from sched_templates import TEMPLATES

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

PIPE_COUNTS = (3, 4, 5, 6)
MAX_DIST = 7
READ_PORTS = 8
BANK_LIMIT = 16
FMA_LATENCY = 5
SFU_LATENCY = 7
LOAD_TIME = 0
GRID = 4
TAIL_ORDERS = 200

SOURCE_PARAM = 8
SOURCE_CONST = {"ZERO": 16, "ONE": 17, "TWO": 18}

SPECIAL_BANK = 1


def latency(op):
    return FMA_LATENCY if op.unit == "fma" else SFU_LATENCY


def pipe_map(pipes):
    """Pipe of each accumulator: dealt in turn, so the three colors of one accumulator are on different pipes."""
    return {name: index % pipes for index, name in enumerate(ACCUMULATORS)}


@dataclass
class Step:
    dist: int
    time: int
    fma: list
    sfu: object = None
    row: tuple = None
    ports: list = field(default_factory=list)
    last: bool = False

    def ops(self):
        found = [op for op in self.fma if op is not None]
        if self.sfu is not None:
            found.append(self.sfu)
        return found


@dataclass
class Program:
    """One family's program: its main 8-light program, then its tail copies, with local pcs."""
    pipes: int
    family: int
    steps: list
    main_length: int
    brk: dict
    tail_start: dict
    registers: dict
    bank_sizes: list
    settings: dict

    def segment(self, lights):
        """Steps a slot with `lights` lights issues, in order, as (pc, step)."""
        if lights == 0:
            start = self.tail_start[0]
            return [(pc, self.steps[pc]) for pc in range(start, self._end(start) + 1)]
        if lights == NUM_LIGHTS:
            return [(pc, self.steps[pc]) for pc in range(self.main_length)]
        prefix = [(pc, self.steps[pc]) for pc in range(self.brk[lights] + 1)]
        start = self.tail_start[lights]
        return prefix + [(pc, self.steps[pc]) for pc in range(start, self._end(start) + 1)]

    def _end(self, start):
        pc = start
        while not self.steps[pc].last:
            pc += 1
        return pc


# list scheduler

def op_heights(ops, within_light=False):
    """Longest latency path from each op to the end of the block (or of its own light)."""
    readers = {}
    for op in ops:
        for name in op.reads():
            readers.setdefault(name, []).append(op)
    height = {}
    for op in reversed(ops):
        tail = [height[id(reader)] for reader in readers.get(op.dst, [])
                if not within_light or reader.light == op.light]
        height[id(op)] = latency(op) + (max(tail) if tail else 0)
    return height


class State:
    """A partial program: the steps so far, the issue time of each op and the ops still to place."""

    def __init__(self, time, pending):
        self.time = time
        self.issue_time = {}
        self.steps = []
        self.pending = pending


class Scheduler:
    """Greedy list scheduler in issue time.

    Light k is released `stagger` cycles after light k-1, and ops are taken in order of their latest start within
    their light. A step is closed at the smallest distance that gives it a whole parameter-row group and at least
    `pipes - patience` FMA ops; when no distance up to 7 does, the fullest step is taken.
    """

    def __init__(self, pipes, pipes_of, stagger, patience, bias=None, live_cap=None, grid=None):
        self.pipes = pipes
        self.pipes_of = pipes_of
        if isinstance(stagger, int):
            stagger = [light * stagger for light in range(NUM_LIGHTS)]
        self.release = stagger
        self.patience = patience
        self.bias = bias or {}
        self.live_cap = live_cap
        self.capped = False
        self.grid = grid
        self.on_grid = False
        self.unread = {}
        self.live = set()

    def pipe_of(self, op):
        if op.home:
            return self.pipes_of[op.home]
        return None

    def run(self, ops, ready, start_time, gate_tail):
        self.on_grid = self.grid is not None and gate_tail
        self.ready = ready
        self.start_time = start_time
        self.gate_tail = gate_tail
        self.producer = {op.dst: op for op in ops}
        height = op_heights(ops, within_light=True)
        critical = max(height.values())
        urgency = {}
        for op in ops:
            if op.light == TAIL:
                base = start_time + self.release[-1] + critical if gate_tail else start_time
            else:
                base = start_time + self.release[op.light]
            urgency[id(op)] = base + critical - height[id(op)]
            if op.light != TAIL:
                urgency[id(op)] += self.bias.get(op.dst, self.bias.get(op.dst.split(".")[-1], 0))

        # readers still to issue of each FMA temporary, and the temporaries written and not yet read out
        self.unread = {}
        for op in ops:
            for name in op.reads():
                if name in self.producer and self.temporary(self.producer[name]):
                    self.unread[name] = self.unread.get(name, 0) + 1
        self.live = set()
        state = State(start_time, sorted(ops, key=lambda op: urgency[id(op)]))
        while state.pending:
            dist, fma_ops, sfu_op, row = self.choose(state)
            state.time += dist
            step = Step(dist=dist, time=state.time, fma=self.place_pinned(fma_ops), sfu=sfu_op, row=row)
            for op in step.ops():
                state.issue_time[id(op)] = state.time
                state.pending.remove(op)
                for name in op.reads():
                    if name in self.unread:
                        self.unread[name] -= 1
                        if self.unread[name] == 0:
                            self.live.discard(name)
                if op.dst in self.unread:
                    self.live.add(op.dst)
            state.steps.append(step)
        if self.on_grid:
            merged = []
            for step in state.steps:
                if merged and not merged[-1].ops() and merged[-1].dist + step.dist <= MAX_DIST:
                    step.dist += merged.pop().dist
                merged.append(step)
            state.steps = merged
        return state.steps

    def compact(self, steps, window=3):
        """Removes steps whose ops all move to steps up to `window` places away at issue times that keep every
        dependence, when the removed step's distance fits into the next step's. Issue times of the other steps
        do not change. Only ops of the last light and the tail move later, so that the step after which a slot
        with fewer lights leaves for its tail copy stays where it was or comes earlier."""
        producer = {}
        for step in steps:
            for op in step.ops():
                producer[op.dst] = op
        readers = {}
        for step in steps:
            for op in step.ops():
                for name in op.reads():
                    readers.setdefault(name, []).append(op)
        removed = True
        while removed:
            removed = False
            time_of = {}
            for step in steps:
                for op in step.ops():
                    time_of[id(op)] = step.time
            for index in range(1, len(steps) - 1):
                step = steps[index]
                if step.dist + steps[index + 1].dist > MAX_DIST:
                    continue
                trial = [Step(dist=other.dist, time=other.time, fma=list(other.fma), sfu=other.sfu, row=other.row)
                         for other in steps]
                moved = {}
                ok = True
                for op in step.ops():
                    earliest = max([self.start_time + 1] + [time_of[id(producer[name])] + latency(producer[name])
                                                            for name in op.reads() if name in producer])
                    latest = min([10 ** 9] + [(moved.get(id(reader)) or time_of[id(reader)]) - latency(op)
                                              for reader in readers.get(op.dst, [])])
                    for target in sorted(range(max(0, index - window), min(len(steps), index + window + 1)),
                                         key=lambda item: abs(item - index)):
                        if target == index or not earliest <= trial[target].time <= latest:
                            continue
                        if target > index and op.light not in (NUM_LIGHTS - 1, TAIL):
                            continue
                        if self.fits_step(trial[target], op):
                            self.put(trial[target], op)
                            moved[id(op)] = trial[target].time
                            break
                    else:
                        ok = False
                        break
                if not ok:
                    continue
                trial[index + 1].dist += trial[index].dist
                del trial[index]
                steps[:] = trial
                removed = True
                break
        return steps

    def fits_step(self, step, op):
        key = self.row_key(op)
        if key is not None and step.row is not None and step.row != key:
            return False
        names = set(op.reads())
        for other in step.ops():
            names |= set(other.reads())
        if len(names) > READ_PORTS:
            return False
        if op.unit == "sfu":
            return step.sfu is None
        pipe = self.pipe_of(op)
        if pipe is not None:
            return step.fma[pipe] is None
        return any(step.fma[free] is None for free in range(self.pipes))

    def put(self, step, op):
        if op.unit == "sfu":
            step.sfu = op
        else:
            pipe = self.pipe_of(op)
            if pipe is None:
                pinned = {self.pipe_of(other) for other in step.fma if other is not None}
                pipe = next(free for free in range(self.pipes) if step.fma[free] is None)
            step.fma[pipe] = op
        key = self.row_key(op)
        if key is not None:
            step.row = key

    @staticmethod
    def temporary(op):
        """A value held in a pipe bank between its write and its last read: an FMA result that is not an
        accumulator."""
        return op.unit == "fma" and not op.home

    def growth(self, op, reads_in_step):
        """Change in held temporaries if `op` issues, its step already reading `reads_in_step`."""
        grow = 1 if op.dst in self.unread else 0
        for name in set(op.reads()):
            if name in self.live and self.unread[name] == 1 + reads_in_step.get(name, 0):
                grow -= 1
        return grow

    def choose(self, state):
        """The next step as (distance, FMA ops, special op, row).

        With a cap on held temporaries, an FMA op that would raise them above it waits; should that leave no op
        to issue within the longest distance, the step is chosen without the cap.
        """
        self.capped = self.live_cap is not None
        dist, fma_ops, sfu_op, row = self.choose_step(state)
        if self.capped and not fma_ops and sfu_op is None:
            self.capped = False
            dist, fma_ops, sfu_op, row = self.choose_step(state)
        return dist, fma_ops, sfu_op, row

    def choose_step(self, state):
        producer = self.producer
        ready_at = {}
        lights_left = set(op.light for op in state.pending)
        for op in state.pending:
            at = self.ready_time(op, state, lights_left)
            if at is not None:
                ready_at[id(op)] = at
        frontier = {}
        for op in state.pending:
            key = self.row_key(op)
            if key is not None and all(id(producer[name]) in state.issue_time
                                       for name in op.reads() if name in producer):
                frontier[key] = frontier.get(key, 0) + 1
        found = []
        distances = range(1, MAX_DIST + 1)
        if self.on_grid:
            distances = [self.grid[len(state.steps) % len(self.grid)] if state.steps else 1]
        for dist in distances:
            at = state.time + dist
            candidates = [op for op in state.pending if ready_at.get(id(op), at + 1) <= at]
            if not candidates:
                continue
            for fma_ops, sfu_op, row in self.step_choices(candidates):
                params = sum(1 for op in fma_ops if self.row_key(op) is not None)
                whole = row is not None and params >= min(frontier.get(row, 0), self.pipes)
                goodness = (whole, len(fma_ops), sfu_op is not None)
                found.append((goodness, dist, fma_ops, sfu_op, row))
        if not found:
            # nothing is ready within the longest distance: an empty step carries the wait
            return (distances[0] if self.on_grid else MAX_DIST), [], None, None

        # greedy preference: the first distance with a whole row and full pipes, else the best goodness
        def preference(item):
            goodness, dist = item[0], item[1]
            full = goodness[0] and goodness[1] >= self.pipes - self.patience
            return (not full, dist if full else 0, tuple(-value for value in goodness), dist)

        _, dist, fma_ops, sfu_op, row = min(found, key=preference)
        return dist, fma_ops, sfu_op, row

    def ready_time(self, op, state, lights_left):
        at = 0
        for name in op.reads():
            if name in self.producer:
                source = self.producer[name]
                if id(source) not in state.issue_time:
                    return None
                at = max(at, state.issue_time[id(source)] + latency(source))
            else:
                at = max(at, self.ready.get(name, 0))
        if op.light == TAIL:
            if self.gate_tail and any(light < NUM_LIGHTS - 1 for light in lights_left):
                return None
        else:
            at = max(at, self.start_time + self.release[op.light])
        return at

    def step_choices(self, candidates):
        rows = []
        for op in candidates:
            row = self.row_key(op)
            if row is not None and row not in rows:
                rows.append(row)
        choices = []
        for row in rows + [None]:
            fma_ops, sfu_op = self.fill(candidates, row)
            params = sum(1 for op in fma_ops if self.row_key(op) is not None)
            choices.append((fma_ops, sfu_op, row if params else None))
        return choices

    @staticmethod
    def row_key(op):
        row = op.param_row()
        if row is None:
            return None
        kind, number = row
        if kind == "abs":
            return ("abs", 0, number)
        return ("par", op.light, number)

    def fill(self, candidates, row):
        fma_ops = []
        sfu_op = None
        pinned = set()
        unpinned = 0
        reads = set()
        ordered = [op for op in candidates if row is not None and self.row_key(op) == row]
        ordered += [op for op in candidates if self.row_key(op) is None]
        held = len(self.live)
        step_reads = {}
        for op in ordered:
            extra = set(op.reads()) - reads
            if len(reads) + len(extra) > READ_PORTS:
                continue
            grow = 0
            if self.capped and op.unit == "fma":
                grow = self.growth(op, step_reads)
                if grow > 0 and held + grow > self.live_cap:
                    continue
            if op.unit == "sfu":
                if sfu_op is not None:
                    continue
                sfu_op = op
            else:
                pipe = self.pipe_of(op)
                if len(pinned) + unpinned >= self.pipes:
                    continue
                if pipe is not None:
                    if pipe in pinned:
                        continue
                    pinned.add(pipe)
                else:
                    unpinned += 1
                fma_ops.append(op)
            held += grow
            for name in op.reads():
                step_reads[name] = step_reads.get(name, 0) + 1
            reads |= extra
        return fma_ops, sfu_op

    def place_pinned(self, fma_ops):
        slots = [None] * 6
        for op in fma_ops:
            pipe = self.pipe_of(op)
            if pipe is not None:
                slots[pipe] = op
        free = [pipe for pipe in range(self.pipes) if slots[pipe] is None]
        for op in fma_ops:
            if self.pipe_of(op) is None:
                slots[free.pop(0)] = op
        return slots


# register allocation

class Allocator:
    """Places unpinned FMA results in pipe banks and colors each bank's lifetimes."""

    def __init__(self, pipes, pipes_of, caps=None):
        self.pipes = pipes
        self.pipes_of = pipes_of
        self.caps = caps

    def run(self, main_steps, keep_pipes=False):
        position = {}
        last_read = {}
        for index, step in enumerate(main_steps):
            for op in step.ops():
                position[op.dst] = index
                for name in op.reads():
                    last_read[name] = max(last_read.get(name, -1), index)
        end = len(main_steps)

        # accumulator registers are held from their first write to the end
        home_block = {}
        for index, step in enumerate(main_steps):
            for op in step.ops():
                if op.home and op.home not in home_block:
                    home_block[op.home] = index

        # a value holds its register after its step up to its last read; accumulators up to the end
        def span(op, index):
            if op.home:
                return range(home_block[op.home] + 1, end + 1)
            return range(index + 1, max(last_read.get(op.dst, index), index + 1) + 1)

        # first choice of pipe for every unpinned FMA result, least pressure first
        occupancy = {bank: [0] * (end + 2) for bank in range(2, 2 + self.pipes)}
        for name, start in home_block.items():
            for position_index in range(start + 1, end + 1):
                occupancy[2 + self.pipes_of[name]][position_index] += 1
        for index, step in enumerate(main_steps):
            if keep_pipes:
                break
            movable = [op for op in step.fma if op is not None and not op.home]
            for op in movable:
                step.fma[step.fma.index(op)] = None
            free = [pipe for pipe in range(self.pipes) if step.fma[pipe] is None]
            movable.sort(key=lambda op: len(span(op, index)), reverse=True)
            for op in movable:
                def pressure(pipe):
                    counts = [occupancy[2 + pipe][position_index] for position_index in span(op, index)]
                    return (max(counts, default=0), sum(counts))

                pipe = min(free, key=pressure)
                free.remove(pipe)
                step.fma[pipe] = op
                for position_index in span(op, index):
                    occupancy[2 + pipe][position_index] += 1

        # then improve step by step: try every placement of a step's unpinned results on its free pipes
        # a bank below its cap costs nothing more, since the other family sets its size anyway
        caps = self.caps or [0] * (2 + self.pipes)

        def cost():
            peaks = [max(max(occupancy[bank]), caps[bank]) for bank in occupancy]
            return (sum(peaks), sum(value * value for bank in occupancy for value in occupancy[bank]))

        improved = not keep_pipes
        while improved:
            improved = False
            for index, step in enumerate(main_steps):
                movable = [op for op in step.fma if op is not None and not op.home]
                if not movable:
                    continue
                pipes = [pipe for pipe in range(self.pipes) if step.fma[pipe] is None or not step.fma[pipe].home]
                if len(pipes) < 2:
                    continue
                current = {id(op): step.fma.index(op) for op in movable}
                best = (cost(), None)
                for placement in itertools.permutations(pipes, len(movable)):
                    for op in movable:
                        for position_index in span(op, index):
                            occupancy[2 + current[id(op)]][position_index] -= 1
                    for op, pipe in zip(movable, placement):
                        for position_index in span(op, index):
                            occupancy[2 + pipe][position_index] += 1
                    trial = cost()
                    for op, pipe in zip(movable, placement):
                        for position_index in span(op, index):
                            occupancy[2 + pipe][position_index] -= 1
                    for op in movable:
                        for position_index in span(op, index):
                            occupancy[2 + current[id(op)]][position_index] += 1
                    if trial < best[0]:
                        best = (trial, placement)
                if best[1] is not None:
                    improved = True
                    for op in movable:
                        for position_index in span(op, index):
                            occupancy[2 + current[id(op)]][position_index] -= 1
                        step.fma[step.fma.index(op)] = None
                    for op, pipe in zip(movable, best[1]):
                        for position_index in span(op, index):
                            occupancy[2 + pipe][position_index] += 1
                        step.fma[pipe] = op

        # color each bank's lifetimes in order of their start; an accumulator is one lifetime to the end
        registers = {}
        for position_index, name in enumerate(INPUTS):
            registers[name] = (0, position_index)
        bank_sizes = [len(INPUTS), 0] + [0] * self.pipes
        home_index = {}
        for bank in range(1, 2 + self.pipes):
            lifetimes = []
            for index, step in enumerate(main_steps):
                for op in step.ops():
                    if bank_of(op, step, self.pipes) != bank:
                        continue
                    if op.home:
                        if home_block[op.home] == index:
                            lifetimes.append((index, end + 1, op.home))
                        continue
                    lifetimes.append((index, max(last_read.get(op.dst, index), index), op.dst))
            free_from = []
            for start, stop, name in sorted(lifetimes, key=lambda item: (item[0], item[1])):
                options = [index for index, free in enumerate(free_from) if free <= start]
                if options:
                    index = max(options, key=lambda item: free_from[item])
                else:
                    index = len(free_from)
                    free_from.append(0)
                free_from[index] = stop
                if name in home_block:
                    home_index[name] = index
                else:
                    registers[name] = (bank, index)
            bank_sizes[bank] = len(free_from)
            for index, step in enumerate(main_steps):
                for op in step.ops():
                    if op.home and bank_of(op, step, self.pipes) == bank:
                        registers[op.dst] = (bank, home_index[op.home])
        return registers, bank_sizes, home_index


def bank_of(op, step, pipes):
    if op.unit == "sfu":
        return SPECIAL_BANK
    return 2 + step.fma.index(op)


# program build

def step_times(steps, start):
    times = []
    time = start
    for step in steps:
        time += step.dist
        times.append(time)
    return times


class ModuloScheduler:
    """Places light k's ops at step k x interval + their template offsets, with the template's pipes.

    The template gives the distance of each step from the one before by its place in the interval (the first step
    1 cycle after the vertex load); a template without distances puts every step GRID cycles after the one before.
    Under fixed priority, four slots issuing every 4 cycles then fill every issue cycle, where an uneven pattern
    leaves the last slot of a round running alone. A template that merges empty steps drops each step that holds
    no op when its distance and the next step's fit in one distance, which keeps every issue time.
    """

    def __init__(self, pipes, pipes_of, template):
        self.pipes = pipes
        self.pipes_of = pipes_of
        self.interval = template["interval"]
        self.offsets = template["offsets"]
        self.op_pipes = template["pipes"]
        self.distances = template.get("distances", [GRID] * self.interval)
        self.merge = template.get("merge", False)
        self.vertex_pipes = {}

    def pipe_of(self, op):
        if op.home:
            return self.pipes_of[op.home]
        if op.dst in oplist.VERTEX_VALUES:
            return self.vertex_pipes.get(op.dst, 0)
        if op.unit == "fma":
            return self.op_pipes[local_name(op.dst)]
        return None

    def offset(self, op):
        return self.offsets[local_name(op.dst)]

    def fits(self, step, op):
        key = Scheduler.row_key(op)
        if key is not None and step.row is not None and step.row != key:
            return False
        if op.unit == "sfu":
            if step.sfu is not None:
                return False
        elif step.fma[self.pipe_of(op)] is not None:
            return False
        names = set(op.reads())
        for other in step.ops():
            names |= set(other.reads())
        return len(names) <= READ_PORTS

    def place(self, step, op):
        if op.unit == "sfu":
            step.sfu = op
        else:
            step.fma[self.pipe_of(op)] = op
        key = Scheduler.row_key(op)
        if key is not None:
            step.row = key

    def new_step(self, steps):
        """The next step of the pattern, with its issue time."""
        index = len(steps)
        dist = self.distances[index % self.interval] if steps else 1
        time = (steps[-1].time if steps else LOAD_TIME) + dist
        return Step(dist=dist, time=time, fma=[None] * 6)

    @staticmethod
    def ready_time(op, placed, steps):
        """Cycle from which every operand of `op` is written."""
        return max([LOAD_TIME + 1] + [steps[placed[name][0]].time + latency(placed[name][1])
                                       for name in op.reads() if name in placed])

    def first_fit(self, op, placed, steps):
        """Index of the first step at which `op` is ready and fits, extending the pattern as needed. A vertex value
        of an FMA takes the lowest free pipe of the step."""
        ready = self.ready_time(op, placed, steps)
        index = 0
        while True:
            while len(steps) <= index:
                steps.append(self.new_step(steps))
            step = steps[index]
            if step.time >= ready:
                if op.dst in oplist.VERTEX_VALUES and op.unit == "fma" and not op.home:
                    free = [pipe for pipe in range(self.pipes) if step.fma[pipe] is None]
                    if free:
                        self.vertex_pipes[op.dst] = free[0]
                        if self.fits(step, op):
                            return index
                elif self.fits(step, op):
                    return index
            index += 1

    def run(self, ops):
        steps = []
        issued = {}

        def step_at(index):
            while len(steps) <= index:
                steps.append(self.new_step(steps))
            return steps[index]

        for op in ops:
            if op.light == TAIL or op.dst in oplist.VERTEX_VALUES:
                continue
            index = op.light * self.interval + self.offset(op)
            step = step_at(index)
            assert self.fits(step, op), f"template conflict at {op.dst}"
            self.place(step, op)
            issued[op.dst] = (index, op)
        # the vertex program in the first free places after its operands, on the lowest free pipe
        for op in ops:
            if op.dst not in oplist.VERTEX_VALUES:
                continue
            index = self.first_fit(op, issued, steps)
            self.place(steps[index], op)
            issued[op.dst] = (index, op)
        # the tail on the same pattern, in the order of several tried that ends first
        tail = [op for op in ops if op.light == TAIL]
        orders = [tail] + [random_order(tail, random.Random(seed)) for seed in range(TAIL_ORDERS)]
        best = None
        for order in orders:
            trial = [Step(dist=step.dist, time=step.time, fma=list(step.fma), sfu=step.sfu, row=step.row)
                     for step in steps]
            placed = dict(issued)
            for op in order:
                index = self.first_fit(op, placed, trial)
                self.place(trial[index], op)
                placed[op.dst] = (index, op)
            if best is None or trial[-1].time < best[0][-1].time or (
                    trial[-1].time == best[0][-1].time and len(trial) < len(best[0])):
                best = (trial, placed)
        steps, issued = best
        for op in ops:
            index, _ = issued[op.dst]
            for name in op.reads():
                if name in issued:
                    producer_index, producer = issued[name]
                    assert steps[producer_index].time + latency(producer) <= steps[index].time, \
                        f"{op.dst} too close to {name}"
        if self.merge:
            merged = []
            for step in steps:
                if merged and not merged[-1].ops() and merged[-1].dist + step.dist <= MAX_DIST:
                    step.dist += merged.pop().dist
                merged.append(step)
            steps = merged
        return steps


def place_steps(pipes, pipes_of, ops, placement):
    """Main program steps from a stored placement: each entry is a step's distance, the names of its FMA ops by pipe
    (None where a pipe is idle) and the name of its special op or None. Every dependence and resource is checked."""
    by_name = {op.dst: op for op in ops}
    steps = []
    time = LOAD_TIME
    issued = {}
    for dist, fma_names, sfu_name in placement:
        time += dist
        step = Step(dist=dist, time=time, fma=[None] * 6)
        for pipe, name in enumerate(fma_names):
            if name is not None:
                op = by_name.pop(name)
                assert op.unit == "fma" and (not op.home or pipes_of[op.home] == pipe), f"{name} on pipe {pipe}"
                step.fma[pipe] = op
        if sfu_name is not None:
            step.sfu = by_name.pop(sfu_name)
            assert step.sfu.unit == "sfu"
        rows = {Scheduler.row_key(op) for op in step.ops()} - {None}
        assert len(rows) <= 1, f"two parameter rows at step {len(steps)}"
        step.row = rows.pop() if rows else None
        assert len({name for op in step.ops() for name in op.reads()}) <= READ_PORTS, "read ports"
        for op in step.ops():
            issued[op.dst] = (time, op)
        steps.append(step)
    assert not by_name, f"ops left out of the placement: {sorted(by_name)[:4]}"
    for time, op in issued.values():
        for name in op.reads():
            if name in issued:
                assert issued[name][0] + latency(issued[name][1]) <= time, f"{op.dst} too close to {name}"
    return steps


def random_order(ops, generator):
    """A random order of `ops` in which every op comes after the ops it reads."""
    names = {op.dst for op in ops}
    order = []
    left = list(ops)
    while left:
        done = {op.dst for op in order}
        ready = [op for op in left if all(name not in names or name in done for name in op.reads())]
        chosen = generator.choice(ready)
        order.append(chosen)
        left.remove(chosen)
    return order


def local_name(name):
    return name.split(".", 1)[1]


def build(pipes, family, settings):
    pipes_of = pipe_map(pipes)
    if "template" in settings:
        template = TEMPLATES[(oplist.FAMILY_NAMES[family], pipes)]
        main = ModuloScheduler(pipes, pipes_of, template).run(oplist.main_ops(family))
        tails = Scheduler(pipes, pipes_of, 0, 0)
    else:
        tails = Scheduler(pipes, pipes_of, settings["stagger"], settings["patience"], settings.get("bias"),
                          settings.get("live_cap"), settings.get("grid"))
        if settings.get("placement"):
            main = place_steps(pipes, pipes_of, oplist.main_ops(family),
                               PLACEMENTS[(oplist.FAMILY_NAMES[family], pipes)])
        else:
            ready = {name: LOAD_TIME + 1 for name in INPUTS}
            main = tails.run(oplist.main_ops(family), ready, LOAD_TIME, gate_tail=True)
            if settings.get("compact"):
                main = tails.compact(main)
    main[-1].last = True

    allocator = Allocator(pipes, pipes_of, settings.get("caps"))
    registers, bank_sizes, home_index = allocator.run(main, keep_pipes="template" in settings or
                                                      settings.get("placement", False))

    # tail copies
    steps = list(main)
    brk = {}
    tail_start = {}
    times = step_times(main, LOAD_TIME)
    issued = {}
    for index, step in enumerate(main):
        for op in step.ops():
            issued[op.dst] = (index, op)
    for lights in range(NUM_LIGHTS):
        ops = oplist.tail_ops(lights)
        if lights == 0:
            ready = {name: LOAD_TIME + 1 for name in INPUTS}
            start = LOAD_TIME
        else:
            brk[lights] = max(index for index, step in enumerate(main)
                              for op in step.ops() if op.light < lights)
            start = times[brk[lights]]
            ready = {name: 0 for name in INPUTS}
            for op in ops:
                for name in op.reads():
                    if name in issued:
                        index, producer = issued[name]
                        ready[name] = times[index] + latency(producer)
        copy = tails.run(ops, ready, start, gate_tail=False)
        copy[-1].last = True
        for step in copy:
            for op in step.ops():
                registers[op.dst] = (2 + step.fma.index(op), home_index[op.home])
        tail_start[lights] = len(steps)
        steps.extend(copy)

    canonical_homes(registers, bank_sizes, pipes_of)
    program = Program(pipes=pipes, family=family, steps=steps, main_length=len(main), brk=brk,
                      tail_start=tail_start, registers=registers, bank_sizes=bank_sizes, settings=settings)
    assign_ports(program)
    return program


def canonical_homes(registers, bank_sizes, pipes_of):
    """Renumber each pipe bank so that its accumulators take indices 0, 1, ... in accumulator order.

    Both families then keep every accumulator, and so every output, in the same register.
    """
    for bank in range(2, len(bank_sizes)):
        homes = [name for name in ACCUMULATORS if 2 + pipes_of[name] == bank]
        old_homes = [registers[oplist.value_name(NUM_LIGHTS - 1, name)][1] for name in homes]
        others = [index for index in range(bank_sizes[bank]) if index not in old_homes]
        renumber = {old: new for new, old in enumerate(old_homes + others)}
        for name, (value_bank, index) in registers.items():
            if value_bank == bank:
                registers[name] = (bank, renumber[index])


class Rom:
    """Both families in one ROM: the main programs, then the tail copies, identical copies stored once."""

    def __init__(self, programs):
        self.programs = programs
        self.pipes = programs[0].pipes
        self.bank_sizes = [max(sizes) for sizes in zip(*(program.bank_sizes for program in programs))]
        self.words = []
        self.pc_of = {}
        self.main_start = {}
        self.brk = {}
        self.tail_start = {}
        for program in programs:
            self.main_start[program.family] = len(self.words)
            for pc in range(program.main_length):
                self.pc_of[(program.family, pc)] = len(self.words)
                self.words.append(encode_step(program, program.steps[pc]))
        copies = {}
        for program in programs:
            for lights, start in sorted(program.tail_start.items()):
                local = list(range(start, program._end(start) + 1))
                words = tuple(encode_step(program, program.steps[pc]) for pc in local)
                if words not in copies:
                    copies[words] = len(self.words)
                    self.words.extend(words)
                for offset, pc in enumerate(local):
                    self.pc_of[(program.family, pc)] = copies[words] + offset
                self.tail_start[(program.family, lights)] = copies[words]
            for lights, pc in program.brk.items():
                self.brk[(program.family, lights)] = self.pc_of[(program.family, pc)]
        assert len(self.words) <= 255, f"{len(self.words)} steps exceed the pc range at {self.pipes} pipes"
        places = [out_regs(program) for program in programs]
        assert all(place == places[0] for place in places), "outputs differ between the families"
        self.out_regs = places[0]


def step_reads(step):
    names = []
    for op in step.ops():
        for name in op.reads():
            if name not in names:
                names.append(name)
    assert len(names) <= READ_PORTS
    return names


def assign_ports(program):
    for step in program.steps:
        step.ports = step_reads(step)


def share_ports(programs):
    """Read ports of both families, chosen so that each register is read on as few ports as it can be.

    Each port of the register file has a select term for every register that it ever reads, 24 AND-OR bits wide,
    so the ports follow the registers rather than the order of the operands. Registers read in one step must take
    different ports: each gets a home port by greedy colouring of that conflict graph, most-read first, and a
    register whose home port is taken in a step goes to a port that it already has elsewhere, if one is free. A
    step's ports list has None where a port is unused.
    """
    reads = []
    count = {}
    neighbours = {}
    for program in programs:
        for step in program.steps:
            names = step_reads(step)
            places = [program.registers[name] for name in names]
            assert len(set(places)) == len(places), "two values of one step in one register"
            reads.append((program, step, names))
            for place in places:
                count[place] = count.get(place, 0) + 1
                neighbours.setdefault(place, set()).update(other for other in places if other != place)
    home = {}
    for place in sorted(count, key=lambda place: (-len(neighbours[place]), -count[place], place)):
        taken = {home[other] for other in neighbours[place] if home.get(other) is not None}
        free = [port for port in range(READ_PORTS) if port not in taken]
        home[place] = free[0] if free else None
    pairs = {(home[place], place) for place in home if home[place] is not None}
    for program, step, names in reads:
        ports = [None] * READ_PORTS
        waiting = []
        for name in sorted(names, key=lambda name: -count[program.registers[name]]):
            port = home[program.registers[name]]
            if port is not None and ports[port] is None:
                ports[port] = name
            else:
                waiting.append(name)
        for name in waiting:
            place = program.registers[name]
            free = [port for port in range(READ_PORTS) if ports[port] is None]
            known = [port for port in free if (port, place) in pairs]
            port = (known or free)[0]
            ports[port] = name
            pairs.add((port, place))
        while ports and ports[-1] is None:
            ports.pop()
        step.ports = ports


def out_regs(program):
    """{bank, index} of the twelve outputs: the registers of their accumulators, the same in every variant."""
    places = []
    for index, output in enumerate(OUTPUTS):
        place = program.registers[oplist.value_name(NUM_LIGHTS - 1, OUTPUT_HOME[output])]
        for lights in range(NUM_LIGHTS + 1):
            found = program.registers[oplist.output_values(lights)[index]]
            assert found == place, f"output {output} moves between variants"
        places.append(place)
    return places


# encoding

def source_code(step, operand):
    if operand.kind == "reg":
        return step.ports.index(operand.name)
    if operand.kind in ("par", "abs"):
        return SOURCE_PARAM + operand.word
    return SOURCE_CONST[operand.name]


def encode_step(program, step):
    row = step.row
    ren = 1 if row is not None else 0
    abs_row = 1 if row is not None and row[0] == "abs" else 0
    light = row[1] if row is not None and row[0] == "par" else 0
    number = row[2] if row is not None else 0
    word = step.dist
    for value, width in ((ren, 1), (abs_row, 1), (light, 3), (number, 3), (1 if step.last else 0, 1)):
        word = (word << width) | value
    for port in reversed(range(READ_PORTS)):
        if port < len(step.ports) and step.ports[port] is not None:
            bank, index = program.registers[step.ports[port]]
            word = (word << 8) | (1 << 7) | (bank << 4) | index
        else:
            word = word << 8
    for pipe in reversed(range(6)):
        op = step.fma[pipe] if pipe < len(step.fma) else None
        if op is None:
            word = word << 28
            continue
        bank, index = program.registers[op.dst]
        assert bank == 2 + pipe
        fields = ((1, 1), (op.light, 4), (op.mode, 2), (int(op.negp), 1), (int(op.negc), 1),
                  (source_code(step, op.a), 5), (source_code(step, op.b), 5), (source_code(step, op.c), 5),
                  (index, 4))
        for value, width in fields:
            word = (word << width) | value
    op = step.sfu
    if op is None:
        word = word << 18
    else:
        bank, index = program.registers[op.dst]
        assert bank == SPECIAL_BANK
        fields = ((1, 1), (op.light, 4), (op.func, 3), (source_code(step, op.a), 5), (int(op.neg), 1), (index, 4))
        for value, width in fields:
            word = (word << width) | value
    return word


STEP_BITS = 12 + 8 * 8 + 6 * 28 + 18


def decode_step(word):
    """Fields of a step word as dictionaries, in the order of the packed structure."""
    position = STEP_BITS
    fields = {}

    def field_value(width):
        nonlocal position
        position -= width
        return (word >> position) & ((1 << width) - 1)

    fields["distance"] = field_value(3)
    fields["ren"] = field_value(1)
    fields["abs_row"] = field_value(1)
    fields["light"] = field_value(3)
    fields["row"] = field_value(3)
    fields["last"] = field_value(1)
    ports = [None] * READ_PORTS
    for port in reversed(range(READ_PORTS)):
        used = field_value(1)
        bank = field_value(3)
        index = field_value(4)
        ports[port] = (bank, index) if used else None
    fields["ports"] = ports
    fma = [None] * 6
    for pipe in reversed(range(6)):
        names = ("valid", 1), ("tag", 4), ("mode", 2), ("negp", 1), ("negc", 1), ("src_a", 5), ("src_b", 5), \
            ("src_c", 5), ("dst", 4)
        fma[pipe] = {name: field_value(width) for name, width in names}
    fields["fma"] = fma
    names = ("valid", 1), ("tag", 4), ("func", 3), ("src", 5), ("neg", 1), ("dst", 4)
    fields["sfu"] = {name: field_value(width) for name, width in names}
    assert position == 0
    return fields


def read_generated(rtl):
    """Parse the generated package and ROM back into tables per pipe count."""
    import re
    tables = {pipes: {"steps": {}, "bank_size": {}, "out_reg": {}, "main_start": {}, "brk_pc": {},
                      "tail_start": {}} for pipes in PIPE_COUNTS}
    with open(os.path.join(rtl, "vle_sched_pkg.sv")) as handle:
        text = handle.read()

    def number(value):
        if "'h" in value:
            return int(value.split("'h")[1], 16)
        if "'d" in value:
            return int(value.split("'d")[1])
        return int(value)

    def function_body(function):
        body = text[text.index(f" {function}("):]
        return body[: body.index("endfunction")]

    for function in ("bank_size", "out_reg"):
        for pipes, block in re.findall(r"\n      (\d): begin\n(.*?)\n      end", function_body(function), re.S):
            for key, value in re.findall(rf"(\d+): {function} = (\S+);", block):
                tables[int(pipes)][function][int(key)] = number(value)
    for pipes, block in re.findall(r"\n      (\d): begin\n(.*?)\n      end", function_body("main_start"), re.S):
        for family, value in re.findall(r"(\d+): main_start = (\S+);", block):
            tables[int(pipes)]["main_start"][int(family)] = number(value)
    for function in ("brk_pc", "tail_start"):
        for pipes, block in re.findall(r"\n      (\d): begin\n(.*?)\n      end", function_body(function), re.S):
            for family, inner in re.findall(r"\n          (\d): begin\n(.*?)\n          end", block, re.S):
                for key, value in re.findall(rf"(\d+): {function} = (\S+);", inner):
                    tables[int(pipes)][function][(int(family), int(key))] = number(value)
    for pipes, block in re.findall(r"\n      (\d): begin\n(.*?)\n      end", function_body("port_readers"), re.S):
        tables[int(pipes)]["port_readers"] = {
            (int(key[0], 16), int(key[1], 16), int(key[2], 16)): int(mask, 16)
            for key, mask in re.findall(r"'h([0-9a-f]{3}): port_readers = 256'h([0-9a-f]+);", block)}
    for pipes, length in re.findall(r"(\d): prog_len = (\d+);", text):
        tables[int(pipes)]["prog_len"] = int(length)
    with open(os.path.join(rtl, "vle_sched_rom.sv")) as handle:
        text = handle.read()
    for pipes, block in re.findall(r"(\d): begin : g_pipes_\d\n(.*?)default: step", text, re.S):
        for pc, word in re.findall(r"8'd(\d+): step = \d+'h([0-9a-f]+);", block):
            tables[int(pipes)]["steps"][int(pc)] = decode_step(int(word, 16))
    for pipes in PIPE_COUNTS:
        steps = tables[pipes]["steps"]
        tables[pipes]["steps"] = [steps[pc] for pc in range(len(steps))]
    return tables


def family_table(table, family):
    """The ROM as one family's slot sees it: its main start, breaks and tail starts by light count."""
    view = dict(table)
    view["main_start"] = table["main_start"][family]
    view["brk_pc"] = {lights: pc for (owner, lights), pc in table["brk_pc"].items() if owner == family}
    view["tail_start"] = {lights: pc for (owner, lights), pc in table["tail_start"].items() if owner == family}
    return view


def write_package(roms, path):
    lines = []
    lines.append("// generated by model/schedule.py")
    lines.append("")
    lines.append("package vle_sched_pkg;")
    lines.append("")
    lines.append("  typedef struct packed {")
    lines.append("    logic valid;")
    lines.append("    logic [3:0] tag;")
    lines.append("    logic [1:0] mode;")
    lines.append("    logic negp;")
    lines.append("    logic negc;")
    lines.append("    logic [4:0] src_a;")
    lines.append("    logic [4:0] src_b;")
    lines.append("    logic [4:0] src_c;")
    lines.append("    logic [3:0] dst;")
    lines.append("  } fma_op_t;")
    lines.append("")
    lines.append("  typedef struct packed {")
    lines.append("    logic valid;")
    lines.append("    logic [3:0] tag;")
    lines.append("    logic [2:0] func;")
    lines.append("    logic [4:0] src;")
    lines.append("    logic neg;")
    lines.append("    logic [3:0] dst;")
    lines.append("  } sfu_op_t;")
    lines.append("")
    lines.append("  typedef struct packed {")
    lines.append("    logic [2:0] distance;")
    lines.append("    logic ren;")
    lines.append("    logic abs_row;")
    lines.append("    logic [2:0] light;")
    lines.append("    logic [2:0] row;")
    lines.append("    logic last;")
    lines.append("  } step_ctrl_t;")
    lines.append("")
    lines.append("  typedef struct packed {")
    lines.append("    logic used;")
    lines.append("    logic [2:0] bank;")
    lines.append("    logic [3:0] index;")
    lines.append("  } port_t;")
    lines.append("")
    lines.append("  typedef struct packed {")
    lines.append("    step_ctrl_t ctrl;")
    lines.append("    port_t [7:0] ports;")
    lines.append("    fma_op_t [5:0] fma;")
    lines.append("    sfu_op_t sfu;")
    lines.append("  } step_t;")
    lines.append("")

    def pipe_case(name, signature, result_type, body, default):
        lines.append(f"  function automatic {result_type} {name}({signature});")
        lines.append(f"    {name} = {default};")
        lines.append("    case (pipes)")
        for pipes in PIPE_COUNTS:
            lines.append(f"      {pipes}: begin")
            entries = body(roms[pipes])
            lines.append(f"        case ({entries[0]})")
            for key, value in entries[1]:
                lines.append(f"          {key}: {name} = {value};")
            lines.append("          default: ;")
            lines.append("        endcase")
            lines.append("      end")
        lines.append("      default: ;")
        lines.append("    endcase")
        lines.append("  endfunction")
        lines.append("")

    # register counts
    pipe_case("bank_size", "input int pipes, input int bank", "int",
              lambda rom: ("bank", [(bank, size) for bank, size in enumerate(rom.bank_sizes)]), "0")

    # output registers: PRIF rgb, Sf rgb, PRIB rgb, Sb rgb
    pipe_case("out_reg", "input int pipes, input int i", "logic [6:0]",
              lambda rom: ("i", [(index, f"7'h{(bank << 4) | place:02x}")
                                 for index, (bank, place) in enumerate(rom.out_regs)]), "'0")

    # main program of each family
    family_case(lines, roms, "main_start", "", lambda rom, family: [(None, f"8'd{rom.main_start[family]}")])

    # break after the last step of light n-1
    family_case(lines, roms, "brk_pc", ", input int n",
                lambda rom, family: [(lights, f"8'd{rom.brk[(family, lights)]}") for lights in range(1, NUM_LIGHTS)]
                + [(NUM_LIGHTS, "8'd255")], default="8'd255")

    family_case(lines, roms, "tail_start", ", input int n",
                lambda rom, family: [(lights, f"8'd{rom.tail_start[(family, lights)]}")
                                     for lights in range(NUM_LIGHTS)])

    # pcs whose step reads register {bank, index} on a port, so that the register file can select from a pc
    # decoded a cycle early instead of from the port address out of the ROM
    lines.append("  function automatic logic [255:0] port_readers(input int pipes, input int port, input int bank,")
    lines.append("                                                input int index);")
    lines.append("    port_readers = '0;")
    lines.append("    case (pipes)")
    for pipes in PIPE_COUNTS:
        lines.append(f"      {pipes}: begin")
        lines.append("        case (port * 256 + bank * 16 + index)")
        for (port, bank, index), mask in sorted(port_masks(roms[pipes]).items()):
            lines.append(f"          'h{port:x}{bank:x}{index:x}: port_readers = 256'h{mask:064x};")
        lines.append("          default: ;")
        lines.append("        endcase")
        lines.append("      end")
    lines.append("      default: ;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")

    lines.append("  function automatic int prog_len(input int pipes);")
    lines.append("    prog_len = 0;")
    lines.append("    case (pipes)")
    for pipes in PIPE_COUNTS:
        lines.append(f"      {pipes}: prog_len = {len(roms[pipes].words)};")
    lines.append("      default: ;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("endpackage")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def port_masks(rom):
    """{(port, bank, index): mask of the pcs whose step reads that register on that port}."""
    masks = {}
    for pc, word in enumerate(rom.words):
        for port, place in enumerate(decode_step(word)["ports"]):
            if place is not None:
                key = (port, place[0], place[1])
                masks[key] = masks.get(key, 0) | (1 << pc)
    return masks


def family_case(lines, roms, name, extra, body, default="'0"):
    """A function of the pipe count, the family and, with `extra`, the light count n."""
    lines.append(f"  function automatic logic [7:0] {name}(input int pipes, input int family{extra});")
    lines.append(f"    {name} = {default};")
    lines.append("    case (pipes)")
    for pipes in PIPE_COUNTS:
        lines.append(f"      {pipes}: begin")
        lines.append("        case (family)")
        for family in oplist.FAMILIES:
            entries = body(roms[pipes], family)
            if entries[0][0] is None:
                lines.append(f"          {family}: {name} = {entries[0][1]};")
                continue
            lines.append(f"          {family}: begin")
            lines.append("            case (n)")
            for key, value in entries:
                lines.append(f"              {key}: {name} = {value};")
            lines.append("              default: ;")
            lines.append("            endcase")
            lines.append("          end")
        lines.append("          default: ;")
        lines.append("        endcase")
        lines.append("      end")
    lines.append("      default: ;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")


def write_rom(roms, path):
    lines = []
    lines.append("// generated by model/schedule.py")
    lines.append("")
    lines.append("module vle_sched_rom #(")
    lines.append("  parameter int NUM_PIPES = 4")
    lines.append(") (")
    lines.append("  input  logic [7:0]           pc,")
    lines.append("  output vle_sched_pkg::step_t step")
    lines.append(");")
    lines.append("")
    lines.append("  generate")
    lines.append("    case (NUM_PIPES)")
    for pipes in PIPE_COUNTS:
        rom = roms[pipes]
        lines.append(f"      {pipes}: begin : g_pipes_{pipes}")
        lines.append("        always_comb begin")
        lines.append("          case (pc)")
        for pc, word in enumerate(rom.words):
            lines.append(f"            8'd{pc}: step = {STEP_BITS}'h{word:0{(STEP_BITS + 3) // 4}x};")
        lines.append("            default: step = '0;")
        lines.append("          endcase")
        lines.append("        end")
        lines.append("      end")
    lines.append("      default: begin : g_unsupported")
    lines.append("        assign step = '0;")
    lines.append("      end")
    lines.append("    endcase")
    lines.append("  endgenerate")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# listing

def listing(program):
    lines = [f"pipes {program.pipes}  family {oplist.FAMILY_NAMES[program.family]}  steps {len(program.steps)}"
             f"  main {program.main_length}  banks {program.bank_sizes}  total {sum(program.bank_sizes)}"
             f"  settings {program.settings}"]
    lines.append("brk_pc " + " ".join(f"{n}:{pc}" for n, pc in sorted(program.brk.items())))
    lines.append("tail_start " + " ".join(f"{n}:{pc}" for n, pc in sorted(program.tail_start.items())))
    time = 0
    for pc, step in enumerate(program.steps):
        if pc in program.tail_start.values():
            lines.append(f"-- tail copy for {[n for n, s in program.tail_start.items() if s == pc][0]} lights")
        time = time + step.dist
        row = "-" if step.row is None else (f"mat{step.row[2]}" if step.row[0] == "abs"
                                            else f"L{step.row[1]}r{step.row[2]}")
        head = f"{pc:3d} +{step.dist} {row:6s}" + (" last" if step.last else "")
        lines.append(head)
        for pipe, op in enumerate(step.fma[:program.pipes]):
            if op is None:
                continue
            bank, index = program.registers[op.dst]
            lines.append(f"      p{pipe} {op.text()}  -> {bank}.{index}")
        if step.sfu is not None:
            bank, index = program.registers[step.sfu.dst]
            lines.append(f"      sf {step.sfu.text()}  -> {bank}.{index}")
    return "\n".join(lines) + "\n"


def main_cycles(program):
    return sum(step.dist for step in program.steps[:program.main_length])


def summary(program):
    main_time = main_cycles(program)
    lengths = [len(program.segment(lights)) for lights in range(NUM_LIGHTS + 1)]
    per_light = (lengths[NUM_LIGHTS] - lengths[0]) / NUM_LIGHTS
    return (f"pipes {program.pipes} {oplist.FAMILY_NAMES[program.family]:7s}: {per_light:.2f} steps per light, "
            f"steps for 0..8 lights {' '.join(str(length) for length in lengths)}, 8-light program {main_time} "
            f"cycles (mean distance {main_time / program.main_length:.2f}), registers per bank "
            f"{program.bank_sizes}, total {sum(program.bank_sizes)}")


# Settings by pipe count, as (uniform, point). At 4 pipes the point family runs a template of the modulo scheduler
# (its cycles per vertex matter) and the uniform family the stored placement of model/uniform_search.py, whose tail
# copies the list scheduler places with the settings given; elsewhere both families run the list scheduler with its
# light release spacing in cycles and step fill patience. The point settings are the leanest in registers.
SETTINGS = {3: ({"stagger": 50, "patience": 1}, {"stagger": 40, "patience": 0}),
            4: ({"stagger": 44, "patience": 2, "placement": True}, {"template": True}),
            5: ({"stagger": 75, "patience": 0}, {"stagger": 50, "patience": 1}),
            6: ({"stagger": 70, "patience": 0}, {"stagger": 40, "patience": 0})}


def build_rom(pipes):
    """The point family first; its banks are the register budget of the uniform family."""
    point = build(pipes, oplist.POINT, SETTINGS[pipes][oplist.POINT])
    uniform = build(pipes, oplist.UNIFORM, dict(SETTINGS[pipes][oplist.UNIFORM], caps=point.bank_sizes))
    share_ports([uniform, point])
    return Rom([uniform, point])


def build_all():
    return {pipes: build_rom(pipes) for pipes in PIPE_COUNTS}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(REPO, "rtl"))
    parser.add_argument("--listing", default=os.path.join(REPO, "build", "model"))
    arguments = parser.parse_args()
    roms = build_all()
    os.makedirs(arguments.listing, exist_ok=True)
    for pipes, rom in roms.items():
        for size in rom.bank_sizes:
            assert size <= BANK_LIMIT, f"bank over {BANK_LIMIT} registers at {pipes} pipes"
        for program in rom.programs:
            print(summary(program))
        print(f"pipes {pipes} ROM {len(rom.words)} steps, registers per bank {rom.bank_sizes}, total "
              f"{sum(rom.bank_sizes)}")
        with open(os.path.join(arguments.listing, f"schedule_{pipes}.txt"), "w") as handle:
            for program in rom.programs:
                handle.write(listing(program))
    write_package(roms, os.path.join(arguments.rtl, "vle_sched_pkg.sv"))
    write_rom(roms, os.path.join(arguments.rtl, "vle_sched_rom.sv"))


if __name__ == "__main__":
    main()
