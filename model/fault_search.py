"""One-bit faults of the FMA pipe and the EXP2 offset, and the ROM run with one of them in place."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp24
import oplist
import schedule
import sfu_tables
import vle_model as model

PIPES = 4
FAULT_PIPE = 3

_tables = {}


def table():
    if not _tables:
        _tables.update(schedule.read_generated(os.path.join(model.REPO, "rtl")))
    return _tables[PIPES]


# FMA window: the product's lowest bit sits at window position 1, and the addend's lowest bit at 35 - shift

def alignment(a, b, c, mode):
    """(shift, addend used, addend dominant) as the pipe's first stage forms them."""
    use_addend = mode in (fp24.PLAIN, fp24.CLAMP) and not fp24.is_zero(c)
    product_zero = fp24.is_zero(a) or fp24.is_zero(b)
    shift = ((a >> 15) & 0xFF) + ((b >> 15) & 0xFF) - ((c >> 15) & 0xFF) - 108
    return shift, use_addend, use_addend and (product_zero or shift < 0)


def trailing_zeros(value):
    return (value & -value).bit_length() - 1


def terms(a, b, c, mode, negp, negc, addend=None):
    """Signed (sign, magnitude, scale) terms of the sum; `addend` replaces the addend's (magnitude, scale)."""
    found = []
    if not (fp24.is_zero(a) or fp24.is_zero(b)):
        sign = ((a >> 23) ^ (b >> 23) ^ int(negp)) & 1
        scale = ((a >> 15) & 0xFF) + ((b >> 15) & 0xFF) - 284
        found.append((sign, fp24.significand(a) * fp24.significand(b), scale))
    if mode in (fp24.PLAIN, fp24.CLAMP) and not fp24.is_zero(c):
        magnitude, scale = addend or (fp24.significand(c), ((c >> 15) & 0xFF) - 142)
        found.append((((c >> 23) ^ int(negc)) & 1, magnitude, scale))
    return found


def exact_sum(found):
    low = min(scale for _, _, scale in found)
    return sum((-1 if sign else 1) * (magnitude << (scale - low)) for sign, magnitude, scale in found), low


def sticky_lost(a, b, c, mode=fp24.PLAIN, negp=False, negc=False):
    """The addend's sticky bit is set only when shift >= trailing zeros + 51, not + 35.

    Between the two the addend bits below the window are dropped, so the sum is rounded with the addend cut off.
    """
    shift, use_addend, dominant = alignment(a, b, c, mode)
    trailing = trailing_zeros(fp24.significand(c))
    if not use_addend or dominant or not trailing + 35 <= shift < trailing + 51:
        return fp24.fma(a, b, c, mode, negp, negc)
    kept = 0 if shift >= 64 else fp24.significand(c) >> (shift - 34)
    total, low = exact_sum(terms(a, b, c, mode, negp, negc, (kept, ((c >> 15) & 0xFF) - 142 + shift - 34)))
    if total == 0:
        return 0
    result = fp24.round_pack(int(total < 0), abs(total), low)
    if mode == fp24.CLAMP and result >> 23:
        return 0
    return result


def tie_addend(a, b):
    """A positive addend c with which a * b + c lies just above a rounding tie, the part above the tie being
    a single bit that falls below the window, or None.

    The pipe then rounds up only through the addend's sticky bit, and without it the tie goes to the even value
    below. The addend's lowest bit sits at window position 0, so shift is exactly trailing zeros + 35.
    """
    window = (fp24.significand(a) * fp24.significand(b)) << 1
    top = window.bit_length() - 1
    round_position = top - 16
    low = window & ((1 << (round_position + 1)) - 1)
    kept = ((1 << round_position) - low) % (1 << (round_position + 1))
    if kept >= 1 << 16 or (window + kept).bit_length() != top + 1 or ((window + kept) >> (round_position + 1)) & 1:
        return None
    scale = ((a >> 15) & 0xFF) + ((b >> 15) & 0xFF) - 285
    return fp24.round_pack(0, kept + 1, scale)


