"""Places the uniform program's steps and writes model/sched_placements.py.

The list scheduler of model/schedule.py gives a first program. Windows of consecutive steps are then placed again
with the z3 solver in one step fewer, every other step kept where it was: the ops of a window may take any step of
it whose issue time keeps every dependence, with the resources of a step (pipes, one special op, one parameter row,
eight register reads), with the values held in the pipe banks and the special bank at each step within caps, and
with no op later than it was, so that no light count's break moves. The window that ends
the program may move the last light and the tail later, up to a bound on the last issue. The windows of a round are
solved side by side with a step between them, each round shifted by half a window, until two rounds in a row remove
no step; a window that the solver does not place within its time limit stays as it was. The first steps of the
program, where lights 0 to 2 overlap, are then placed again as one block in fewer steps, with the last step of
light 0 and of light 1 bounded in place and cycle, so that slots with one and two lights leave for their tail copies
earlier. The unpinned results are then fitted into the register banks that the point program needs. Because of the
time limits, a run on a slower machine can end with more steps, and z3 can return a different model for the same
text from one run to the next, so a rerun need not repeat the placement; the committed placement is the output of
the run named in its record.
"""

import argparse
import itertools
import multiprocessing
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import oplist
import schedule
from schedule import MAX_DIST, READ_PORTS, Scheduler, Step, latency

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# One search per pipe count: the list scheduler's settings, the window width in steps, the bound on the last issue
# of the 8-light program in cycles from the bank 0 write, and the caps on FMA and special temporaries held in a step
# (accumulators and vertex values count among the FMA ones).
# `banks` gives the register banks (as the point program's template needs them) that the unpinned FMA results are
# then fitted into.
# `head` places the first `steps` steps again in `fewer` steps fewer, each at most `distance` cycles after the one
# before, which keeps fixed-priority issue busy with few slots ready. A slot with n lights leaves for its tail copy
# after the last step of light n - 1, and `breaks` bounds that step's index and issue cycle for each n given. The
# accumulations that the tail copy reads issue at least 4 cycles before that cycle bound, so that the copy starts by
# the cycle after it and ends at most 12 cycles after it, which keeps the latency of a vertex alone. `workers` is
# the number of solver processes at once.
SEARCHES = [
    {"pipes": 4, "settings": {"stagger": 44, "patience": 2}, "width": 18, "last_issue": 394, "caps": [28, 3],
     "banks": [9, 3, 8, 7, 7, 6], "timeout": 300, "workers": 6,
     "head": {"steps": 32, "fewer": 2, "breaks": {1: (18, 78), 2: (28, 124)}, "distance": 5, "timeout": 900}},
]


