"""Finds light templates for the modulo scheduler with the z3 solver and writes model/sched_templates.py."""

import argparse
import itertools
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import oplist
from oplist import ACCUMULATORS, NUM_LIGHTS

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
READ_PORTS = 8
GAP = 2

# One search per family and pipe count. `span` bounds the steps from a light's first op to its last, `caps` the
# temporaries live at once in each FMA bank (the accumulators come on top), `special` those in the special result
# bank. `tail` is "inside" when the 8-light tail must end inside the last light's span too, "after" when the
# scheduler places it after, or "free" when it does so with no bound on the accumulators' steps. A search with a
# `period` is timed: the distances of the interval's steps are unknowns that sum to the period, each from 1 to 7
# cycles, a dependence spans the producer's latency in cycles (5 for an FMA, 7 for a special op) in place of two
# steps, `limits` bounds the issue cycle of the ops whose names start with each key, and the template keeps the
# distances and merges empty steps.
SEARCHES = [
    {"family": "point", "pipes": 4, "interval": 9, "span": 28, "caps": [3, 3, 3, 3], "special": 3, "tail": "after",
     "seed": 0},
]


def light_ops(family):
    return oplist.light_program(oplist.FAMILY_NAMES.index(family))


def pipe_map(pipes):
    return {name: index % pipes for index, name in enumerate(ACCUMULATORS)}