def overflow_inverted(a, b, c, mode=fp24.PLAIN, negp=False, negc=False):
    """For a window exponent of 254 to 317 the overflow flag is set when the result fits and clear when it doesn't.

    A result that fits then saturates to MAX, and one that overflows keeps its exponent's low 8 bits.
    """
    result = fp24.fma(a, b, c, mode, negp, negc)
    _, _, dominant = alignment(a, b, c, mode)
    base = ((c >> 15) & 0xFF) if dominant else ((a >> 15) & 0xFF) + ((b >> 15) & 0xFF) - 108
    if not 254 <= base <= 317 or result == 0:
        return result
    total, low = exact_sum(terms(a, b, c, mode, negp, negc))
    value = abs(total)
    shift = value.bit_length() - 16
    exponent = low + shift + 15 + 127
    sign = int(total < 0)
    if exponent <= 254:
        return (sign << 23) | fp24.MAX
    kept = value >> shift if shift > 0 else value << -shift
    rest = value & ((1 << shift) - 1) if shift > 0 else 0
    half = 1 << (shift - 1) if shift > 0 else 1
    if rest > half or (rest == half and kept & 1):
        kept += 1
    if kept == 1 << 16:
        kept >>= 1
        exponent += 1
    return (sign << 23) | ((exponent & 0xFF) << 15) | (kept & 0x7FFF)


# EXP2 offset faults; RCP, RSQ and LOG2 take their offset from the fraction and are not affected

def exp2_offset(change):
    def special(func, x):
        if func != fp24.EXP2:
            return fp24.sfu(func, x)[0]
        sign, exponent, _ = fp24.fields(x)
        if exponent >= 134:
            return 0 if sign else fp24.MAX
        fixed = fp24.exp2_fixed(x)
        integer = fixed >> 18
        if integer < -126:
            return 0
        c0, c1, c2 = sfu_tables.TABLES[sfu_tables.EXP2_TABLE][(fixed >> 12) & 0x3F]
        value = sfu_tables.interpolate(c0, c1, c2, change(fixed & 0xFFF))
        return fp24.round_pack(0, value, integer + 1 - 24)
    return special


# name: (label, FMA model on FAULT_PIPE, special-function model)
FAULTS = {
    "fma_sticky": ("pipe 3 addend sticky bit from trailing zeros + 51", sticky_lost, None),
    "fma_overflow": ("pipe 3 overflow flag inverted", overflow_inverted, None),
    "exp2_offset_bit0": ("EXP2 offset bit 0 cleared", None, exp2_offset(lambda t: t & ~1)),
    "exp2_offset_bit2": ("EXP2 offset bit 2 inverted", None, exp2_offset(lambda t: t ^ 4)),
}


def run(state, word, fault=None):
    """Color word of the decoded ROM's program for one vertex, as vle_model.run_program with no delays.

    `fault` names an entry of FAULTS; its FMA model replaces the result of every operation on FAULT_PIPE, and its
    special model that of every special-function operation.
    """
    fma_fault, sfu_fault = (None, None) if fault is None else FAULTS[fault][1:]
    rom = table()
    inputs, alpha = model.vertex_inputs(word)
    registers = {(0, index): inputs[name] for index, name in enumerate(oplist.INPUTS)}
    physical = state.physical_lights()
    lights = len(physical)
    steps = rom["steps"]
    family = state.family()
    pc = rom["tail_start"][(family, 0)] if lights == 0 else rom["main_start"][family]
    pending = []
    cycle = 0
    while True:
        step = steps[pc]
        cycle += step["distance"]
        for entry in sorted(entry for entry in pending if entry[0] <= cycle + 1):
            registers[entry[1]] = entry[2]
        pending = [entry for entry in pending if entry[0] > cycle + 1]

        ports = [registers.get(port) if port is not None else None for port in step["ports"]]
        if step["abs_row"]:
            row_values = state.param[0][step["row"]]
        elif step["ren"]:
            light = step["light"]
            row_values = state.param[physical[light] if light < lights else light][step["row"]]
        else:
            row_values = [None] * 8

        def source(code):
            if code < 8:
                return ports[code]
            if code < 16:
                return row_values[code - 8]
            return [0, fp24.ONE, 0x400000][code - 16]

        for pipe, op in enumerate(step["fma"]):
            if not op["valid"] or (op["tag"] != oplist.TAIL and op["tag"] >= lights):
                continue
            unit = fma_fault if fma_fault is not None and pipe == FAULT_PIPE else fp24.fma
            result = unit(source(op["src_a"]), source(op["src_b"]), source(op["src_c"]), op["mode"],
                          bool(op["negp"]), bool(op["negc"]))
            pending.append((cycle + model.FMA_WRITE, (2 + pipe, op["dst"]), result))
        op = step["sfu"]
        if op["valid"] and (op["tag"] == oplist.TAIL or op["tag"] < lights):
            x = source(op["src"])
            if op["neg"]:
                x = fp24.negate(x)
            if op["func"] == oplist.SPECF:
                result = fp24.spec_lookup(state.spec_front, x)
            elif op["func"] == oplist.SPECB:
                result = fp24.spec_lookup(state.spec_back, x)
            elif sfu_fault is not None:
                result = sfu_fault(op["func"], x)
            else:
                result = fp24.sfu(op["func"], x)[0]
            pending.append((cycle + model.SFU_WRITE, (1, op["dst"]), result))

        if 0 < lights < oplist.NUM_LIGHTS and pc == rom["brk_pc"][(family, lights)]:
            pc = rom["tail_start"][(family, lights)]
        elif step["last"]:
            break
        else:
            pc += 1
    for entry in sorted(pending):
        registers[entry[1]] = entry[2]
    outputs = []
    for index in range(len(oplist.OUTPUTS)):
        place = rom["out_reg"][index]
        outputs.append(registers[(place >> 4, place & 15)])
    return model.color_word(outputs, alpha, state.two_sided)


