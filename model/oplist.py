"""Operation list of the lighting program, used by the schedule generator and the datapath model."""

from dataclasses import dataclass

NUM_LIGHTS = 8
TAIL = 15

# program families: the uniform program, and the point program without the spot operations
UNIFORM = 0
POINT = 1
FAMILIES = (UNIFORM, POINT)
FAMILY_NAMES = ["uniform", "point"]

# spot operations left out of the point program; its readers of `as` read the attenuation `att` instead
SPOT_VALUES = ("sv0", "svz", "sv1", "sv", "sp0", "cut", "lg", "e", "spw", "as")

# result modes
PLAIN = 0
CLAMP = 1
ZNEG = 2
ZNPOS = 3

# special functions
RCP = 0
RSQ = 1
LOG2 = 2
EXP2 = 3
SPECF = 4
SPECB = 5

FUNC_NAMES = ["RCP", "RSQ", "LOG2", "EXP2", "SPECF", "SPECB"]
MODE_NAMES = ["", "CLAMP", "ZNEG", "ZNPOS"]

# vertex inputs, bank 0 index 0..8
INPUTS = ["Vx", "Vy", "Vz", "Nx", "Ny", "Nz", "Cr", "Cg", "Cb"]

# values computed once a vertex, by operations of program light 0, and read by every light
VERTEX_VALUES = ("half", "Nzh", "Ai_r", "Ai_g", "Ai_b")

# accumulators, one fixed register each
ACCUMULATORS = ["A_r", "A_g", "A_b",
                "Df_r", "Df_g", "Df_b",
                "Db_r", "Db_g", "Db_b",
                "Sf_r", "Sf_g", "Sf_b",
                "Sb_r", "Sb_g", "Sb_b"]

# output order of the color unit: PRIF rgb, Sf rgb, PRIB rgb, Sb rgb
OUTPUTS = ["PRIF_r", "PRIF_g", "PRIF_b",
           "Sf_r", "Sf_g", "Sf_b",
           "PRIB_r", "PRIB_g", "PRIB_b",
           "Sb_r", "Sb_g", "Sb_b"]

# register that holds each output at the end of the program
OUTPUT_HOME = {"PRIF_r": "Df_r", "PRIF_g": "Df_g", "PRIF_b": "Df_b",
               "Sf_r": "Sf_r", "Sf_g": "Sf_g", "Sf_b": "Sf_b",
               "PRIB_r": "Db_r", "PRIB_g": "Db_g", "PRIB_b": "Db_b",
               "Sb_r": "Sb_r", "Sb_g": "Sb_g", "Sb_b": "Sb_b"}

# parameter rows of a light
ROW_POSITION = 0
ROW_SPOT = 1
ROW_COLOR = 2
ROW_BACK = 3

# material rows, held in light 0
ROW_EMISSION = 4
ROW_SCENE = 5

PARAM_WORDS = {
    (0, 0): "Px", (0, 1): "Py", (0, 2): "Pz", (0, 3): "w",
    (0, 4): "k0", (0, 5): "k1", (0, 6): "k2", (0, 7): "spot_exp",
    (1, 0): "Sx", (1, 1): "Sy", (1, 2): "Sz", (1, 3): "cos_cutoff",
    (1, 4): "Acl_r", (1, 5): "Acl_g", (1, 6): "Acl_b",
    (2, 0): "Dcl_r", (2, 1): "Dcl_g", (2, 2): "Dcl_b",
    (2, 3): "SSf_r", (2, 4): "SSf_g", (2, 5): "SSf_b",
    (3, 0): "SSb_r", (3, 1): "SSb_g", (3, 2): "SSb_b",
    (4, 0): "Ef_r", (4, 1): "Ef_g", (4, 2): "Ef_b",
    (4, 3): "Eb_r", (4, 4): "Eb_g", (4, 5): "Eb_b",
    (5, 0): "Acs_r", (5, 1): "Acs_g", (5, 2): "Acs_b",
}


