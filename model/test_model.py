"""Self-test of the schedule generator, the datapath model and the case files."""

import copy
import filecmp
import os
import random
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eco_cases
import fp24
import gen_cases
import oplist
import schedule
import seqsim
import vle_model as model
from oplist import INPUTS, NUM_LIGHTS, TAIL
from schedule import BANK_LIMIT, PIPE_COUNTS, READ_PORTS, SPECIAL_BANK, latency

REPO = schedule.REPO
_programs = {}


def roms():
    if not _programs:
        _programs.update(schedule.build_all())
    return _programs


def programs():
    """Every family's program at every pipe count, as ((pipes, family), program)."""
    for pipes, rom in roms().items():
        for program in rom.programs:
            yield (pipes, program.family), program


# invariant checks; each returns a list of violations

def active(op, lights):
    return op.light == TAIL or op.light < lights


def sequences(program):
    for lights in range(NUM_LIGHTS + 1):
        yield lights, program.segment(lights)


def check_distances(program):
    errors = []
    for lights, sequence in sequences(program):
        time = 0
        issued = {}
        for position, (pc, step) in enumerate(sequence):
            time += step.dist
            for op in step.ops():
                if not active(op, lights):
                    continue
                for name in op.reads():
                    if name in INPUTS:
                        continue
                    if name not in issued:
                        errors.append(f"{lights} lights, pc {pc}: {op.dst} reads {name} before it is issued")
                        continue
                    producer, produced = issued[name]
                    if time - produced < latency(producer):
                        errors.append(f"{lights} lights, pc {pc}: {op.dst} is {time - produced} cycles after "
                                      f"{name}, needs {latency(producer)}")
            for op in step.ops():
                if active(op, lights):
                    issued[op.dst] = (op, time)
    return errors


def check_lifetimes(program):
    """A register is written again only at or after the step of the last read of its previous value."""
    errors = []
    for lights, sequence in sequences(program):
        define = {name: -1 for name in INPUTS}
        last_read = {}
        for position, (pc, step) in enumerate(sequence):
            for op in step.ops():
                if not active(op, lights):
                    continue
                for name in op.reads():
                    last_read[name] = position
        for position, (pc, step) in enumerate(sequence):
            for op in step.ops():
                if active(op, lights):
                    if op.dst in define:
                        errors.append(f"{lights} lights: {op.dst} written twice")
                    define[op.dst] = position
        end = len(sequence)
        for name in oplist.output_values(lights):
            last_read[name] = end
        by_register = {}
        for name, start in define.items():
            by_register.setdefault(program.registers[name], []).append((start, last_read.get(name, start), name))
        for register, values in by_register.items():
            values.sort()
            for (start, stop, name), (next_start, _, next_name) in zip(values, values[1:]):
                if next_start == start or next_start < stop:
                    errors.append(f"{lights} lights: {next_name} overwrites {name} in register {register} "
                                  f"(write at {next_start}, last read at {stop})")
    return errors


def check_ports_and_banks(program):
    errors = []
    for size in program.bank_sizes:
        if size > BANK_LIMIT:
            errors.append(f"a bank holds {size} registers")
    for index, name in enumerate(INPUTS):
        if program.registers[name] != (0, index):
            errors.append(f"input {name} is not in bank 0 index {index}")
    for pc, step in enumerate(program.steps):
        places = [program.registers[name] for name in step.ports if name is not None]
        if len(set(places)) != len(places) or len(step.ports) > READ_PORTS:
            errors.append(f"pc {pc}: {len(places)} ports, {len(set(places))} distinct registers")
        if not 1 <= step.dist <= schedule.MAX_DIST:
            errors.append(f"pc {pc}: distance {step.dist}")
        if any(op is not None for op in step.fma[program.pipes:]):
            errors.append(f"pc {pc}: an FMA op beyond pipe {program.pipes - 1}")
        for op in step.ops():
            for name in op.reads():
                if name not in step.ports:
                    errors.append(f"pc {pc}: {op.dst} reads {name} without a port")
            row = op.param_row()
            if row is not None:
                kind, number = row
                expected = ("abs", 0, number) if kind == "abs" else ("par", op.light, number)
                if step.row != expected:
                    errors.append(f"pc {pc}: {op.dst} needs row {expected}, the step reads {step.row}")
            bank, index = program.registers[op.dst]
            wanted = SPECIAL_BANK if op.unit == "sfu" else 2 + step.fma.index(op)
            if bank != wanted:
                errors.append(f"pc {pc}: {op.dst} lands in bank {bank}, its unit writes bank {wanted}")
            if index >= program.bank_sizes[bank]:
                errors.append(f"pc {pc}: {op.dst} at index {index} beyond bank {bank} size")
    return errors