def encode(search):
    """SMT-LIB text of one template search.

    Each op gets a step offset t = interval x stage + residue. Ops of different lights meet in one step when
    their residues are equal, so every resource rule applies per residue: one op per pipe, one special op, one
    parameter row (of one light, so of one stage), eight register reads. A value held for L steps is live in
    L div interval copies at every residue and in one more copy at L mod interval residues after its own.
    """
    ops = light_ops(search["family"])
    pipes = search["pipes"]
    interval = search["interval"]
    span = search["span"]
    pipes_of = pipe_map(pipes)
    producer = {op.dst: op for op in ops}
    readers = {}
    for op in ops:
        for name in op.reads():
            if name in producer:
                readers.setdefault(name, []).append(op)
    stages = (span - 1) // interval
    timed = "period" in search
    lines = ["(set-option :produce-models true)", f"(set-option :smt.random_seed {search['seed']})"]

    # cycle of each step of the interval from its first, in a timed search
    if timed:
        period = search["period"]
        lines.append("(declare-const C0 Int)(assert (= C0 0))")
        for residue in range(1, interval):
            lines.append(f"(declare-const C{residue} Int)(assert (and (>= (- C{residue} C{residue - 1}) 1) "
                         f"(<= (- C{residue} C{residue - 1}) 7)))")
        lines.append(f"(assert (and (>= (- {period} C{interval - 1}) 1) (<= (- {period} C{interval - 1}) 7)))")

    # offsets, residues and stages
    for op in ops:
        name = op.dst
        lines.append(f"(declare-const t_{name} Int)(declare-const r_{name} Int)(declare-const s_{name} Int)")
        lines.append(f"(assert (and (>= r_{name} 0) (< r_{name} {interval}) (>= s_{name} 0) (<= s_{name} {stages}) "
                     f"(= t_{name} (+ (* {interval} s_{name}) r_{name})) (< t_{name} {span})))")
        if timed:
            cycle = "0"
            for residue in reversed(range(interval)):
                cycle = f"(ite (= r_{name} {residue}) C{residue} {cycle})"
            lines.append(f"(declare-const c_{name} Int)(assert (= c_{name} (+ (* {period} s_{name}) {cycle})))")
            for prefix, limit in search.get("limits", {}).items():
                if name.startswith(prefix):
                    lines.append(f"(assert (<= c_{name} {limit}))")
    fma = [op for op in ops if op.unit == "fma"]
    pipe = {}
    for op in fma:
        if op.dst in ACCUMULATORS:
            pipe[op.dst] = str(pipes_of[op.dst])
        else:
            pipe[op.dst] = f"p_{op.dst}"
            lines.append(f"(declare-const p_{op.dst} Int)(assert (and (>= p_{op.dst} 0) (< p_{op.dst} {pipes})))")

    # dependences; the light's first step holds the vector to the light
    for op in ops:
        if op.param_row() == ("par", oplist.ROW_POSITION) and not any(name in producer for name in op.reads()):
            lines.append(f"(assert (= t_{op.dst} 0))")
        for name in op.reads():
            if name in producer:
                if timed:
                    latency = 5 if producer[name].unit == "fma" else 7
                    lines.append(f"(assert (>= c_{op.dst} (+ c_{name} {latency})))")
                else:
                    lines.append(f"(assert (>= t_{op.dst} (+ t_{name} {GAP})))")

    # resources per residue
    specials = [op for op in ops if op.unit == "sfu"]
    lines.append(f"(assert (distinct {' '.join(f'r_{op.dst}' for op in specials)}))")
    for first, second in itertools.combinations(fma, 2):
        if first.dst in ACCUMULATORS and second.dst in ACCUMULATORS:
            if pipe[first.dst] == pipe[second.dst]:
                lines.append(f"(assert (not (= r_{first.dst} r_{second.dst})))")
            continue
        lines.append(f"(assert (or (not (= r_{first.dst} r_{second.dst})) "
                     f"(not (= {pipe[first.dst]} {pipe[second.dst]}))))")
    row_ops = [op for op in ops if op.param_row() is not None]
    for first, second in itertools.combinations(row_ops, 2):
        if first.param_row() != second.param_row():
            lines.append(f"(assert (not (= r_{first.dst} r_{second.dst})))")
        else:
            lines.append(f"(assert (=> (= r_{first.dst} r_{second.dst}) (= s_{first.dst} s_{second.dst})))")
    keys = {}
    for op in ops:
        for name in op.reads():
            if name in producer:
                for stage in range(stages + 1):
                    keys.setdefault((name, stage), []).append((op, stage))
            else:
                keys.setdefault(name, []).append((op, None))
    for residue in range(interval):
        terms = []
        for users in keys.values():
            conditions = [f"(= r_{op.dst} {residue})" if stage is None
                          else f"(and (= r_{op.dst} {residue}) (= s_{op.dst} {stage}))" for op, stage in users]
            condition = conditions[0] if len(conditions) == 1 else f"(or {' '.join(conditions)})"
            terms.append(f"(ite {condition} 1 0)")
        lines.append(f"(assert (<= (+ {' '.join(terms)}) {READ_PORTS}))")

    # the 8-light tail, at offsets from the last light's first step; an op of light 7 - j at offset t shares
    # the step at offset x when t - interval x j = x. With "after" the tail is left to the scheduler, and only
    # the accumulators it reads first are kept early enough for it to start inside the span.
    tail = oplist.tail_ops(NUM_LIGHTS) if search["tail"] == "inside" else []
    if search["tail"] == "after":
        for op in ops:
            if op.dst in ("A_r", "A_g", "A_b"):
                lines.append(f"(assert (<= t_{op.dst} {span - 7}))")
            elif op.dst in ACCUMULATORS and op.dst[:2] in ("Df", "Db"):
                lines.append(f"(assert (<= t_{op.dst} {span - 5}))")
    tail_name = {op.dst: "T_" + op.dst[2:] for op in tail}
    last_light = {oplist.value_name(NUM_LIGHTS - 1, name): name for name in ACCUMULATORS}
    for op in tail:
        name = tail_name[op.dst]
        lines.append(f"(declare-const x_{name} Int)(declare-const rx_{name} Int)(declare-const sx_{name} Int)")
        lines.append(f"(assert (and (>= rx_{name} 0) (< rx_{name} {interval}) (>= x_{name} 0) (< x_{name} {span}) "
                     f"(= x_{name} (+ (* {interval} sx_{name}) rx_{name}))))")
        for read in op.reads():
            if read in last_light:
                lines.append(f"(assert (>= x_{name} (+ t_{last_light[read]} {GAP})))")
            elif read in tail_name:
                lines.append(f"(assert (>= x_{name} (+ x_{tail_name[read]} {GAP})))")
        home_pipe = pipes_of[op.home]
        for other in ops:
            together = f"(and (= r_{other.dst} rx_{name}) (>= t_{other.dst} x_{name}))"
            rows_differ = None not in (op.param_row(), other.param_row())
            if rows_differ or (other.dst in ACCUMULATORS and pipes_of[other.dst] == home_pipe):
                lines.append(f"(assert (not {together}))")
            elif other.unit == "fma" and other.dst not in ACCUMULATORS:
                lines.append(f"(assert (=> {together} (not (= {pipe[other.dst]} {home_pipe}))))")
    for first, second in itertools.combinations(tail, 2):
        rows_differ = None not in (first.param_row(), second.param_row()) and first.param_row() != second.param_row()
        if pipes_of[first.home] == pipes_of[second.home] or rows_differ:
            lines.append(f"(assert (not (= x_{tail_name[first.dst]} x_{tail_name[second.dst]})))")

    # live values per bank and residue
    values = [op for op in ops if op.dst in readers and op.dst not in ACCUMULATORS]
    for op in values:
        name = op.dst
        lines.append(f"(declare-const L_{name} Int)(declare-const q_{name} Int)(declare-const m_{name} Int)")
        for reader in readers[name]:
            lines.append(f"(assert (>= L_{name} (- t_{reader.dst} t_{name})))")
        lines.append(f"(assert (or {' '.join(f'(= L_{name} (- t_{reader.dst} t_{name}))' for reader in readers[name])}))")
        lines.append(f"(assert (and (= L_{name} (+ (* {interval} q_{name}) m_{name})) (>= m_{name} 0) "
                     f"(< m_{name} {interval}) (>= q_{name} 0)))")

    def copies(op, residue):
        name = op.dst
        after = f"(ite (<= r_{name} {residue}) (- {residue} r_{name}) (- {residue + interval} r_{name}))"
        return f"(+ q_{name} (ite (< {after} m_{name}) 1 0))"

    for residue in range(interval):
        terms = [copies(op, residue) for op in values if op.unit == "sfu"]
        lines.append(f"(assert (<= (+ {' '.join(terms)}) {search['special']}))")
        for bank in range(pipes):
            terms = [f"(ite (= {pipe[op.dst]} {bank}) {copies(op, residue)} 0)" for op in values if op.unit == "fma"]
            lines.append(f"(assert (<= (+ {' '.join(terms)}) {search['caps'][bank]}))")
    lines.append("(check-sat)")
    lines.append("(get-model)")
    return "\n".join(lines) + "\n"