@dataclass(frozen=True)
class Operand:
    """kind: reg (value name), par (light-relative row/word), abs (material row/word) or const."""
    kind: str
    name: str = ""
    row: int = 0
    word: int = 0

    def text(self):
        if self.kind == "reg":
            return self.name
        if self.kind == "const":
            return self.name
        return PARAM_WORDS[(self.row, self.word)]


ZERO = Operand("const", "ZERO")
ONE = Operand("const", "ONE")
TWO = Operand("const", "TWO")


def reg(name):
    return Operand("reg", name)


def par(row, word):
    return Operand("par", row=row, word=word)


def material(row, word):
    return Operand("abs", row=row, word=word)


@dataclass
class Op:
    """One FMA or special operation; dst names the value it produces."""
    dst: str
    unit: str
    light: int
    a: Operand = None
    b: Operand = None
    c: Operand = None
    mode: int = PLAIN
    negp: bool = False
    negc: bool = False
    func: int = 0
    neg: bool = False
    home: str = ""

    def operands(self):
        if self.unit == "fma":
            return [self.a, self.b, self.c]
        return [self.a]

    def reads(self):
        return [operand.name for operand in self.operands() if operand.kind == "reg"]

    def param_row(self):
        rows = {(operand.kind, operand.row) for operand in self.operands() if operand.kind in ("par", "abs")}
        assert len(rows) <= 1
        return rows.pop() if rows else None

    def text(self):
        if self.unit == "sfu":
            sign = "-" if self.neg else ""
            return f"{self.dst} = {FUNC_NAMES[self.func]}({sign}{self.a.text()})"
        product = f"{self.a.text()}*{self.b.text()}"
        if self.negp:
            product = f"-({product})"
        addend = ("-" if self.negc else "") + self.c.text()
        if self.mode in (ZNEG, ZNPOS):
            return f"{self.dst} = {MODE_NAMES[self.mode]}({product}, {addend})"
        body = f"{product} + {addend}"
        if self.mode == CLAMP:
            return f"{self.dst} = CLAMP({body})"
        return f"{self.dst} = {body}"


def fma(dst, a, b, c, mode=PLAIN, negp=False, negc=False):
    return Op(dst=dst, unit="fma", light=0, a=a, b=b, c=c, mode=mode, negp=negp, negc=negc)


def special(dst, func, x, neg=False):
    return Op(dst=dst, unit="sfu", light=0, a=x, func=func, neg=neg)


def light_program(family=UNIFORM):
    """The light program of a family with light-local value names; accumulators read as acc:NAME."""
    ops = uniform_program()
    if family == UNIFORM:
        return ops

    def operand(item):
        if item is not None and item.kind == "reg" and item.name == "as":
            return reg("att")
        return item

    point = []
    for op in ops:
        if op.dst in SPOT_VALUES:
            continue
        op.a = operand(op.a)
        op.b = operand(op.b)
        op.c = operand(op.c)
        point.append(op)
    return point