def window_text(main, first, count, pipes_of, pipes, end, last_issue, caps):
    """SMT-LIB text that places the ops of steps first..end-1 into `count` steps."""
    times = schedule.step_times(main, schedule.LOAD_TIME)
    producer = {op.dst: op for step in main for op in step.ops()}
    issue = {op.dst: times[index] for index, step in enumerate(main) for op in step.ops()}
    index_of = {op.dst: index for index, step in enumerate(main) for op in step.ops()}
    moving = [op for step in main[first:end] for op in step.ops()]
    number = {op.dst: k for k, op in enumerate(moving)}
    final = end == len(main)
    start = times[first - 1]
    lines = ["(set-option :produce-models true)"]
    for j in range(count):
        before = f"T{j - 1}" if j else str(start)
        lines.append(f"(declare-const d{j} Int)(assert (and (>= d{j} 1) (<= d{j} {MAX_DIST})))")
        lines.append(f"(declare-const T{j} Int)(assert (= T{j} (+ {before} d{j})))")
    for k, op in enumerate(moving):
        lines.append(f"(declare-const s{k} Int)(assert (and (>= s{k} 0) (< s{k} {count})))")
        cycle = f"T{count - 1}"
        for j in reversed(range(count - 1)):
            cycle = f"(ite (= s{k} {j}) T{j} {cycle})"
        lines.append(f"(declare-const c{k} Int)(assert (= c{k} {cycle}))")
        if not final or (op.light != oplist.TAIL and op.light < oplist.NUM_LIGHTS - 1):
            lines.append(f"(assert (<= c{k} {issue[op.dst]}))")
        for name in op.reads():
            if name in number:
                lines.append(f"(assert (>= c{k} (+ c{number[name]} {latency(producer[name])})))")
            elif name in producer:
                lines.append(f"(assert (>= c{k} {issue[name] + latency(producer[name])}))")
    if final:
        lines.append(f"(assert (<= T{count - 1} {last_issue}))")
    else:
        lines.append(f"(assert (and (>= (- {times[end]} T{count - 1}) 1) (<= (- {times[end]} T{count - 1}) "
                     f"{MAX_DIST})))")
        for step in main[end:]:
            for op in step.ops():
                for name in op.reads():
                    if name in number:
                        lines.append(f"(assert (<= (+ c{number[name]} {latency(producer[name])}) {issue[op.dst]}))")
    for j in range(count):
        lines.append(f"(assert (or {' '.join(f'(= s{k} {j})' for k in range(len(moving)))}))")

    def pin(op):
        return pipes_of[op.home] if op.home else None

    fma = [k for k, op in enumerate(moving) if op.unit == "fma"]
    special = [k for k, op in enumerate(moving) if op.unit == "sfu"]
    for j in range(count):
        lines.append(f"(assert (<= (+ 0 {' '.join(f'(ite (= s{k} {j}) 1 0)' for k in fma)}) {pipes}))")
        lines.append(f"(assert (<= (+ 0 {' '.join(f'(ite (= s{k} {j}) 1 0)' for k in special)}) 1))")
    for a, b in itertools.combinations(range(len(moving)), 2):
        first_op, second_op = moving[a], moving[b]
        if first_op.unit == "fma" and second_op.unit == "fma" and pin(first_op) is not None \
                and pin(first_op) == pin(second_op):
            lines.append(f"(assert (not (= s{a} s{b})))")
        rows = Scheduler.row_key(first_op), Scheduler.row_key(second_op)
        if None not in rows and rows[0] != rows[1]:
            lines.append(f"(assert (not (= s{a} s{b})))")
    names = sorted({name for op in moving for name in op.reads()})
    for j in range(count):
        terms = []
        for name in names:
            users = [k for k, op in enumerate(moving) if name in op.reads()]
            terms.append(f"(ite (or {' '.join(f'(= s{k} {j})' for k in users)}) 1 0)")
        lines.append(f"(assert (<= (+ 0 {' '.join(terms)}) {READ_PORTS}))")
    if caps is not None:
        readers = {}
        for step in main:
            for op in step.ops():
                for name in op.reads():
                    readers.setdefault(name, []).append(op)
        first_home = {}
        for step in main:
            for op in step.ops():
                if op.home and op.home not in first_home:
                    first_home[op.home] = op

        def place(op):
            return f"(+ {first} s{number[op.dst]})" if op.dst in number else str(index_of[op.dst])

        for j in range(count):
            step_index = first + j
            terms = {"fma": [], "sfu": []}
            for name, op in producer.items():
                if op.home or name not in readers:
                    continue
                if name not in number and all(reader.dst not in number for reader in readers[name]):
                    if index_of[name] < step_index <= max(index_of[reader.dst] for reader in readers[name]):
                        terms[op.unit].append("1")
                    continue
                alive = " ".join(f"(>= {place(reader)} {step_index})" for reader in readers[name])
                terms[op.unit].append(f"(ite (and (< {place(op)} {step_index}) (or {alive})) 1 0)")
            for op in first_home.values():
                terms["fma"].append(f"(ite (< {place(op)} {step_index}) 1 0)")
            lines.append(f"(assert (<= (+ 0 {' '.join(terms['fma'])}) {caps[0]}))")
            lines.append(f"(assert (<= (+ 0 {' '.join(terms['sfu'])}) {caps[1]}))")
    lines.append("(check-sat)")
    lines.append("(get-model)")
    return "\n".join(lines) + "\n", moving