def check_outputs(program):
    errors = []
    places = [program.registers[oplist.value_name(NUM_LIGHTS - 1, oplist.OUTPUT_HOME[name])]
              for name in oplist.OUTPUTS]
    for lights in range(NUM_LIGHTS + 1):
        for index, name in enumerate(oplist.output_values(lights)):
            if program.registers[name] != places[index]:
                errors.append(f"{lights} lights: output {index} ({name}) in {program.registers[name]}, "
                              f"fixed at {places[index]}")
    return errors


def check_coverage(program):
    """Every executed sequence runs its family's operations for its lights and its tail, each once."""
    errors = []
    for lights, sequence in sequences(program):
        expected = {}
        for light in range(lights):
            for op in oplist.light_ops(light, program.family):
                expected[op.dst] = op.text()
        for op in oplist.tail_ops(lights):
            expected[op.dst] = op.text()
        seen = set()
        for pc, step in sequence:
            for op in step.ops():
                if not active(op, lights):
                    continue
                if op.dst in seen:
                    errors.append(f"{lights} lights, pc {pc}: {op.dst} issued twice")
                seen.add(op.dst)
                if expected.get(op.dst) != op.text():
                    errors.append(f"{lights} lights, pc {pc}: {op.text()} is not in the "
                                  f"{oplist.FAMILY_NAMES[program.family]} program")
        for name in sorted(set(expected) - seen):
            errors.append(f"{lights} lights: {name} never issues")
    return errors


CHECKS = {"distance": check_distances, "lifetime": check_lifetimes, "ports": check_ports_and_banks,
          "output": check_outputs, "coverage": check_coverage}


def check_rom(rom):
    """A slot that follows the ROM's starts and breaks issues exactly its family's steps."""
    errors = []
    for program in rom.programs:
        family = program.family
        start = rom.main_start[family]
        for lights in range(1, NUM_LIGHTS):
            if rom.brk[(family, lights)] in (start, start + 1):
                errors.append(f"family {family}: {lights} lights break at the first or second step")
        for lights, sequence in sequences(program):
            pc = start if lights > 0 else rom.tail_start[(family, 0)]
            walked = []
            while True:
                walked.append(rom.words[pc])
                if 0 < lights < NUM_LIGHTS and pc == rom.brk[(family, lights)]:
                    pc = rom.tail_start[(family, lights)]
                elif schedule.decode_step(rom.words[pc])["last"]:
                    break
                else:
                    pc += 1
                if len(walked) > len(rom.words):
                    break
            wanted = [schedule.encode_step(program, step) for _, step in sequence]
            if walked != wanted:
                errors.append(f"family {family}, {lights} lights: the ROM walk differs from the program")
    for bank, size in enumerate(rom.bank_sizes):
        if size != max(program.bank_sizes[bank] for program in rom.programs):
            errors.append(f"bank {bank} holds {size} registers, not the larger family's")
    return errors


# deliberate corruptions, one per check

def corrupt_distance(program):
    """Shorten the distance of the step with the tightest dependence by one cycle more than its slack."""
    sequence = program.segment(NUM_LIGHTS)
    times = schedule.step_times([step for _, step in sequence], 0)
    issued = {}
    tightest = None
    for position, (pc, step) in enumerate(sequence):
        for op in step.ops():
            for name in op.reads():
                if name in issued:
                    producer, produced = issued[name]
                    slack = times[position] - produced - latency(producer)
                    if step.dist > slack + 1 and (tightest is None or slack < tightest[0]):
                        tightest = (slack, step)
        for op in step.ops():
            issued[op.dst] = (op, times[position])
    assert tightest is not None, "no dependence found"
    slack, step = tightest
    step.dist -= slack + 1