def solve(search, timeout):
    descriptor, path = tempfile.mkstemp(suffix=".smt2")
    with os.fdopen(descriptor, "w") as handle:
        handle.write(encode(search))
    try:
        result = subprocess.run(["z3", f"-T:{timeout}", path], capture_output=True, text=True)
    finally:
        os.unlink(path)
    if not result.stdout.startswith("sat"):
        raise RuntimeError(f"{search['family']} at {search['pipes']} pipes: {result.stdout.splitlines()[:1]} "
                           f"{result.stderr.strip()}")
    model = result.stdout
    offsets = {name: int(value) for name, value in re.findall(r"define-fun t_(\S+) \(\) Int\s+(\d+)", model)}
    for name, value in re.findall(r"define-fun x_T_(\S+) \(\) Int\s+(\d+)", model):
        offsets[f"T.{name}"] = int(value)
    pipes = {name: int(value) for name, value in re.findall(r"define-fun p_(\S+) \(\) Int\s+(\d+)", model)}
    if "period" in search:
        found = re.findall(r"define-fun C(\d+) \(\) Int\s+(\d+)", model)
        cycles = {int(residue): int(value) for residue, value in found}
        cycles[0] = 0
        interval = search["interval"]
        search["distances"] = [search["period"] - cycles[interval - 1]] + [cycles[residue] - cycles[residue - 1]
                                                                         for residue in range(1, interval)]
    return offsets, pipes


def template_text(search, offsets, pipes):
    ops = light_ops(search["family"]) + oplist.tail_ops(NUM_LIGHTS)
    order = [op.dst.replace("L7.", "") if op.dst.startswith("L7.") else op.dst for op in ops]
    lines = [f"    (\"{search['family']}\", {search['pipes']}): {{",
             f"        \"interval\": {search['interval']},"]
    if "distances" in search:
        lines.append(f"        \"distances\": {search['distances']},")
        lines.append("        \"merge\": True,")
    lines.append("        \"offsets\": {")
    names = [name for name in order if name in offsets]
    for start in range(0, len(names), 6):
        lines.append("            " + " ".join(f"\"{name}\": {offsets[name]}," for name in names[start:start + 6]))
    lines.append("        },")
    lines.append("        \"pipes\": {")
    names = [name for name in order if name in pipes]
    for start in range(0, len(names), 6):
        lines.append("            " + " ".join(f"\"{name}\": {pipes[name]}," for name in names[start:start + 6]))
    lines.append("        },")
    lines.append("    },")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per search")
    parser.add_argument("--out", default=os.path.join(REPO, "model", "sched_templates.py"))
    arguments = parser.parse_args()
    lines = ["# generated by model/template_search.py", "",
             "# Step offsets of each op from its light's first step (tail ops from the last light's) and pipes of",
             "# the unpinned FMA results, by program family and pipe count.", "TEMPLATES = {"]
    for search in SEARCHES:
        offsets, pipes = solve(search, arguments.timeout)
        print(f"{search['family']} at {search['pipes']} pipes: found")
        lines.extend(template_text(search, offsets, pipes))
    lines.append("}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