def uniform_program():
    ops = []

    # vector to the light
    for axis, word in (("x", 0), ("y", 1), ("z", 2)):
        ops.append(fma(f"VP{axis}", par(ROW_POSITION, 3), reg(f"V{axis}"), par(ROW_POSITION, word), negp=True))

    # squared distance and N.VP, chains of three; S.VP takes Sz VPz beside Sx VPx, so that it reads row 1 in two
    # steps
    for prefix, first in (("dd", "VP"), ("nv", "N")):
        previous = ZERO
        for index, axis in enumerate("xyz"):
            name = f"{prefix}{index}" if index < 2 else prefix
            ops.append(fma(name, reg(f"{first}{axis}"), reg(f"VP{axis}"), previous))
            previous = reg(name)
    ops.append(fma("sv0", par(ROW_SPOT, 0), reg("VPx"), ZERO))
    ops.append(fma("svz", par(ROW_SPOT, 2), reg("VPz"), ZERO))
    ops.append(fma("sv1", par(ROW_SPOT, 1), reg("VPy"), reg("sv0")))
    ops.append(fma("sv", reg("svz"), ONE, reg("sv1")))

    # normalize
    ops.append(special("ri", RSQ, reg("dd")))
    ops.append(fma("nl", reg("nv"), reg("ri"), ZERO))
    ops.append(fma("sp0", reg("sv"), reg("ri"), ZERO))
    ops.append(fma("cut", reg("sv"), reg("ri"), par(ROW_SPOT, 3), negp=True, negc=True))

    # half vector h = (VPx, VPy, hz) with hz = d + VPz, taken as (dd1 + zd^2) / 2d with zd = d + VPz, which
    # holds for either sign of VPz and cancels nowhere; |h|^2 = 2 d hz = hh, and N.h = nv1 + (Nz / 2d) hh
    ops.append(fma("zd", reg("dd"), reg("ri"), reg("VPz")))
    ops.append(fma("nzr", reg("Nzh"), reg("ri"), ZERO))
    ops.append(fma("hh", reg("zd"), reg("zd"), reg("dd1")))
    ops.append(special("rh", RSQ, reg("hh")))
    ops.append(fma("nhr", reg("nzr"), reg("hh"), reg("nv1")))
    ops.append(fma("nh", reg("nhr"), reg("rh"), ZERO))

    # attenuation and spot; the attenuation sum k0 + k1 d + k2 dd is taken as dd (k1 ri + k2) + k0, since d = dd ri
    ops.append(fma("kr", par(ROW_POSITION, 5), reg("ri"), par(ROW_POSITION, 6)))
    ops.append(fma("den", reg("dd"), reg("kr"), par(ROW_POSITION, 4)))
    ops.append(special("att", RCP, reg("den")))
    ops.append(special("lg", LOG2, reg("sp0")))
    ops.append(fma("e", par(ROW_POSITION, 7), reg("lg"), ZERO))
    ops.append(special("spw", EXP2, reg("e")))
    ops.append(fma("as", reg("att"), reg("spw"), reg("cut"), mode=ZNEG))

    # specular power and face factors
    ops.append(special("pf", SPECF, reg("nh")))
    ops.append(special("pb", SPECB, reg("nh"), neg=True))
    ops.append(fma("af", reg("as"), reg("nl"), ZERO, mode=CLAMP))
    ops.append(fma("ab", reg("as"), reg("nl"), ZERO, mode=CLAMP, negp=True))
    ops.append(fma("sf", reg("as"), reg("pf"), reg("nl"), mode=ZNPOS))
    ops.append(fma("sb", reg("as"), reg("pb"), reg("nl"), mode=ZNPOS, negc=True))

    # accumulate
    for index, color in enumerate("rgb"):
        ops.append(fma(f"A_{color}", reg("as"), par(ROW_SPOT, 4 + index), reg(f"acc:A_{color}")))
    for index, color in enumerate("rgb"):
        ops.append(fma(f"Df_{color}", reg("af"), par(ROW_COLOR, index), reg(f"acc:Df_{color}")))
    for index, color in enumerate("rgb"):
        ops.append(fma(f"Db_{color}", reg("ab"), par(ROW_COLOR, index), reg(f"acc:Db_{color}")))
    for index, color in enumerate("rgb"):
        ops.append(fma(f"Sf_{color}", reg("sf"), par(ROW_COLOR, 3 + index), reg(f"acc:Sf_{color}")))
    for index, color in enumerate("rgb"):
        ops.append(fma(f"Sb_{color}", reg("sb"), par(ROW_BACK, index), reg(f"acc:Sb_{color}")))
    return ops


def vertex_program():
    """Operations that run once a vertex, as part of program light 0: Nzh = Nz / 2 for the half vector, and the
    global ambient Acs as the start of the ambient accumulator, which light 0 adds to."""
    ops = [special("half", RCP, TWO), fma("Nzh", reg("Nz"), reg("half"), ZERO)]
    for index, color in enumerate("rgb"):
        op = fma(f"Ai_{color}", material(ROW_SCENE, index), ONE, ZERO)
        op.home = f"A_{color}"
        ops.append(op)
    return ops


def value_name(light, name):
    """Global value name: vertex inputs and vertex values keep their names, others carry the light or T."""
    if name in INPUTS or name in VERTEX_VALUES:
        return name
    if light == TAIL:
        return f"T.{name}"
    return f"L{light}.{name}"