def corrupt_lifetime(program):
    """Put a value into the register of another special result that is still to be read."""
    sequence = program.segment(NUM_LIGHTS)
    define = {}
    last_read = {}
    for position, (pc, step) in enumerate(sequence):
        for op in step.ops():
            define[op.dst] = (position, op)
            for name in op.reads():
                last_read[name] = position
    for name, (start, op) in define.items():
        if op.unit != "sfu":
            continue
        for other, (other_start, other_op) in define.items():
            if other_op.unit == "sfu" and start < other_start < last_read[name]:
                program.registers[other] = program.registers[name]
                return
    raise AssertionError("no overlapping pair found")


def corrupt_ports(program):
    """Give a step more read ports than the register file has."""
    step = next(step for step in program.steps if 0 < len(step.ports) < READ_PORTS)
    names = [name for name in step.ports if name is not None]
    spare = [name for name in INPUTS if name not in names]
    step.ports = names + spare[: READ_PORTS + 1 - len(names)]


def corrupt_bank(program):
    """Land an FMA result in the special unit's bank."""
    step = next(step for step in program.steps if step.fma[0] is not None and not step.fma[0].home)
    program.registers[step.fma[0].dst] = (SPECIAL_BANK, 0)


def corrupt_output(program):
    """Move the front primary red of the main program to another register."""
    bank, index = program.registers["T.PRIF_r"]
    program.registers["T.PRIF_r"] = (bank, (index + 1) % program.bank_sizes[bank])


def corrupt_family(program):
    """Put the uniform program's version of an op (reading the spot factor) into the point program."""
    for step in program.steps:
        for pipe, op in enumerate(step.fma):
            if op is not None and op.dst == "L3.af":
                uniform = next(other for other in oplist.light_ops(3, oplist.UNIFORM) if other.dst == "L3.af")
                step.fma[pipe] = uniform
                return
    raise AssertionError("no L3.af found")


def corrupt_rom(rom):
    """Send the point family's three-light vertices to the uniform family's tail copy."""
    rom.tail_start[(oplist.POINT, 3)] = rom.tail_start[(oplist.UNIFORM, 3)] + 1


CORRUPTIONS = [("distance", corrupt_distance), ("lifetime", corrupt_lifetime), ("ports", corrupt_ports),
               ("ports", corrupt_bank), ("output", corrupt_output), ("coverage", corrupt_family)]


# tests

def test_invariants():
    for (pipes, family), program in programs():
        for name, check in CHECKS.items():
            errors = check(program)
            assert not errors, f"{pipes} pipes, {oplist.FAMILY_NAMES[family]}, {name}: {errors[:3]}"
    for pipes, rom in roms().items():
        errors = check_rom(rom)
        assert not errors, f"{pipes} pipes, ROM: {errors[:3]}"


def test_corruptions_are_caught():
    for family in oplist.FAMILIES:
        for name, corrupt in CORRUPTIONS:
            if corrupt is corrupt_family and family != oplist.POINT:
                continue
            program = copy.deepcopy(roms()[4].programs[family])
            corrupt(program)
            errors = CHECKS[name](program)
            assert errors, f"the {name} check missed {corrupt.__name__}"
            print(f"{oplist.FAMILY_NAMES[family]} {corrupt.__name__}: {errors[0]}")
    rom = copy.deepcopy(roms()[4])
    corrupt_rom(rom)
    errors = check_rom(rom)
    assert errors, "the ROM check missed corrupt_rom"
    print(f"corrupt_rom: {errors[0]}")

    # one pc moved from one port mask to its neighbour
    table = copy.deepcopy(schedule.read_generated(os.path.join(REPO, "rtl"))[4])
    key = min(table["port_readers"])
    mask = table["port_readers"][key]
    table["port_readers"][key] = mask ^ (mask & -mask) ^ ((mask & -mask) << 1)
    errors = check_port_readers(table)
    assert errors, "the port mask check missed a moved pc"
    print(f"moved port mask bit: {errors[0]}")


