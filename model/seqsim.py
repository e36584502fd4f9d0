"""Cycle model of the eight-slot sequencer running the generated program."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import oplist
import schedule

SLOTS = 8
DONE_DELAY = 9
# cycles from the slot's retire to the write of its bank 0 by the next vertex
LOAD_DELAY = 3
# core edges from the vertex link's transfer to the bank 0 write, and from an issue to the special unit's first
# stage, where eco_b sees a saturating reciprocal
LINK_TO_BANK0 = 5
ISSUE_TO_SFU_STAGE1 = 3

# select policy of each revision: base keeps fixed priority, ECO A brings round robin from the last issued slot
POLICY = {"base": "fixed", "eco_a": "round_robin", "eco_b": "round_robin"}


class Slot:
    def __init__(self):
        self.valid = False
        self.done = False
        self.lights = 0
        self.pc = 0
        self.last_issue = 0
        self.done_at = 0
        self.ready_since = None
        self.vertex = -1


class Sequencer:
    """One issue a cycle among ready slots; slots load and retire in allocation order."""

    def __init__(self, table, family, policy, lights_of):
        self.steps = table["steps"]
        self.main_start = table["main_start"][family]
        self.brk = {lights: pc for (owner, lights), pc in table["brk_pc"].items() if owner == family}
        self.tail_start = {lights: pc for (owner, lights), pc in table["tail_start"].items() if owner == family}
        self.policy = policy
        self.lights_of = lights_of
        self.slots = [Slot() for _ in range(SLOTS)]
        self.allocate = 0
        self.retire = 0
        self.last_issued = SLOTS - 1
        self.next_vertex = 0
        self.free_at = [0] * SLOTS
        self.retired = []
        self.worst_wait = 0
        self.latency = []
        self.loaded_at = {}

    def start_pc(self, lights):
        return self.main_start if lights > 0 else self.tail_start[0]

    def ready(self, slot, cycle):
        if not slot.valid or slot.done:
            return False
        return cycle - slot.last_issue >= self.steps[slot.pc]["distance"]

    def select(self, ready):
        if self.policy == "fixed":
            return ready[0] if ready else None
        first = self.last_issued + 1
        for offset in range(SLOTS):
            index = (first + offset) % SLOTS
            if index in ready:
                return index
        return None

    def cycle(self, cycle):
        # issue
        ready = [index for index, slot in enumerate(self.slots) if self.ready(slot, cycle)]
        for index in ready:
            slot = self.slots[index]
            if slot.ready_since is None:
                slot.ready_since = cycle
        chosen = self.select(ready)
        if chosen is not None:
            slot = self.slots[chosen]
            wait = cycle - slot.ready_since
            if wait > self.worst_wait:
                self.worst_wait = wait
            slot.ready_since = None
            self.last_issued = chosen
            step = self.steps[slot.pc]
            slot.last_issue = cycle
            if 0 < slot.lights < 8 and slot.pc == self.brk[slot.lights]:
                slot.pc = self.tail_start[slot.lights]
            elif step["last"]:
                slot.done = True
                slot.done_at = cycle + DONE_DELAY
            else:
                slot.pc += 1

        # retire the oldest slot
        slot = self.slots[self.retire]
        if slot.valid and slot.done and cycle >= slot.done_at:
            slot.valid = False
            self.retired.append(cycle)
            self.latency.append(slot.done_at - self.loaded_at[slot.vertex])
            self.free_at[self.retire] = cycle + LOAD_DELAY
            self.retire = (self.retire + 1) % SLOTS

        # load the slot at the allocation pointer from the always full input FIFO
        slot = self.slots[self.allocate]
        if not slot.valid and cycle >= self.free_at[self.allocate]:
            slot.valid = True
            slot.done = False
            slot.vertex = self.next_vertex
            slot.lights = self.lights_of(self.next_vertex)
            slot.pc = self.start_pc(slot.lights)
            slot.last_issue = cycle
            slot.ready_since = None
            self.loaded_at[slot.vertex] = cycle
            self.next_vertex += 1
            self.allocate = (self.allocate + 1) % SLOTS


def run(table, family, policy, lights_of, vertices=1000, warmup=200):
    sequencer = Sequencer(table, family, policy, lights_of)
    cycle = 0
    while len(sequencer.retired) < vertices:
        sequencer.cycle(cycle)
        cycle += 1
    # whole rounds of eight vertices, because slots retire in bursts
    retired = sequencer.retired
    last = len(retired) - 1 - (len(retired) - 1 - warmup) % SLOTS
    mean = (retired[last] - retired[warmup]) / (last - warmup)
    return mean, sequencer


def uniform(lights):
    return lambda vertex: lights


def schedule_of_lights(table, family, lights):
    """pcs a slot of `family` with `lights` lights issues."""
    view = schedule.family_table(table, family)
    pcs = []
    pc = view["main_start"] if lights > 0 else view["tail_start"][0]
    while True:
        pcs.append(pc)
        if 0 < lights < 8 and pc == view["brk_pc"][lights]:
            pc = view["tail_start"][lights]
        elif table["steps"][pc]["last"]:
            return pcs
        else:
            pc += 1


def program_cycles(table, family, lights):
    return sum(table["steps"][pc]["distance"] for pc in schedule_of_lights(table, family, lights))


def saturation_edge(table, family, lights, light):
    """Core edges from the link transfer of a vertex alone to the edge at which eco_b sets SATURATED for the
    attenuation reciprocal of program light `light`, or None when that program issues no written RCP for it.

    The attenuation reciprocal is the light's last RCP: the only one of a light, after light 0's vertex program's
    RCP of 2.
    """
    cycles = 0
    found = None
    for pc in schedule_of_lights(table, family, lights):
        cycles += table["steps"][pc]["distance"]
        op = table["steps"][pc]["sfu"]
        if op["valid"] and op["func"] == oplist.RCP and op["tag"] == light and light < lights:
            found = LINK_TO_BANK0 + cycles + ISSUE_TO_SFU_STAGE1
    return found


def starvation_bound(table, family):
    """Fixed priority, 8 lights: cycles from the bank 0 write to done, and the terms of its sum.

    Slots retire in order, so while a vertex is in its slot each higher slot holds at most its current vertex and
    the next one (a newer vertex cannot retire before this one). Each of their steps can take one issue cycle
    from this vertex, so it waits at most 2 x 7 x S cycles beyond its own program of T cycles at minimum
    distances, and done follows 9 cycles after its last issue.
    """
    steps = len(schedule_of_lights(table, family, 8))
    cycles = program_cycles(table, family, 8)
    wait = 2 * (SLOTS - 1) * steps
    return cycles + DONE_DELAY + wait, cycles, steps, wait


def round_robin_bound(table, family):
    """Round robin, 8 lights: cycles from the bank 0 write to done, and the terms of its sum.

    A ready slot stays ready until it issues, and each cycle the select takes the first ready slot after the last
    issued one. Every issue to another slot moves the last issued slot past it and nearer to the waiting one, so
    each of the vertex's steps waits at most 7 cycles, one issue of each other slot.
    """
    steps = len(schedule_of_lights(table, family, 8))
    cycles = program_cycles(table, family, 8)
    wait = (SLOTS - 1) * steps
    return cycles + DONE_DELAY + wait, cycles, steps, wait


def latency_bound(table, family, revision="base"):
    """Cycles from the bank 0 write to done at 8 lights under the revision's select policy."""
    if POLICY[revision] == "fixed":
        return starvation_bound(table, family)[0]
    return round_robin_bound(table, family)[0]