def values(state, word, fault=None):
    """Every value of the operation list for one vertex, with the special model of `fault` when it has one."""
    special = None if fault is None else FAULTS[fault][2]
    found, _ = model.vertex_inputs(word)
    physical = state.physical_lights()
    for program_light, light in enumerate(physical):
        for op in oplist.light_ops(program_light, state.family()):
            if special is not None and op.unit != "fma" and op.func not in (oplist.SPECF, oplist.SPECB):
                x = model.CONSTANTS[op.a.name] if op.a.kind == "const" else found[op.a.name]
                found[op.dst] = special(op.func, fp24.negate(x) if op.neg else x)
            else:
                found[op.dst] = model.execute(op, found, state, light, [])
    for op in oplist.tail_ops(len(physical)):
        found[op.dst] = model.execute(op, found, state, 0, [])
    return found


def primary_colors(state, found, channel, level):
    """Front and back primary unorm8 values of one color channel for a vertex color of `level` in it."""
    color = "rgb"[channel]
    trial = dict(found)
    trial[f"C{color}"] = fp24.from_unorm8(level)
    levels = []
    for op in oplist.tail_ops(len(state.physical_lights())):
        if op.dst == f"T.PRIF_{color}" or (op.dst == f"T.PRIB_{color}" and state.two_sided):
            levels.append(fp24.to_unorm8(model.execute(op, trial, state, 0, [])))
    return levels


def boundary_levels(state, word, fault):
    """(channel, level) pairs of the vertex color at which a primary color shows the special-function fault.

    The fault moves a light's contribution by about one ulp, so it changes an 8-bit color only where the primary
    color sits on a rounding boundary. The vertex color scales the primary color and nothing else, so each level
    of each channel is tried, through the tail alone.
    """
    good = values(state, word)
    bad = values(state, word, fault)
    found = []
    for channel in range(3):
        if all(good[f"T.{name}_{'rgb'[channel]}"] == bad[f"T.{name}_{'rgb'[channel]}"] for name in ("pf", "pb")):
            continue
        for level in range(256):
            if primary_colors(state, good, channel, level) != primary_colors(state, bad, channel, level):
                found.append((channel, level))
    return found


CHANNEL_NAMES = [f"{color} {face}" for face in ("front primary", "front secondary", "back primary",
                                                "back secondary") for color in ("red", "green", "blue", "alpha")]


def difference(state, word, fault):
    """None when the fault leaves the color word alone, else the first changed channel and its two values."""
    good = model.light_vertex(state, word)
    assert run(state, word) == good, "the ROM run and the operation list disagree"
    bad = run(state, word, fault)
    if bad == good:
        return None
    channels = model.color_channels(good)
    faulty = model.color_channels(bad)
    index = next(index for index in range(16) if channels[index] != faulty[index])
    return f"{CHANNEL_NAMES[index]} {channels[index]}, {faulty[index]} with the fault"