def test_generated_files_current():
    with tempfile.TemporaryDirectory() as folder:
        schedule.write_package(roms(), os.path.join(folder, "vle_sched_pkg.sv"))
        schedule.write_rom(roms(), os.path.join(folder, "vle_sched_rom.sv"))
        for name in ("vle_sched_pkg.sv", "vle_sched_rom.sv"):
            assert filecmp.cmp(os.path.join(folder, name), os.path.join(REPO, "rtl", name), shallow=False), \
                f"rtl/{name} differs from the generator's output"


def check_port_readers(table):
    """The package's port_readers masks name exactly the steps of the decoded ROM that read each register."""
    errors = []
    masks = {}
    for pc, step in enumerate(table["steps"]):
        for port, place in enumerate(step["ports"]):
            if place is not None:
                key = (port, place[0], place[1])
                masks[key] = masks.get(key, 0) | (1 << pc)
    for key in sorted(set(masks) | set(table["port_readers"])):
        if masks.get(key, 0) != table["port_readers"].get(key, 0):
            errors.append(f"port {key[0]}, register {key[1]}.{key[2]}: mask differs from the ROM")
    return errors


def test_rom_decodes_to_program():
    tables = schedule.read_generated(os.path.join(REPO, "rtl"))
    for pipes, rom in roms().items():
        table = tables[pipes]
        assert table["prog_len"] == len(rom.words) == len(table["steps"])
        errors = check_port_readers(table)
        assert not errors, f"{pipes} pipes: {errors[:3]}"
        for bank, size in enumerate(rom.bank_sizes):
            assert table["bank_size"][bank] == size
        for index, place in enumerate(rom.out_regs):
            assert table["out_reg"][index] == (place[0] << 4) | place[1]
        for program in rom.programs:
            family = program.family
            assert table["main_start"][family] == rom.main_start[family]
            for lights in range(1, NUM_LIGHTS):
                assert table["brk_pc"][(family, lights)] == rom.brk[(family, lights)]
            assert table["brk_pc"][(family, NUM_LIGHTS)] == 255
            for lights in range(NUM_LIGHTS):
                assert table["tail_start"][(family, lights)] == rom.tail_start[(family, lights)]
            for local, step in enumerate(program.steps):
                decoded = table["steps"][rom.pc_of[(family, local)]]
                assert decoded["distance"] == step.dist and decoded["last"] == int(step.last)
                assert [port for port in decoded["ports"] if port is not None] == \
                    [program.registers[name] for name in step.ports if name is not None]
                for pipe in range(6):
                    op = step.fma[pipe] if pipe < program.pipes else None
                    assert decoded["fma"][pipe]["valid"] == (op is not None)
                    if op is not None:
                        assert decoded["fma"][pipe]["dst"] == program.registers[op.dst][1]
                        assert decoded["fma"][pipe]["tag"] == op.light


def test_program_matches_operation_list():
    """The decoded ROM, run cycle by cycle with random late issue, gives the operation list's colors."""
    tables = schedule.read_generated(os.path.join(REPO, "rtl"))
    generator = random.Random(7)
    for trial in range(36):
        lights = trial % (NUM_LIGHTS + 1)
        scene = model.random_scene(generator, lights)
        scene.spot = trial % 2 == 0
        state = model.EngineState.from_writes(model.scene_writes(scene))
        word = model.make_word(*model.random_vertex(generator))
        expected = model.light_vertex(state, word)
        for pipes in PIPE_COUNTS:
            delays = [generator.choice([0, 0, 0, 1, 2, 6]) for _ in range(17)]
            for pattern in (None, delays):
                got = model.run_program(tables[pipes], state, word, pattern)
                assert got == expected, f"{pipes} pipes, {lights} lights, spot {scene.spot}: " \
                    f"{got:032x} != {expected:032x}"