POLICIES = ("fixed", "round_robin")


def report(tables, vertices=1000):
    lines = []
    results = {}
    for pipes in schedule.PIPE_COUNTS:
        table = tables[pipes]
        for family in (oplist.POINT, oplist.UNIFORM):
            name = oplist.FAMILY_NAMES[family]
            steps = [len(schedule_of_lights(table, family, lights)) for lights in range(9)]
            lines.append(f"pipes {pipes} {name:7s} steps for 0..8 lights: {' '.join(map(str, steps))}, 8-light "
                         f"program {program_cycles(table, family, 8)} cycles")
            for policy in POLICIES:
                figures = []
                for lights in (1, 2, 4, 8):
                    mean, _ = run(table, family, policy, uniform(lights), vertices)
                    figures.append(mean)
                    results[(pipes, family, policy, lights)] = mean
                _, sequencer = run(table, family, policy, uniform(8), vertices)
                lines.append(f"pipes {pipes} {name:7s} {policy:11s} cycles per vertex at 1/2/4/8 lights: "
                             + " ".join(f"{figure:6.2f}" for figure in figures)
                             + f"   8 lights: worst wait {sequencer.worst_wait}, worst load to done "
                             f"{max(sequencer.latency)}")
                results[(pipes, family, policy, "load_to_done")] = max(sequencer.latency)
            bound, cycles, steps, wait = starvation_bound(table, family)
            results[(pipes, family, "bound")] = bound
            lines.append(f"pipes {pipes} {name:7s} fixed priority bound at 8 lights: {cycles} (own program) + "
                         f"{DONE_DELAY} (done) + 2 x {SLOTS - 1} x {steps} (steps of two vertices in each higher "
                         f"slot) = {bound} cycles from the bank 0 write to done")
            bound, cycles, steps, wait = round_robin_bound(table, family)
            results[(pipes, family, "round_robin_bound")] = bound
            lines.append(f"pipes {pipes} {name:7s} round-robin bound at 8 lights: {cycles} (own program) + "
                         f"{DONE_DELAY} (done) + {SLOTS - 1} x {steps} (7 issue cycles a step) = {bound} cycles "
                         f"from the bank 0 write to done")
    return lines, results


LIMIT = 99.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(schedule.REPO, "rtl"))
    parser.add_argument("--vertices", type=int, default=1000)
    parser.add_argument("--revision", choices=sorted(POLICY), default="base")
    arguments = parser.parse_args()
    tables = schedule.read_generated(arguments.rtl)
    lines, results = report(tables, arguments.vertices)
    for line in lines:
        print(line)
    policy = POLICY[arguments.revision]
    figure = results[(4, oplist.POINT, policy, 8)]
    failed = figure > LIMIT
    print(f"point family, 8 lights, {arguments.revision} ({policy}), 4 pipes: {figure:.2f} cycles per vertex, "
          f"limit {LIMIT:g}: " + ("FAIL" if failed else "pass"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