def solve_window(main, first, count, pipes_of, pipes, end, last_issue, caps, timeout):
    """The program with steps first..end-1 placed again in `count` steps, or None."""
    text, moving = window_text(main, first, count, pipes_of, pipes, end, last_issue, caps)
    descriptor, path = tempfile.mkstemp(suffix=".smt2")
    with os.fdopen(descriptor, "w") as handle:
        handle.write(text)
    try:
        result = subprocess.run(["z3", f"-T:{timeout}", path], capture_output=True, text=True)
    finally:
        os.unlink(path)
    if not result.stdout.startswith("sat"):
        return None
    model = result.stdout

    def values(prefix):
        return {int(key): int(value)
                for key, value in re.findall(rf"define-fun {prefix}(\d+) \(\) Int\s+(\d+)", model)}

    slot, dist = values("s"), values("d")
    placed = [Step(dist=dist[j], time=0, fma=[None] * 6) for j in range(count)]
    for k, op in enumerate(moving):
        step = placed[slot[k]]
        if op.unit == "sfu":
            step.sfu = op
        elif op.home:
            step.fma[pipes_of[op.home]] = op
        step.row = Scheduler.row_key(op) or step.row
    for k, op in enumerate(moving):
        if op.unit == "fma" and not op.home:
            step = placed[slot[k]]
            step.fma[next(pipe for pipe in range(pipes) if step.fma[pipe] is None)] = op
    rest = [Step(dist=step.dist, time=0, fma=list(step.fma), sfu=step.sfu, row=step.row) for step in main[end:]]
    if rest:
        times = schedule.step_times(main, schedule.LOAD_TIME)
        rest[0].dist = times[end] - (times[first - 1] + sum(dist[j] for j in range(count)))
    steps = main[:first] + placed + rest
    for time, step in zip(schedule.step_times(steps, schedule.LOAD_TIME), steps):
        step.time = time
    return steps