def test_rtl_accepted_by_tools():
    rtl = os.path.join(REPO, "rtl")
    sources = [os.path.join(rtl, "vle_sched_pkg.sv"), os.path.join(rtl, "vle_sched_rom.sv")]
    with tempfile.TemporaryDirectory() as folder:
        for pipes in PIPE_COUNTS:
            result = subprocess.run(["verilator", "--lint-only", "-Wall", f"-GNUM_PIPES={pipes}",
                                     "--top-module", "vle_sched_rom", "--Mdir", folder] + sources,
                                    capture_output=True, text=True)
            assert result.returncode == 0 and "%Warning" not in result.stderr, result.stderr
            script = f"read_slang {' '.join(sources)} --top vle_sched_rom -G NUM_PIPES={pipes}; " \
                     "hierarchy -top vle_sched_rom; proc; opt"
            result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, cwd=folder)
            assert result.returncode == 0, result.stdout + result.stderr


def test_cases_reproducible():
    committed = os.path.join(REPO, "tests", "cases")
    with tempfile.TemporaryDirectory() as folder:
        for build in gen_cases.CASES:
            build().write(folder)
        names = sorted(entry for entry in os.listdir(folder))
        for name in names:
            comparison = filecmp.dircmp(os.path.join(folder, name), os.path.join(committed, name))
            assert not comparison.left_only and not comparison.right_only, f"{name}: file lists differ"
            for file_name in os.listdir(os.path.join(folder, name)):
                assert filecmp.cmp(os.path.join(folder, name, file_name), os.path.join(committed, name, file_name),
                                   shallow=False), f"{name}/{file_name} differs from a fresh generation"


def test_round_robin_select():
    """eco_a and eco_b issue round robin from the slot after the last issued one, base by fixed priority."""
    assert [seqsim.POLICY[revision] for revision in model.REVISIONS] == ["fixed", "round_robin", "round_robin"]
    table = schedule.read_generated(os.path.join(REPO, "rtl"))[4]
    sequencer = seqsim.Sequencer(table, oplist.POINT, "round_robin", seqsim.uniform(8))
    assert sequencer.last_issued == 7, "reset leaves slot 7 as the last issued"
    for last, ready, expected in ((7, [0, 3, 5], 0), (2, [0, 1, 5], 5), (5, [0, 1, 5], 0), (3, [3], 3),
                                  (6, [3, 6, 7], 7), (3, [1, 3], 1)):
        sequencer.last_issued = last
        assert sequencer.select(ready) == expected, f"last {last}, ready {ready}"
    fixed = seqsim.Sequencer(table, oplist.POINT, "fixed", seqsim.uniform(8))
    fixed.last_issued = 2
    assert fixed.select([0, 5]) == 0

    # the bounds of the specification, section Throughput and latency
    assert seqsim.round_robin_bound(table, oplist.POINT)[0] == 365 + 9 + 7 * 92 == 1018
    assert seqsim.round_robin_bound(table, oplist.UNIFORM)[0] == 394 + 9 + 7 * 100 == 1103
    assert seqsim.starvation_bound(table, oplist.UNIFORM)[0] == 1803
    assert seqsim.latency_bound(table, oplist.UNIFORM, "eco_b") == 1103
    assert seqsim.latency_bound(table, oplist.UNIFORM, "base") == 1803

    # Sustained streams: a ready slot waits at most 7 cycles under round robin, and the uniform program at eight
    # lights reaches 7; fixed priority makes slots wait far longer
    generator = random.Random(11)
    mixed = [generator.randint(0, NUM_LIGHTS) for _ in range(600)]
    for family in oplist.FAMILIES:
        bound = seqsim.latency_bound(table, family, "eco_a")
        for lights_of in (seqsim.uniform(8), lambda vertex: mixed[vertex % len(mixed)]):
            _, run = seqsim.run(table, family, seqsim.POLICY["eco_a"], lights_of, vertices=400)
            assert run.worst_wait <= 7, f"{oplist.FAMILY_NAMES[family]}: a ready slot waited {run.worst_wait}"
            assert max(run.latency) <= bound, f"{oplist.FAMILY_NAMES[family]}: {max(run.latency)} over {bound}"
        _, fixed_run = seqsim.run(table, family, "fixed", seqsim.uniform(8), vertices=400)
        assert fixed_run.worst_wait > 7
    _, run = seqsim.run(table, oplist.UNIFORM, "round_robin", seqsim.uniform(8), vertices=400)
    assert run.worst_wait == 7
    mean, _ = seqsim.run(table, oplist.POINT, "round_robin", seqsim.uniform(8))
    assert mean <= seqsim.LIMIT, f"round robin, eight point lights: {mean:.2f} cycles per vertex"