def _bind(op, light, accumulator_source):
    """Copy an op of the light program into light `light` with global value names."""
    def operand(item):
        if item.kind != "reg":
            return item
        if item.name.startswith("acc:"):
            return accumulator_source(item.name[4:])
        return reg(value_name(light, item.name))

    bound = Op(dst=value_name(light, op.dst), unit=op.unit, light=light,
               a=operand(op.a), b=operand(op.b) if op.b else None, c=operand(op.c) if op.c else None,
               mode=op.mode, negp=op.negp, negc=op.negc, func=op.func, neg=op.neg, home=op.home)
    if op.dst in ACCUMULATORS:
        bound.home = op.dst
    return bound


def accumulator_value(lights, name):
    """Operand holding accumulator `name` after `lights` lights (ZERO before the first)."""
    if lights == 0:
        return ZERO
    return reg(value_name(lights - 1, name))


def light_ops(light, family=UNIFORM):
    """Operations of program light `light`; light 0 carries the vertex program first, and its ambient accumulator
    starts from the vertex program's Acs."""
    program = (vertex_program() if light == 0 else []) + light_program(family)

    def source(name):
        if light == 0 and name.startswith("A_"):
            return reg(f"Ai_{name[2:]}")
        return accumulator_value(light, name)

    return [_bind(op, light, source) for op in program]


def tail_ops(lights):
    """Tail for `lights` enabled lights; with none it reads ZERO and clears the secondary colors."""
    ops = []

    def accumulator(name):
        return accumulator_value(lights, name)

    # with a light, the ambient accumulator already holds Acs (vertex program); with none, the tail adds it
    if lights == 0:
        for index, color in enumerate("rgb"):
            op = fma(f"T.u_{color}", accumulator(f"A_{color}"), ONE, material(ROW_SCENE, index))
            op.home = f"A_{color}"
            ops.append(op)
    for index, color in enumerate("rgb"):
        ambient = reg(f"T.u_{color}") if lights == 0 else accumulator(f"A_{color}")
        op = fma(f"T.pf_{color}", accumulator(f"Df_{color}"), ONE, ambient)
        op.home = f"Df_{color}"
        ops.append(op)
        op = fma(f"T.pb_{color}", accumulator(f"Db_{color}"), ONE, ambient)
        op.home = f"Db_{color}"
        ops.append(op)
    for index, color in enumerate("rgb"):
        op = fma(f"T.PRIF_{color}", reg(f"C{color}"), reg(f"T.pf_{color}"), material(ROW_EMISSION, index))
        op.home = f"Df_{color}"
        ops.append(op)
        op = fma(f"T.PRIB_{color}", reg(f"C{color}"), reg(f"T.pb_{color}"), material(ROW_EMISSION, 3 + index))
        op.home = f"Db_{color}"
        ops.append(op)
    if lights == 0:
        for name in ("Sf", "Sb"):
            for color in "rgb":
                op = fma(f"T.{name}_{color}", ZERO, ZERO, ZERO)
                op.home = f"{name}_{color}"
                ops.append(op)
    for op in ops:
        op.light = TAIL
    return ops


def output_values(lights):
    """Value names of the twelve outputs for a program with `lights` lights."""
    names = []
    for output in OUTPUTS:
        if output.startswith("PRI"):
            names.append(f"T.{output}")
        elif lights == 0:
            names.append(f"T.{output}")
        else:
            names.append(value_name(lights - 1, output))
    return names


def main_ops(family=UNIFORM):
    ops = []
    for light in range(NUM_LIGHTS):
        ops.extend(light_ops(light, family))
    ops.extend(tail_ops(NUM_LIGHTS))
    return ops


if __name__ == "__main__":
    for family in FAMILIES:
        program = light_program(family)
        fma_count = sum(1 for op in program if op.unit == "fma")
        print(f"{FAMILY_NAMES[family]} light program: {fma_count} FMA, {len(program) - fma_count} special")
        for op in program:
            print("  " + op.text())
    print("tail:")
    for op in tail_ops(NUM_LIGHTS):
        print("  " + op.text())