def head_text(main, count, pipes_of, spec):
    """SMT-LIB text that places the ops of the first head["steps"] steps into `count` steps, every later step kept
    at its issue time and on its pipes. An op may take any step between the earliest that its producers in the block
    allow and the latest that its light's break and its readers in the block allow. The unpinned results of the
    block get their pipes too, so that every pipe bank keeps within its register count at every step."""
    head = spec["head"]
    pipes = spec["pipes"]
    banks = spec["banks"]
    end = head["steps"]
    times = schedule.step_times(main, schedule.LOAD_TIME)
    producer = {op.dst: op for step in main for op in step.ops()}
    issue = {op.dst: times[index] for index, step in enumerate(main) for op in step.ops()}
    index_of = {op.dst: index for index, step in enumerate(main) for op in step.ops()}
    # ops in step order and by name within a step, so that the text does not depend on the pipes of unpinned ops
    moving = [op for step in main[:end] for op in sorted(step.ops(), key=lambda op: op.dst)]
    number = {op.dst: k for k, op in enumerate(moving)}
    last_step = {lights - 1: bound[0] for lights, bound in head["breaks"].items()}
    last_cycle = {lights - 1: bound[1] for lights, bound in head["breaks"].items()}

    def pin(op):
        return pipes_of[op.home] if op.home else None

    # step range of each op
    readers = {}
    for step in main:
        for op in step.ops():
            for name in op.reads():
                readers.setdefault(name, []).append(op)
    earliest = {}
    for op in moving:
        earliest[op.dst] = max([0] + [earliest[name] + 1 for name in op.reads() if name in number])
    latest = {}
    for op in reversed(moving):
        latest[op.dst] = min([count - 1, last_step.get(op.light, count - 1)]
                             + [latest[reader.dst] - 1 for reader in readers.get(op.dst, []) if reader.dst in number])
    assert all(earliest[op.dst] <= latest[op.dst] for op in moving), "an op has no step left"

    def possible(k, j):
        return earliest[moving[k].dst] <= j <= latest[moving[k].dst]

    def at(k, j):
        return f"(= s{k} {j})"

    # issue times
    lines = ["(set-option :produce-models true)"]
    for j in range(count):
        before = f"T{j - 1}" if j else str(schedule.LOAD_TIME)
        low, high = (1, 1) if j == 0 else (1, head["distance"])
        lines.append(f"(declare-const T{j} Int)(assert (and (>= (- T{j} {before}) {low}) "
                     f"(<= (- T{j} {before}) {high})))")
    lines.append(f"(assert (and (>= (- {times[end]} T{count - 1}) 1) (<= (- {times[end]} T{count - 1}) "
                 f"{MAX_DIST})))")

    # steps, pipes, dependences and breaks
    for k, op in enumerate(moving):
        lines.append(f"(declare-const s{k} Int)(assert (and (>= s{k} {earliest[op.dst]}) "
                     f"(<= s{k} {latest[op.dst]})))")
        if op.unit == "fma" and not op.home:
            lines.append(f"(declare-const q{k} Int)(assert (and (>= q{k} 0) (< q{k} {pipes})))")
        lines.append(f"(declare-const c{k} Int)")
        for j in range(earliest[op.dst], latest[op.dst] + 1):
            lines.append(f"(assert (=> {at(k, j)} (= c{k} T{j})))")
        if op.light in last_cycle:
            lines.append(f"(assert (<= c{k} {last_cycle[op.light]}))")
            if op.home and op.home.split("_")[0] in ("A", "Df", "Db"):
                lines.append(f"(assert (<= c{k} {last_cycle[op.light] - 4}))")
        for name in op.reads():
            if name in number:
                lines.append(f"(assert (>= c{k} (+ c{number[name]} {latency(producer[name])})))")
                lines.append(f"(assert (> s{k} s{number[name]}))")
    for step in main[end:]:
        for op in step.ops():
            for name in op.reads():
                if name in number:
                    lines.append(f"(assert (<= (+ c{number[name]} {latency(producer[name])}) {issue[op.dst]}))")

    # resources of a step
    for j in range(count):
        here = [k for k in range(len(moving)) if possible(k, j)]
        lines.append(f"(assert (or {' '.join(at(k, j) for k in here)}))")
        terms = [at(k, j) for k in here if moving[k].unit == "sfu"]
        if len(terms) > 1:
            lines.append(f"(assert ((_ at-most 1) {' '.join(terms)}))")
        for pipe in range(pipes):
            terms = [at(k, j) for k in here if moving[k].unit == "fma" and pin(moving[k]) == pipe]
            terms += [f"(and {at(k, j)} (= q{k} {pipe}))" for k in here
                      if moving[k].unit == "fma" and not moving[k].home]
            if len(terms) > 1:
                lines.append(f"(assert ((_ at-most 1) {' '.join(terms)}))")
    for a, b in itertools.combinations(range(len(moving)), 2):
        first_op, second_op = moving[a], moving[b]
        if max(earliest[first_op.dst], earliest[second_op.dst]) > min(latest[first_op.dst], latest[second_op.dst]):
            continue
        rows = Scheduler.row_key(first_op), Scheduler.row_key(second_op)
        if None not in rows and rows[0] != rows[1]:
            lines.append(f"(assert (not (= s{a} s{b})))")
    names = sorted({name for op in moving for name in op.reads()})
    for j in range(count):
        terms = []
        for name in names:
            users = [at(k, j) for k, op in enumerate(moving) if name in op.reads() and possible(k, j)]
            if users:
                terms.append(f"(or {' '.join(users)})")
        if len(terms) > READ_PORTS:
            lines.append(f"(assert ((_ at-most {READ_PORTS}) {' '.join(terms)}))")

    # values held in each bank: a result from the step after its own to its last reader's step, an accumulator
    # from the step after its first write to the end; in the block's steps
    last_read = {name: max(index_of[reader.dst] for reader in found) for name, found in readers.items()}
    first_home = {}
    for step in main:
        for op in step.ops():
            if op.home and op.home not in first_home:
                first_home[op.home] = op
    values = [k for k, op in enumerate(moving) if op.unit == "fma" and not op.home and op.dst in readers]
    special = [k for k, op in enumerate(moving) if op.unit == "sfu" and op.dst in readers]

    def held(k, j):
        alive = " ".join(f"(>= {f's{number[reader.dst]}' if reader.dst in number else index_of[reader.dst]} {j})"
                         for reader in readers[moving[k].dst])
        return f"(and (< s{k} {j}) (or {alive}))"

    for j in range(count):
        for pipe in range(pipes):
            terms = [f"(and (= q{k} {pipe}) {held(k, j)})" for k in values]
            terms += [f"(< s{number[op.dst]} {j})" for home, op in first_home.items()
                      if op.dst in number and pipes_of[home] == pipe]
            lines.append(f"(assert ((_ at-most {banks[2 + pipe]}) {' '.join(terms)}))")
        terms = [held(k, j) for k in special]
        if len(terms) > banks[1]:
            lines.append(f"(assert ((_ at-most {banks[1]}) {' '.join(terms)}))")

    # and in the later steps that the block's results reach
    crossing = [k for k in values if last_read[moving[k].dst] >= end]
    for j in range(end, max([last_read[moving[k].dst] for k in crossing] + [end - 1]) + 1):
        for pipe in range(pipes):
            fixed = sum(1 for home, op in first_home.items() if pipes_of[home] == pipe and index_of[op.dst] < j)
            for index in range(end, j):
                fixed += sum(1 for op in main[index].fma[:pipes] if op is not None and not op.home
                             and op.dst in readers and main[index].fma.index(op) == pipe and last_read[op.dst] >= j)
            terms = [f"(= q{k} {pipe})" for k in crossing if last_read[moving[k].dst] >= j]
            if terms:
                lines.append(f"(assert ((_ at-most {banks[2 + pipe] - fixed}) {' '.join(terms)}))")
    lines.append("(check-sat)")
    lines.append("(get-model)")
    return "\n".join(lines) + "\n", moving