def test_saturated_flag():
    """eco_b's SATURATED: RCP gives MAX exactly for a zero argument, a set wins over a clear, and the resets."""
    assert fp24.sfu(oplist.RCP, 0) == (fp24.MAX, True)
    assert fp24.sfu(oplist.RCP, 0x008000)[0] == 0x7E8000, "RCP of 2^-126 is 2^126"
    for exponent in range(1, 255):
        fractions = range(0x8000) if exponent == 1 else (0, 1, 0x4000, 0x7FFF)
        for fraction in fractions:
            for sign in (0, 1):
                x = (sign << 23) | (exponent << 15) | fraction
                assert fp24.sfu(oplist.RCP, x)[0] & 0x7FFFFF != fp24.MAX, f"RCP of {x:06x} saturates"

    # vertices: only the reciprocals of enabled lights count, and RSQ of zero does not
    saturating, clean = eco_cases.saturation_scenes()
    vertices = eco_cases.saturation_vertices(random.Random(909))
    for scene, wanted in ((saturating, lambda note: "A's light" in note), (clean, lambda note: False)):
        state = model.EngineState.from_writes(model.scene_writes(scene))
        for word, note in vertices:
            assert model.saturates(state, word) == wanted(note), note

    # the flag of each revision as the host reads it
    for revision in model.REVISIONS:
        flag = model.SaturatedFlag(revision)
        flag.core_edge(saturate=True)
        flag.snapshot()
        assert flag.flags() == (1 << model.FLAG_SATURATED if revision == "eco_b" else 0), revision
    flag = model.SaturatedFlag("eco_b")
    flag.core_edge(saturate=True, clear=True)
    flag.snapshot()
    assert flag.flags() == 4, "a set and a clear in one cycle leave the flag set"
    flag.core_edge(clear=True)
    flag.snapshot()
    assert flag.flags() == 0
    flag.core_edge(saturate=True)
    flag.core_edge()
    flag.snapshot()
    assert flag.flags() == 4, "held"
    flag.core_reset()
    assert flag.flags() == 4, "a core reset leaves the fabric's copy until the next snapshot"
    flag.snapshot()
    assert flag.flags() == 0
    flag.core_edge(saturate=True)
    flag.snapshot()
    flag.fabric_reset()
    assert flag.flags() == 0, "a fabric reset clears the fabric's copy"
    flag.snapshot()
    assert flag.flags() == 4, "and the core kept its flag"

    # the edge at which a vertex alone sets the flag, as the specification states it
    table = schedule.read_generated(os.path.join(REPO, "rtl"))[4]
    assert seqsim.saturation_edge(table, oplist.POINT, 1, 0) == 5 + 61 + 3 == 69
    assert seqsim.saturation_edge(table, oplist.POINT, 1, 1) is None


def test_eco_cases_reproducible():
    committed = os.path.join(REPO, "tests", "cases")
    with tempfile.TemporaryDirectory() as folder:
        eco_cases.write_all(folder, os.path.join(REPO, "rtl"))
        for name in sorted(os.listdir(folder)):
            comparison = filecmp.dircmp(os.path.join(folder, name), os.path.join(committed, name))
            assert not comparison.left_only and not comparison.right_only, f"{name}: file lists differ"
            for file_name in os.listdir(os.path.join(folder, name)):
                assert filecmp.cmp(os.path.join(folder, name, file_name), os.path.join(committed, name, file_name),
                                   shallow=False), f"{name}/{file_name} differs from a fresh generation"


TESTS = [test_invariants, test_corruptions_are_caught, test_generated_files_current, test_rom_decodes_to_program,
         test_program_matches_operation_list, test_rtl_accepted_by_tools, test_cases_reproducible,
         test_round_robin_select, test_saturated_flag, test_eco_cases_reproducible]


def main():
    failed = 0
    for test in TESTS:
        try:
            test()
            print(f"pass {test.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print("all passed" if not failed else f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