def place_head(main, pipes_of, spec):
    """The program with its first steps placed again by head_text, or None when the solver finds no placement."""
    head = spec["head"]
    count = head["steps"] - head["fewer"]
    text, moving = head_text(main, count, pipes_of, spec)
    descriptor, path = tempfile.mkstemp(suffix=".smt2")
    with os.fdopen(descriptor, "w") as handle:
        handle.write(text)
    try:
        result = subprocess.run(["z3", f"-T:{head['timeout']}", path], capture_output=True, text=True)
    finally:
        os.unlink(path)
    if not result.stdout.startswith("sat"):
        return None
    found = {name: {int(key): int(value) for key, value in
                    re.findall(rf"define-fun {name}(\d+) \(\) Int\s+(\d+)", result.stdout)} for name in "sqT"}
    placed = [Step(dist=0, time=found["T"][j], fma=[None] * 6) for j in range(count)]
    for k, op in enumerate(moving):
        step = placed[found["s"][k]]
        if op.unit == "sfu":
            step.sfu = op
        else:
            step.fma[pipes_of[op.home] if op.home else found["q"][k]] = op
        step.row = Scheduler.row_key(op) or step.row
    steps = placed + [Step(dist=0, time=step.time, fma=list(step.fma), sfu=step.sfu, row=step.row)
                      for step in main[head["steps"]:]]
    previous = schedule.LOAD_TIME
    for step in steps:
        step.dist = step.time - previous
        previous = step.time
    assert all(1 <= step.dist <= MAX_DIST for step in steps), "a distance out of range"
    return steps


def allocate(main, pipes, pipes_of, bank_caps, timeout):
    """Puts each unpinned FMA op on a free pipe of its step so that every pipe bank holds at most its cap of values
    at every step (bank_caps by bank, 2 + pipe), or returns False. A value is held from the step after its producer
    to its last reader's step, an accumulator from the step after its first write to the end."""
    end = len(main)
    last_read = {}
    for index, step in enumerate(main):
        for op in step.ops():
            for name in op.reads():
                last_read[name] = max(last_read.get(name, -1), index)
    held = {}
    first_home = {}
    for index, step in enumerate(main):
        for op in step.ops():
            if op.unit != "fma":
                continue
            if op.home:
                if op.home not in first_home:
                    first_home[op.home] = index
                continue
            held[op.dst] = (index, range(index + 1, max(last_read.get(op.dst, index), index + 1) + 1))
    load = {(bank, j): 0 for bank in range(pipes) for j in range(end + 1)}
    for home, index in first_home.items():
        for j in range(index + 1, end + 1):
            load[(pipes_of[home], j)] += 1
    lines = ["(set-option :produce-models true)"]
    names = sorted(held)
    for k, name in enumerate(names):
        index, _ = held[name]
        step = main[index]
        free = [pipe for pipe in range(pipes) if step.fma[pipe] is None or not step.fma[pipe].home]
        lines.append(f"(declare-const q{k} Int)(assert (or {' '.join(f'(= q{k} {pipe})' for pipe in free)}))")
    for index, step in enumerate(main):
        mine = [k for k, name in enumerate(names) if held[name][0] == index]
        if len(mine) > 1:
            lines.append(f"(assert (distinct {' '.join(f'q{k}' for k in mine)}))")
    for bank in range(pipes):
        for j in range(end + 1):
            terms = [f"(ite (= q{k} {bank}) 1 0)" for k, name in enumerate(names) if j in held[name][1]]
            if terms:
                lines.append(f"(assert (<= (+ {' '.join(terms)}) {bank_caps[2 + bank] - load[(bank, j)]}))")
    lines.append("(check-sat)")
    lines.append("(get-model)")
    descriptor, path = tempfile.mkstemp(suffix=".smt2")
    with os.fdopen(descriptor, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    try:
        result = subprocess.run(["z3", f"-T:{timeout}", path], capture_output=True, text=True)
    finally:
        os.unlink(path)
    if not result.stdout.startswith("sat"):
        return False
    pipe_of = {int(k): int(v) for k, v in re.findall(r"define-fun q(\d+) \(\) Int\s+(\d+)", result.stdout)}
    for index, step in enumerate(main):
        moving = [op for op in step.fma if op is not None and not op.home]
        for op in moving:
            step.fma[step.fma.index(op)] = None
        for op in moving:
            step.fma[pipe_of[names.index(op.dst)]] = op
    return True


def fit(main, pipes, pipes_of, spec, log):
    """Fits the unpinned results into the register banks of the search, or raises."""
    if not allocate(main, pipes, pipes_of, spec["banks"], spec["timeout"]):
        raise RuntimeError(f"no allocation within the banks {spec['banks']}: " + repr(
            [[step.dist, [op.dst for op in step.ops()]] for step in main]))
    log(f"allocated within the banks {spec['banks']}")


def place_windows(main, windows, count_of, pipes_of, spec, workers):
    """Solves the windows (first, end) side by side, each in count_of(first, end) steps, and merges the ones that
    were placed. The windows must leave at least one step between them, so that each keeps its neighbours."""
    pipes = spec["pipes"]
    jobs = [(main, first, count_of(first, end), pipes_of, pipes, end, spec["last_issue"], spec["caps"],
             spec["timeout"]) for first, end in windows]
    with multiprocessing.Pool(workers) as pool:
        results = pool.starmap(solve_window, jobs)
    times = schedule.step_times(main, schedule.LOAD_TIME)
    timed = [(time, step) for time, step in zip(times, main)]
    placed = 0
    for (first, end), result in zip(windows, results):
        if result is None:
            continue
        placed += 1
        new_times = schedule.step_times(result, schedule.LOAD_TIME)
        span = (times[first], times[end - 1]) if end < len(main) else (times[first], float("inf"))
        timed = [(time, step) for time, step in timed if not span[0] <= time <= span[1]]
        timed += [(time, step) for time, step in zip(new_times[first:first + count_of(first, end)],
                                                        result[first:first + count_of(first, end)])]
    timed.sort(key=lambda item: item[0])
    merged = []
    previous = schedule.LOAD_TIME
    for time, step in timed:
        merged.append(Step(dist=time - previous, time=time, fma=list(step.fma), sfu=step.sfu, row=step.row))
        previous = time
    assert all(1 <= step.dist <= MAX_DIST for step in merged), "a merged distance out of range"
    return merged, placed


def search(spec, reuse=False, log=print, workers=None):
    pipes = spec["pipes"]
    pipes_of = schedule.pipe_map(pipes)
    settings = dict(spec["settings"])
    workers = workers or spec["workers"]
    if reuse:
        main = schedule.place_steps(pipes, pipes_of, oplist.main_ops(oplist.UNIFORM),
                                    schedule.PLACEMENTS[(oplist.FAMILY_NAMES[oplist.UNIFORM], pipes)])
        log(f"committed placement: {len(main)} steps")
    else:
        tails = Scheduler(pipes, pipes_of, settings["stagger"], settings["patience"])
        ready = {name: schedule.LOAD_TIME + 1 for name in oplist.INPUTS}
        main = tails.run(oplist.main_ops(oplist.UNIFORM), ready, schedule.LOAD_TIME, gate_tail=True)
        log(f"list scheduler: {len(main)} steps")
    width = spec["width"]
    # rounds of windows side by side, one step apart, each round shifted by half a window from the one before;
    # the last window of each round ends the program and may move the last light and the tail later
    idle = 0
    shift = 0
    while not reuse and idle < 2:
        starts = list(range(1 + shift, len(main) - width, width + 1))
        windows = [(first, first + width) for first in starts if first + width < len(main) - width - 1]
        windows.append((len(main) - width, len(main)))
        main, placed = place_windows(main, windows, lambda first, end: end - first - 1, pipes_of, spec, workers)
        log(f"round from step {1 + shift}: {placed} of {len(windows)} windows in one step fewer, {len(main)} steps")
        idle = 0 if placed else idle + 1
        shift = (shift + (width + 1) // 2) % (width + 1)
    if spec.get("banks") is not None:
        fit(main, pipes, pipes_of, spec, log)
    if not reuse and spec.get("head") is not None:
        head = spec["head"]
        placed = place_head(main, pipes_of, spec)
        if placed is not None:
            main = placed
        breaks = ", ".join(f"light {lights - 1} by step {bound[0]} and cycle {bound[1]}"
                           for lights, bound in sorted(head["breaks"].items()))
        log(f"head, steps 0 to {head['steps'] - 1} in {head['fewer']} fewer with {breaks}: "
            + (f"{len(main)} steps" if placed is not None else "not placed"))
        fit(main, pipes, pipes_of, spec, log)
    return [[step.dist, [op.dst if op is not None else None for op in step.fma[:pipes]],
             step.sfu.dst if step.sfu is not None else None] for step in main]


def placement_text(pipes, placement):
    lines = [f"    ({oplist.FAMILY_NAMES[oplist.UNIFORM]!r}, {pipes}): ["]
    for dist, names, special in placement:
        lines.append(f"        [{dist}, {names!r}, {special!r}],")
    lines.append("    ],")
    return [line.replace("'", '"').replace("None", "None") for line in lines]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(REPO, "model", "sched_placements.py"))
    parser.add_argument("--reuse", action="store_true",
                        help="start from the committed placement and only fit its registers into the banks")
    arguments = parser.parse_args()
    lines = ["# generated by model/uniform_search.py", "",
             "# Steps of the uniform program's 8-light main program by pipe count: each step's distance from the one",
             "# before and the ops it issues.", "PLACEMENTS = {"]
    for spec in SEARCHES:
        lines.extend(placement_text(spec["pipes"], search(spec, arguments.reuse)))
    lines.append("}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
