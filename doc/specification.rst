Wickenburg-VLE specification
============================

The vertex lighting engine ``vle`` computes OpenGL SC fixed-function lighting for a display GPU. It takes
eye-space vertices from the transform stage, lights each one with up to eight point, directional or spot lights,
and hands front and back primary and secondary colors to primitive assembly in the order the vertices came. It is
one flat block in ASAP7, with about 78,500 placed cells and 14 SRAM macros, running at 900 MHz on ``core_clk``.
The host loads light and material state over an AHB-Lite slave on ``hclk`` at 400 MHz, asynchronous to the core.

Inside, every value is a 24-bit float. Eight vertex slots step through a fixed schedule of operations, and an
issue select picks one ready slot each cycle and sends its step to the four fused multiply-add pipes and the
special-function unit. Interleaving eight vertices hides the pipe latencies and keeps the pipes busy without any
dependence checking in hardware. All per-draw state exists in two versions. The host prepares the next draw while
the current one is being lit, and the version changes at the draw boundary without draining the engine.

The ports, the register map and the host's view of versions and resets are given in the interface document.
The design has three revisions. The base revision is the frozen RTL, eco_a adds round-robin issue to it, and eco_b
adds a sticky flag for saturated attenuation reciprocals on top of eco_a (section Revisions). Everything below
holds for all three unless a revision is named.

Lighting
--------

We compute the OpenGL SC lighting equation with the local viewer off, which puts the eye vector at (0, 0, 1) in eye
space. Color material is on for ambient and diffuse, and the vertex color C serves as both the ambient and the
diffuse material color. Separate specular color is on, and the specular term goes to the secondary color. For the
front face and lights i = 0 to n - 1 the colors are

.. math::

   \mathit{primary} = E_f + C \left( A_{cs} + \sum_i a_i \left( A_{cl,i} + \max(N \cdot L_i, 0) D_{cl,i} \right) \right)

   \mathit{secondary} = \sum_i a_i \, [N \cdot L_i > 0] \, s_f(N \cdot H_i) \, SS_{f,i}

where a_i is attenuation times spot factor, L_i the unit vector from the vertex toward the light, H_i the unit
half vector between L_i and the eye vector, and s_f the front specular power read from the front table. The
bracket is 1 when N·L_i is positive and 0 otherwise. The back
face uses -N, the back emission E_b, the back specular product SS_b and the back table. When two-sided lighting is
off, the output unit sends the front colors in place of the back ones, and the back program still runs. Alpha
is the vertex alpha on both primary colors and 0 on both secondary colors.

Light types
~~~~~~~~~~~

Every light of a vertex runs the same program, and its parameters set its type. There are two programs. The
uniform program handles all three types. The point program leaves out the spot factor and serves point and
directional lights only, with fewer steps. The SPOT bit of the vertex's version selects the uniform program, and
the host sets it for every draw that has a spot light among its enabled lights. With SPOT clear a spot light is
lit as a point light.

===========  =====  ===================  ===========  =============  ==========  =========
Light type   w      S                    cos cutoff   spot exponent  k0, k1, k2  SPOT
===========  =====  ===================  ===========  =============  ==========  =========
point        1      (0, 0, 0)            -2           0              any         0 or 1
directional  0      (0, 0, 0)            -2           0              1, 0, 0     0 or 1
spot         1      unit spot direction  cos(cutoff)  0 to 128       any         1
===========  =====  ===================  ===========  =============  ==========  =========

A directional light stores the unit direction toward the light as P. With w = 0 the vector VP is P itself, its
squared length is 1, and the attenuation is 1/(k0 + k1 + k2) = 1. The point program ignores S, the cutoff and the
spot exponent. The uniform program reads them, and for a point or directional light S = 0 makes the cutoff test see
0 - (-2) = 2 and pass, while the spot factor is 2^(0 × log2 0) = 2^0 = 1 because a product with a zero operand is
exactly zero. For a spot light the uniform program takes the logarithm of the magnitude of S·L, which is minus the
spot cosine S·(-L). A spot cutoff is at most 90 degrees, so inside the cone the spot cosine is not negative and that
magnitude is the cosine itself. Outside the cone the result is discarded by the cutoff test.

FP24 format
~~~~~~~~~~~

An FP24 value has a sign in bit 23, an 8-bit exponent with bias 127 in bits 22:15 and a 15-bit fraction in bits
14:0. Exponent 0 is zero, and every zero is +0. Exponent 255 is never produced, and there are no infinities and no
NaN. The largest magnitude is MAX = 0x7F7FFF, about 3.4 × 10^38. One ulp at 1.0 is 2^-15. The fixed-point study
in the reference paper, section 2.2, found 14 fraction bits enough for 8-bit color, and the fifteenth bit covers
the longer multiply-add chains of eight lights.

Conversions
~~~~~~~~~~~

FP32 values from the vertex link and from the host's parameter writes are converted as follows. NaN becomes +0,
plus and minus infinity become plus and minus MAX, and zeros and denormals become +0. A normal value has its
23-bit fraction rounded to 15 bits, to nearest even. A carry out of the fraction increments the exponent, and an
exponent of 255 after rounding gives MAX with the value's sign.

An 8-bit color channel c becomes the 1.16 fixed value v = ((c << 8) | c) + (c >> 7), so 0 gives 0, 255 gives 1.0
and 128 gives 0x8081 / 2^16. Below 1.0 the value has at most 16 significant bits, and its conversion to FP24 is
exact. Alpha is not converted and travels beside the slot.

An output channel x becomes an 8-bit value as follows. Zero and negative values give 0, and values of 1.0 or more
give 255. Otherwise f = floor(x × 2^16) and the result is (f × 255 + 32768) >> 16. For example 0.5 gives 128.

Fused multiply-add
~~~~~~~~~~~~~~~~~~

Each FMA operation computes r = sa·a·b + sc·c, where sa and sc are -1 when the operation's negp and negc flags are
set and 1 otherwise. The exact result is rounded once to 16 significant bits, to nearest even, with an unbounded
exponent range. A result whose biased exponent is then below 1 is flushed to +0, and one above 254 saturates to
MAX with its sign, so a value that rounds up to 2^-126 is kept. A zero operand a or b makes the product exactly
zero, an exact zero result is +0, and the negation of a zero stays +0. A 2-bit result mode then applies.

=====  =======  ===========================================================  ==================================
Mode   Name     Result                                                       Used for
=====  =======  ===========================================================  ==================================
0      PLAIN    r                                                            most operations
1      CLAMP    r, or +0 when r is negative                                  max(N·L, 0) on each face
2      ZNEG     +0 when sc·c < 0, otherwise round(sa·a·b), c not added       spot cutoff
3      ZNPOS    +0 when sc·c ≤ 0, otherwise round(sa·a·b), c not added       specular switch on N·L
=====  =======  ===========================================================  ==================================

A zero addend counts as 0 in the select modes, so ZNEG keeps the product and ZNPOS gives +0 for it. CLAMP turns any
negative result, -MAX included, into +0. The pipe has four stages after its input register: partial products and
addend alignment, the addition, normalization, and rounding with the result mode.

The two select modes give the datapath its only compares. ZNEG zeroes the light outside the spot cone, and ZNPOS
zeroes the specular term of a face whose N·L is zero or negative. Without them a spot light with a 30 degree
cutoff would light a vertex 40 degrees off its axis, and a face turned away from the light would show a highlight.

Special functions
~~~~~~~~~~~~~~~~~

The special-function unit computes RCP, RSQ, LOG2 and EXP2 of its input x, taken after the operation's negate
flag, with s, e and f the sign, exponent and fraction of x. Each function reads one of five tables of 64 segments
and interpolates a quadratic in integer arithmetic. For RCP, RSQ and LOG2 the segment is i = f[14:9] and the
offset within it is the 12-bit t = f[8:0] × 8. With floor shifts throughout,

.. code-block:: text

   T2 = ((t >> 2) * (t >> 2)) >> 10
   Y  = (c0 * 2^14 + c1 * t * 2^5 + c2 * T2 * 2^3) >> 12

so Y approximates g(u) × 2^24 at u = (i + t/4096) / 64. The coefficients are c0 unsigned in 22 bits, c1 signed in
15 bits and c2 signed in 12 bits.

=====  ===========================  ==========================================
Table  g(u)                         Used by
=====  ===========================  ==========================================
0      1 / (1 + u)                  RCP
1      1 / sqrt(1 + u)              RSQ, e odd
2      1 / sqrt(2 (1 + u))          RSQ, e even
3      log2(1 + u)                  LOG2
4      2^(u - 1)                    EXP2
=====  ===========================  ==========================================

The table generator fits each segment in exact rational arithmetic. It takes c2 from the quadratic through 0.067,
0.5 and 0.933 of the segment, c1 from the line through 0.146 and 0.854 of the remainder, and c0 as the midpoint of
the remaining error's extremes at those five points. Segment 0 of LOG2 has c0 = 0, which makes log2(1) zero. The
generator checks that 0 < Y < 2^25 in every table, and that 0 ≤ Y < 2^24 for LOG2.

The result is M × 2^(B - 24) with the sign given below, rounded as an FMA result is.

=====  ============================================================  ==========  ======================
Func   M and B                                                       Sign        Special cases
=====  ============================================================  ==========  ======================
RCP    M = Y, B = 127 - e                                            s           x = 0 gives MAX
RSQ    M = Y, B = floor((128 - e) / 2)                               0           x = 0 gives MAX
LOG2   e ≥ 127: M = (e - 127) × 2^24 + Y.                            1 when      x = 0 gives -MAX,
       e < 127: M = (126 - e) × 2^24 + (2^24 - 1 - Y). B = 0         e < 127     x = 1 gives +0
EXP2   X = floor(x × 2^18) exactly, I = X >> 18, i = X[17:12],       0           x ≥ 128 gives MAX,
       t = X[11:0], M = Y, B = I + 1                                             x < -126 gives +0
=====  ============================================================  ==========  ======================

For a negative LOG2 the fraction part is complemented rather than negated, which costs 2^-24. RCP and RSQ return
MAX only for a zero input, because an FP24 input cannot make them overflow. In base and eco_a the unit's saturate
output reports either of them at its result stage and nothing reads it. In eco_b it reports RCP alone, from the
input register, and sets the SATURATED flag (section Saturation flag).

The worst errors against double precision, over every fraction at each exponent that the unit accuracy test
sweeps, are 0.536 ulp for RCP, 0.542 ulp for RSQ and 0.673 ulp for EXP2, and 5.6 × 10^-7 absolute for LOG2
beyond the rounding of its result. The limits are 2 ulp, and 2^-14 absolute for LOG2. The unit has six stages
after its input register: decode with the EXP2 fixed-point conversion, table read and T2, partial products, sum,
normalization, and rounding with the special cases.

Specular lookup
~~~~~~~~~~~~~~~

The lookup reads the table of its face and of the slot's version. Its input x is clamped to a 16-bit fraction f,
with x ≤ 0 giving 0 and x ≥ 1 giving 0xFFFF, and otherwise f = floor(x × 2^16). Bits 15:8 of f select the entry
and bits 7:0 interpolate within it, y = value + ((slope × f[7:0]) >> 8) with an arithmetic shift that rounds
toward minus infinity. The result is clamped to 0 to 0xFFFF and converted exactly to FP24 as y × 2^-15, with
y = 0 giving +0. The entry format and the rule by which the host fills the tables are in the interface, section
Specular tables.

In the issue pipeline the lookup's input register is loaded at the end of t+2. The RAM's enable and address leave
flops in t+4, the RAM output is registered in t+5, t+6 multiplies slope by the 8-bit fraction, t+7 adds and
clamps, and t+8 converts and loads the result register, six cycles after the input register like the special
unit.

Operation list
~~~~~~~~~~~~~~

The uniform program of one light is below, 44 multiply-adds and 7 special operations, in order of dependence. V is
the vertex position, N the normal, C the vertex color, and names in the right column come from the light's
parameter rows. An operation marked neg negates the product, and -c negates the addend. The sums of three products
for dd and nv are chains of multiply-adds in the order written, the first with a +0 addend, and the accumulators
take the program lights in ascending order.

.. code-block:: text

   VPx = -(w * Vx) + Px           likewise VPy, VPz     vector toward the light
   dd  = VPx * VPx + VPy * VPy + VPz * VPz              squared distance, 3 FMA, dd1 after two
   nv  = Nx * VPx + Ny * VPy + Nz * VPz                 N.VP, 3 FMA, nv1 after two
   sv0 = Sx * VPx                                        S.VP in 4 FMA:
   svz = Sz * VPz                                          beside sv0
   sv1 = Sy * VPy + sv0
   sv  = svz * 1 + sv1
   ri  = RSQ(dd)
   nl  = nv * ri                                         N.L
   sp0 = sv * ri                                         S.L
   cut = -(sv * ri) - cos_cutoff                         S.(-L) - cos cutoff
   zd  = dd * ri + VPz                                   d + VPz
   nzr = Nzh * ri                                        Nz / 2d
   hh  = zd * zd + dd1                                   |h|^2 = 2 d hz
   rh  = RSQ(hh)
   nhr = nzr * hh + nv1                                  N.h
   nh  = nhr * rh                                        N.H
   kr  = k1 * ri + k2
   den = dd * kr + k0                                    k0 + k1 d + k2 d^2
   att = RCP(den)
   lg  = LOG2(sp0)                                       log2 |S.L|
   e   = spot_exp * lg
   spw = EXP2(e)                                         spot factor
   as  = ZNEG(att * spw, cut)                            zero outside the cone
   pf  = SPECF(nh)
   pb  = SPECB(-nh)
   af  = CLAMP(as * nl)
   ab  = CLAMP(-(as * nl))
   sf  = ZNPOS(as * pf, nl)
   sb  = ZNPOS(as * pb, -nl)
   A   = as * Acl + A                                    r, g, b
   Df  = af * Dcl + Df                                   r, g, b
   Db  = ab * Dcl + Db                                   r, g, b
   Sf  = sf * SSf + Sf                                   r, g, b
   Sb  = sb * SSb + Sb                                   r, g, b

The half vector is taken as h = VP + d e = (VPx, VPy, hz) with hz = d + VPz, which points along L + e. Forming hz
as that sum would subtract two nearly equal values when the light is nearly behind the vertex (VPz near -d), and
the rounding of d would swamp the result. Because hz (d - VPz) = dd1 and hz + (d - VPz) = 2d, hz also equals
(dd1 + hz^2) / 2d, and the list evaluates that form with zd = d + VPz computed in one rounding. Where zd is poorly
known it is small next to the root of dd1, so its error enters only squared and the sum never cancels. hh is then
2 d hz, the squared length of h, and N.h = nv1 + Nz hz = nv1 + (Nz / 2d) hh. The distance d = dd ri appears only
inside zd and inside the attenuation sum, which is taken as dd (k1 ri + k2) + k0. S.VP takes Sz VPz beside Sx VPx,
so that its chain reads row 1 in two steps.

A vertex program of five operations belongs to program light 0 and runs once a vertex, ahead of the lights. It
forms Nz / 2 for nzr, and it starts the ambient accumulator A at the global ambient Acs from the material row, so
that light 0 adds its ambient term to Acs:

.. code-block:: text

   half = RCP(2)                                         exactly 0.5
   Nzh  = Nz * half
   A    = Acs * 1 + 0                                    r, g, b

The point program leaves out the spot operations, the four multiply-adds of S.VP and those of sp0, cut, e and as,
with LOG2 and EXP2, and reads att wherever the uniform program reads as. It has 36 multiply-adds and 5 special
operations a light.

The other twelve accumulators, Df, Db, Sf and Sb, start at zero with the first light. After the last light a tail
of 12 multiply-adds forms the primary colors, with Ef and Eb read from the material rows.

.. code-block:: text

   pf   = Df * 1 + A                                     r, g, b
   pb   = Db * 1 + A                                     r, g, b
   PRIF = C * pf + Ef                                    r, g, b
   PRIB = C * pb + Eb                                    r, g, b

The output unit converts PRIF, Sf, PRIB and Sb to 8-bit channels. With no light enabled, no program light runs,
and a copy of the tail forms u = 0 * 1 + Acs and reads u in place of A and zero in place of Df and Db, and writes
zero into Sf and Sb, so the primary colors are emission plus global ambient times the vertex color, and the
secondary colors are 0.

Accuracy
~~~~~~~~

The model compares the bit-exact FP24 evaluation against the same lighting equations evaluated separately in
double precision. Each row below covers 60 random scenes of one to eight mixed lights with 50 random vertices
each. The error is the difference of an RGB channel in 8-bit steps, and Exact is the share of channels without
error. Highlight rows put the normal within about 9 degrees of a light's half vector, where the specular term
peaks. Vertices within 2^-12 of a switch point (N·L = 0 or the edge of a spot cone) are left out, a few in each
row, because there a rounding difference flips the switch itself, which is not an arithmetic error.

=================================  =========  ========  =====  ======  =====
Shininess and spot exponents       Normals    Channels  Worst  Mean    Exact
=================================  =========  ========  =====  ======  =====
0 to 16                            random     35,976    1      0.0011  99.9%
0 to 16                            highlight  35,964    1      0.0016  99.8%
0 to 50                            random     35,964    1      0.0012  99.9%
0 to 50                            highlight  35,940    1      0.0104  99.0%
0 to 128                           random     35,916    1      0.0026  99.7%
0 to 128                           highlight  35,976    3      0.0374  96.4%
128 everywhere                     random     35,952    3      0.0057  99.5%
128 everywhere                     highlight  35,964    4      0.1018  91.5%
=================================  =========  ========  =====  ======  =====

The rows run the uniform program (run hv-2). The point program, on the same scenes with the spot lights lit as
point lights, has the same worst error in every row. The reference paper, section 3.4, found a maximum error of one
step for exponents below 50 in its 16-bit fixed-point datapath, growing to 6 at exponent 128, and traced the growth
to the power function. The FP24 datapath stays within those figures, one step up to exponent 50 and 6 at 128 near a
highlight. The double-precision side converts with round(x × 255), and the table includes the small difference
between the two conversions.

In these scenes a specular product (light specular times material specular) stays below 0.6. The table's linear
interpolation error scales with the product, and with a product of 1 it is up to 1.1 steps at exponent 50 and 6.2
at exponent 128 near N·H = 0.998 (run fn-8). A channel whose specular product is from 0.6 up to 1 stays within 2
steps up to exponent 50 and 7 at 128.

A light nearly behind the vertex makes N·H depend on the short vector L + e, which the operation list forms
without cancellation (section Operation list). The testbench's numeric run also lights such vertices, with the
light 0.05 to 4.5 degrees off the view axis and normals at and near H and -H, at shininess 16, 50 and 128, and holds
every channel to the figures above against double precision.

Units
-----

====================  ========================  ================================================================
Unit                  Module                    Function
====================  ========================  ================================================================
input FIFO            ``vle_in_fifo``           64 vertices with their version bit, on four 64x64 macros
input conversion      ``vle_in_conv``           FP32 and RGBA8 to FP24, loads a free slot, 2 cycles
microsequencer        ``vle_seq``               eight slots, program counters, readiness, allocation, retirement
issue select          ``vle_issue``             one ready slot a cycle, fixed priority with slot 0 highest (base),
                                                round robin from the last issued slot (eco_a, eco_b)
register file         ``vle_orf``               per-slot registers banked by writer, eight read ports, bypass
FMA pipes             ``vle_fma``               ``NUM_PIPES`` fused multiply-add pipes, 4 cycles
special unit          ``vle_sfu``               RCP, RSQ, LOG2, EXP2, 6 cycles
specular lookup       ``vle_spec``              front and back tables, interpolation, 6 cycles
output unit           ``vle_out``               clamp, 8-bit conversion, packing, two-sided choice, 2 cycles
output FIFO           ``vle_out_fifo``          64 color words on two 64x64 macros
AHB-Lite slave        ``vle_ahb``               registers, parameter writes, command channel, status snapshot
schedule              ``vle_sched_rom``         the generated step table
====================  ========================  ================================================================

Wrappers hold every cell that is not plain logic: ``vle_param_ram``, ``vle_spec_ram``, ``vle_fifo_ram``,
``vle_clock_gate``, ``vle_sync`` and ``vle_reset_sync``.

Schedule
--------

The schedule holds two straight-line programs for eight lights, one for each program family, each generated from its
operation list together with the tail. Both sit in one step table, and a slot takes the family of its version's SPOT
bit when it loads and starts at that family's first step. At four pipes the point program places every light from
one fixed pattern (section Throughput and latency), and the uniform program starts from list scheduling, whose steps
are then placed again window by window, each window of consecutive steps in one step fewer where the z3 solver finds
such a placement with no operation issued later than before. The first 32 steps, where lights 0 to 2 overlap, are
then placed again as one block in two steps fewer, each at most 5 cycles after the one before, with light 0 done
by step 18 and cycle 78 and light 1 by step 28 and cycle 124, so that slots with one and two lights leave for their
tail copies early. The placement is stored with the generator, and its registers are fitted into the point
program's banks. At three, five and six pipes both programs come from list scheduling. The register banks are sized
for the larger of the two. Each step holds at most ``NUM_PIPES`` multiply-adds, one special operation, eight
distinct register reads and one parameter row. A step also carries the least number of cycles since the slot's
previous step, from 1 to 7. That distance covers every producer of the step's operands. A step that issues later
than its distance cannot break a dependence, and the hardware needs no scoreboard.

Each operation carries the program light it belongs to, or the tail. With n enabled lights, program light k is the
k-th enabled physical light, counting from light 0. Operations of program lights n and above write nothing, but
their steps still issue. For n = 1 to 7 the generator also emits a copy of the tail, whose distances hold from the
step after which no operation of a light below n remains, and a copy for n = 0. A slot with n lights jumps to that
copy after that step. Tail copies that come out identical are stored once. A slot with no light runs only its tail
copy, and a slot with eight lights runs the main program to its end. The first step of a program has a distance of
1, counted from the cycle in which the vertex load writes the slot's bank 0. In the point program, the vertex
program's five operations take the first free places after their operands, in the steps of program light 0 that
come before light 1 starts.

Register file
~~~~~~~~~~~~~

The register file holds the registers of all eight slots. They are banked by writer. Bank 0 holds the vertex
inputs (Vx, Vy, Vz, Nx, Ny, Nz, Cr, Cg, Cb) and is written only by the vertex load. Bank 1 is written only by the
special result bus, and bank 2 + p only by FMA pipe p. Each register has its own clock gate, enabled by its write,
and takes its data straight from its one source, so a register bit needs no write select. The generator
allocates registers per bank by linear scan and pins each of the fifteen accumulators to one register for the
whole vertex.

At four pipes the present schedule needs 9 registers in bank 0, 3 in bank 1 and 8, 7, 7 and 6 in the pipe banks,
40 a slot and 320 in all. The main programs have 92 steps (point) and 100 (uniform), and with their tail copies
for zero to seven lights the step table holds 210 entries.

Each of the eight read ports has a 24-bit select term for every register that some step reads on it, decoded from
the pc. The generator therefore gives each register a home port, by greedy colouring of the registers that share
a step, the most widely shared first, and a register whose home port is taken in a step moves to a port that it
already uses elsewhere where one is free. At four pipes the step table then reads 108 register and port pairs,
where taking the operands' order gave 230 (run ports-1).

Issue pipeline
~~~~~~~~~~~~~~

A step passes through IS, RD and OP, and then executes. Cycle numbers below count from the issue cycle t.

========  ====================================================================================================
Cycle     Action
========  ====================================================================================================
t         IS. Issue select among ready slots. The selected slot's parameter address and read enable
          go straight to the parameter RAMs' pins.
t+1       RD. Register file read on eight ports, and the parameter row comes out of the RAMs and is registered
          beside them. Bypass tags are compared.
t+2       OP. Operands are chosen from the read ports, the bypass, the parameter row and the constants 0, 1
          and 2, and registered at the pipe inputs and the special unit's input register.
t+6       FMA result register loaded, and the register file written on the same edge.
t+8       Special result register loaded, and the register file written on the same edge.
========  ====================================================================================================

An FMA takes 4 cycles after OP and a special function 6 cycles after its input register, so a consumer must issue
at least 5 cycles after an FMA producer and 7 cycles after a special producer. At those distances the consumer's
RD is the cycle at whose end the producer's result is written.

The bypass rule follows. In RD each read port compares its {slot, register} with the destination of the result
that its bank's source writes at the end of that cycle. On a match, OP takes the value from that source's result
register. Results written earlier are read from the file, and later writes cannot occur because of the
distances. There are five result sources with four pipes, the four FMA pipes and the special result bus.

The special unit and the specular lookup share the special result bus. At most one special operation issues per
cycle and both take 6 cycles, which keeps their results in different cycles.

The specular lookup takes its index from the N·H result. When it issues at the least distance of 5 cycles after
the dot product, its OP stage takes the index from the FMA result register over the bypass, its input register is
loaded one cycle after the dot product's result register, and its result register 7 cycles after it. This meets
the limit of 7 cycles from the dot product's result register to an interpolated operand.

Slots
~~~~~

Slots are allocated and retired in order by two 3-bit pointers. A vertex is loaded into the slot at the allocation
pointer when that slot is free and the input FIFO has a vertex. The load converts it, writes bank 0, and records its
version, its alpha, its program family and its light count n from the version's enable mask. A slot is ready when it
is valid, not done, and its step distance has elapsed. It becomes done 9 cycles after issuing its last step, when
every result has been written. The output unit retires the oldest slot when it is done and the output FIFO has room,
and the slot is then free. In-order retirement keeps the color link in input order even when a later vertex has
fewer lights.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

One step issues per cycle, so the cycles per vertex at steady state equal the program's step count when the
select always finds a ready slot. Two rules bound the step count at eight lights from below. The multiply-adds
need (44 × 8 + 12 + 4) / ``NUM_PIPES`` steps, 92 with four pipes. One parameter row per step needs 11 steps a light
at four pipes (one for VP, two for S·VP, two for the attenuation sum, one each for the cutoff, A and Sb, and three
for Df, Db and Sf), two for the tail and one for the vertex program's Acs, so at least 91 steps. The point program
needs (36 × 8 + 12 + 4) / 4 = 76 steps for its multiply-adds and 8 × 8 + 3 = 67 for its parameter rows, so at four
pipes its multiply-adds bind. The goal is 99 cycles per vertex with eight point lights,
two-sided, measured by the top-level testbench's sustained workload, which runs the point program.

The block is delivered, laid out and verified at ``NUM_PIPES`` = 4 only. Every cycle count below and in section
Saturation flag is for four pipes. The generator also builds schedules for three, five and six pipes, whose step
counts and latencies differ, and no testbench run covers them.

The sequencer model runs the generated program on a sustained stream in which every vertex has the same number of
lights, with three cycles from a slot's retirement to the next vertex's bank 0 write. The first uniform schedule
at four pipes, with 39 registers a slot, gave the following cycles per vertex (run sched-1).

======  =====  ==============  ===========
Lights  Steps  Fixed priority  Round-robin
======  =====  ==============  ===========
1       24     30.25           24.62
2       36     45.00           36.62
4       60     74.38           60.62
8       104    129.12          104.62
======  =====  ==============  ===========

Round-robin comes within a cycle of the step count. Fixed priority loses more, because the oldest vertex ends up
in slot 7 after each burst, runs most of its program alone at the end of each round of eight, and is followed by
the done delay and the reload. The loss is about (T - S + 13) / 8 cycles a vertex, where S is the step count and
T the length of one slot's program at its least distances, 450 cycles at eight lights. Packing more lights in
flight shortens T but costs registers, and the best uniform schedule found, at 67 registers a slot, gave 110.2
cycles. The uniform program thus cannot meet 99 at eight lights, which is why draws without a spot light run the
point program.

The point program at four pipes places every light from one fixed pattern, and every step of it is exactly 4
cycles after the previous one, the first 1 cycle after the bank 0 write. A dependence then spans two steps, 8
cycles, which covers both producer latencies. Four slots take the issue cycles in turn, so fixed priority loses
only about one cycle a vertex against the step count. The uniform program's steps are placed by the z3 solver
(section Schedule) and need not keep a pattern. The final schedule needs 40 registers a slot, 9, 3, 8, 7, 7 and 6 in
banks 0 to 5, and the uniform program's registers are fitted into the same banks. The model gives the following
cycles per vertex (run sched-3).

======  ===========  ==============  ===========  =============  ==============  ===========
Lights  Point steps  Fixed priority  Round-robin  Uniform steps  Fixed priority  Round-robin
======  ===========  ==============  ===========  =============  ==============  ===========
1       30           32.4            30.6         23             27.6            23.6
2       39           41.4            39.6         32             39.5            32.6
4       57           59.4            57.6         57             67.5            57.6
8       92           93.1            92.6         100            118.9           100.6
======  ===========  ==============  ===========  =============  ==============  ===========

With eight point lights the engine meets the goal of 99 cycles under fixed priority, at 93.1 cycles in the model, and
the testbench's workload run on base prints ``FIGURE vertex_cycles_8l 94`` (run fn-9). The run takes the figure over
whole rounds of eight color words, vertices 24 to 144 of its stream, and fails when it comes out below the point
program's 92 steps, since one step issues a cycle. Draws with a spot light run the uniform program and take 118.9
cycles a vertex at eight lights, or 100.6 with round-robin, which the goal does not cover. The workload run then
streams the same lights with SPOT set, over the same window, prints ``FIGURE vertex_cycles_8l_spot`` (119 on base and
101 on eco_a, run sched-3) and fails above 123.5 cycles a vertex under fixed priority and 103.6 under round robin,
the uniform program's figures before the half vector without cancellation (run hv-1). At one and two lights the point
program takes more steps than the uniform one, because its steps up to the last operation of the last enabled light
stay on the 4-cycle pattern and still carry the predicated steps of the lights that follow.
Last, the run sends 400 vertices back to back with each of one, two and four lights, spot lights among point and
directional ones, SPOT set, two-sided and both specular tables full. Each stream starts in an empty engine with
``col_out_ready`` held high, and its rate is the core cycles from the transfer of its color word 40 to that of word
392, divided by 352. The run prints these rates as ``FIGURE vertex_cycles_1l_spot``, ``vertex_cycles_2l_spot``
and ``vertex_cycles_4l_spot`` and fails when a rate, rounded to a tenth, is above 29.8, 42.5 and 69.6 cycles a
vertex under fixed priority or 23.6, 35.6 and 59.6 under round robin.

Under fixed priority, in base, a slot waits for at most two vertices of every higher slot, its current one and the
next. A higher slot gets a newer vertex only after its older one retires, and that newer vertex cannot retire before
the waiting slot does, because retirement is in order. Slot 7 therefore waits for at most 14 vertices. With the
point program a vertex with eight lights then takes at most 365 + 9 + 14 × 92 = 1,662 cycles from its bank 0 write
to done, which is its own program at the least distances, the done delay, and the issue cycles of the 14 vertices.
Each step of a higher slot's vertex takes at most one issue cycle while the waiting vertex is ready, and cycles in
which it is not ready cost it nothing. With the uniform program the bound is 394 + 9 + 14 × 100 = 1,803 cycles, and
this also covers any mix of the two programs, because the uniform program is the longer in both its length and its
step count. The model's worst case in a sustained eight-light stream of the point program was 1,107 cycles.

The bound is stated at the ports, where the testbench can measure it. For each vertex the latency is the number of
core cycles from the edge at which the vertex link transfers it to the edge at which the color link transfers its
color word, less the cycles between them in which ``col_out_valid`` was high and ``col_out_ready`` low. With at
most eight vertices in flight, every vertex has eight lights, and any pattern of gaps on the vertex link, the
latency stays within L, the bound from bank 0 write to done plus the fixed cycles from the link to the slot's bank
0 write and from done to ``col_out_valid``.

The RTL takes 5 core edges from the edge at which the link transfers the vertex to the bank 0 write, and 6 from
done to ``col_out_valid``, so 11 cycles are added to the bound. L is thus 1,673 cycles when every vertex runs the
point program, and 1,814 cycles with the uniform program or any mix of the two. The testbench's starvation runs on
base saw at most 991 cycles with the point program and 1,476 with the uniform program (run sched-3).

A vertex alone in the engine issues every step at its least distance, so its latency is exact: with eight lights
and the point program it takes 5 + 365 + 9 + 6 = 385 cycles from the link transfer to the color word's transfer,
with ``col_out_ready`` held high. The workload run checks that figure on eight single vertices, one in each slot.

Every light count and either program has such an exact latency. The sequencer model gives each program's cycles
from the bank 0 write to the last issue of a vertex alone (T below, at four pipes), and the latency at the ports
is 5 + T + 9 + 6 cycles, stalls of the color link not counted.

======  ===========  ===========  =============  =============
Lights  Point T      Point ports  Uniform T      Uniform ports
======  ===========  ===========  =============  =============
0       18           38           18             38
1       113          133          90             110
2       149          169          134            154
3       185          205          180            200
4       221          241          224            244
5       257          277          268            288
6       293          313          312            332
7       329          349          352            372
8       365          385          394            414
======  ===========  ===========  =============  =============

The testbench checks this latency on every vertex that is alone in the engine from its link transfer to its color
word, in every run. The lightmix run sends two draws one vertex at a time, one with four spot lights and one with
two point lights, so that vertices of both programs with fewer than eight lights meet every slot alone. The
starvation runs end with eleven vertices one at a time for each number of spot lights from 0 to 8, so that the
uniform program's latency is checked at every light count.

In base, whose select grants the lowest-numbered ready slot (section Issue select), a vertex that comes into an
empty engine keeps this latency while the vertices that come after it, up to its color word, sit in slots of
higher numbers: those slots never take an issue cycle in which it is ready, and they retire after it. The bench
checks that case as well, with pairs of single vertices across a draw boundary between the two programs, the
second loaded while the first runs its main program. With round robin (eco_a and eco_b) only a vertex alone is
held to it.

Round robin from the last issued slot, which eco_a brings (section Issue select), lets a ready slot wait at most 7
cycles, one issue of each other slot. A vertex with eight lights then takes at most its own program at the least
distances, 7 cycles for each of its steps and the done delay, which is 365 + 7 × 92 + 9 = 1,018 cycles from its bank
0 write to done with the point program and 394 + 7 × 100 + 9 = 1,103 cycles with the uniform program or any mix. With
the 11 cycles at the ports, L is 1,029 and 1,114 cycles. The bound no longer grows with the vertices that retire
ahead of a slot, because it counts only the other slots' issues while the slot is ready. In the sequencer model's
sustained eight-light streams the longest wait of a ready slot was 4 cycles with the point program and 7 with the
uniform program, and the longest bank 0 write to done 738 and 802 cycles. The testbench's starvation runs on eco_a
(seeds 9 and 10, run sched-3) saw at most 815 cycles at the ports against L = 1,114. Before that, they
send groups of eight and three vertices into empty slots and check that every color word leaves in the cycle that the
rule gives. The model gives 92.6 cycles per vertex with eight point lights under round robin, and the workload run on
eco_a prints ``FIGURE vertex_cycles_8l 93`` (run fn-9).

Memories
--------

==================  =====  ============================================  ===================  ====================
Macro               Count  Wrapper instances                             Clocks               Use
==================  =====  ============================================  ===================  ====================
fakeregfile_128x64  4      ``u_param_ram_0`` to ``u_param_ram_3``        write hclk,          parameter rows,
                                                                         read core_clk        two versions
fakeram7_256x32     4      ``u_spec_ram_front_v0``, ``_front_v1``,       core_clk             specular tables
                           ``_back_v0``, ``_back_v1``
fakeregfile_64x64   4      ``u_in_fifo.u_in_fifo_ram_0`` to ``_3``       core_clk             input FIFO
fakeregfile_64x64   2      ``u_out_fifo.u_out_fifo_ram_0``, ``_1``       core_clk             output FIFO
==================  =====  ============================================  ===================  ====================

Each wrapper holds its macro as ``u_macro``, and the flow finds the macros by their master names. The kit ships no
usable simulation model for these macros, so the project has its own models written from the LEF and Liberty pin
lists. The Liberty views are typical only. They carry a 10% derate, and any timing or power figure that depends
on them is an estimate.

Parameter RAMs
~~~~~~~~~~~~~~

A parameter row is 256 bits, eight 32-bit words across the four macros. Macro m holds words 2m and 2m + 1, in bits
31:0 and 63:32. The 7-bit macro address is {version, light[2:0], row[2:0]}, which gives each version eight lights
of eight rows. The contents of each row are in the interface, section Parameter RAM rows.

The write port is on ``hclk``. A host write of one word converts it to FP24 and writes one 32-bit half of one
macro under a bit mask, on the cycle after its data phase, always into the shadow version. The read port is on
``core_clk`` and reads the four macros at the same address. The issue select drives the read address directly, so
the RAMs act as the address register of the parameter read, and the row arrives in RD with the register file
operands. The two ports never touch the same version at once, because the core reads only versions that vertices
carry and the fabric writes only the shadow version while no vertex carries it (section Version swap).

Specular RAMs
~~~~~~~~~~~~~

Each face has one single-port macro per version, addressed by the entry index. The lookup reads the macro of its
face and of the slot's version. A table write from the command channel writes the macro of the shadow version,
which no slot reads, so the two never meet on one macro.

FIFOs
~~~~~

The input FIFO has 64 entries of 256 bits across four macros. Each entry holds the 224-bit vertex word and the
version bit with which the vertex was tagged when the link accepted it. The output FIFO has 64 entries of 128 bits
across two macros. Both FIFOs use the macros' separate read and write ports on ``core_clk``, and their read data
is registered beside the macros.

Clocking
--------

==========  ============  ===========  =========================  ============================================
Clock       Functional    Scan shift   Setup, hold uncertainty    Domain
==========  ============  ===========  =========================  ============================================
core_clk    1.111 ns      10 ns        30 ps, 8 ps                links, datapath, FIFOs, parameter RAM reads
hclk        2.5 ns        10 ns        75 ps, 8 ps                AHB-Lite slave, parameter RAM writes
==========  ============  ===========  =========================  ============================================

The clocks are asynchronous. Every register of the register file has its own clock gate, an ICG cell with its test
enable on ``scan_en``. The macro clock pins are left off the tree builder's macro tree and are connected to the
register tree after clock tree synthesis, which keeps their arrival close to that of the flops beside them and
halves the hold buffers on the macro inputs.

Each macro clock pin hangs on the nearest leaf of its own clock that drives flops. The ``hclk`` flops all sit in
the west band, so the parameter RAMs' write clocks are 40 to 87 um from the nearest ``hclk`` leaf and each gets a
buffer of its own beside the pin. In run cts-1 the ``core_clk`` tree reaches its 12,405 flops between 363 and
458 ps at SS (placement parasitics), its 304 clock gates about 100 ps earlier, and the 20 core macro clock pins
about 40 ps after the mean flop. The ``hclk`` flops lie within 8 ps of each other, and the four write clocks come
about 97 ps after them, which adds margin to the write data's hold at the RAMs.

Timing budgets
~~~~~~~~~~~~~~

At the slow corner a core cycle of 1,111 ps loses 30 ps to uncertainty. Port delays count from the mean clock
arrival at the port registers, and the figures below come before the 5% derate. The vertex link leaves
1,111 - 450 - 30 - 39 = 592 ps from the pin to its first flop, with 39 ps of flop setup. The color link leaves
1,111 - 500 - 30 - 90 = 491 ps from its last flop to the pin, with 90 ps from clock to output. ``col_out_ready``
reaches the output register's load enable through one mux level and a buffer tree in 1,111 - 500 - 30 - 39 =
542 ps. On ``hclk`` the AHB-Lite address phase leaves 2,500 - 1,300 - 75 - 39 = 1,086 ps for the decode into the
response flops.

A macro read takes 218 ps in the typical view and 240 ps with the derate. Each macro output is therefore registered
in the channel beside the macro. The issue select, from slot readiness to the parameter RAMs' address and enable
pins, is one cycle and must keep at least 120 ps of slack at the slow corner, and the placement density near the
sequencer stays at or below 70%, so that ECO A's round-robin select fits without moving frozen cells.

Crossings
~~~~~~~~~

==========================================  ==================  ==========================================
Crossing                                    Direction           Scheme
==========================================  ==================  ==========================================
parameter RAM                               hclk to core        by protocol, never one version at once
command channel                             hclk to core        four-phase request and acknowledge,
                                                                data held
status snapshot                             core to hclk        four-phase request and acknowledge,
                                                                data held, repeated continuously
core reset indication and acknowledge       core to hclk,       four-phase, two-flop synchronizers
                                            and back
fabric reset indication and acknowledge     hclk to core,       four-phase, two-flop synchronizers
                                            and back
``core_rst_n``, ``hresetn``                 pin to domain       reset synchronizer
==========================================  ==================  ==========================================

Every signal that crosses leaves a flop. A request, an acknowledge or a reset indication enters a two-flop
``vle_sync``, and the data that a request guards enters flops that load only while that request is seen high,
while the sender holds the data still. Every crossing path has a maximum delay of one core period, 1.111 ns, and no
hold check. A crossing is acted on at the third edge of the receiving clock after the sending edge, so each phase
of a four-phase exchange takes about three edges of the receiving clock.

The command channel holds one command of 43 bits, a 2-bit kind, a 9-bit address and 32 bits of data. The kinds are a
specular table write, a configuration write of LIGHT_ENABLE or LIGHT_MODEL, a SWAP with its K, and a CLEAR of the
core's LATE flag, and in eco_b also of its SATURATED flag. The core takes a command, executes it at the next core
edge and raises the acknowledge at that same edge, so a core reset between the two leaves the acknowledge low and
the fabric reports the command lost.

The status snapshot is 34 bits, the current version, ARMED, DRAINED, LATE, the accepted count and both FIFO levels,
all from one core cycle. In eco_b it has 35, with SATURATED in its top bit, so that the other fields keep their bits
and their flops keep their names. The core loads a new one as soon as the previous exchange has returned. The
interface, sections Command channel and Status snapshot, gives the edge counts a host sees.

Version swap
~~~~~~~~~~~~

The versioned state is the parameter RAM (address bit 6), the specular tables (one macro per version), and the light
enable mask, the two-sided bit and the SPOT bit (core flops, one copy per version). The core owns the current
version, and the fabric writes only the shadow version, the one that is not current in its latest snapshot. The core
keeps with each version's mask the light count n and the physical index of each program light, and a slot needs no
decoding when it loads.

A SWAP command carries K, the 16-bit index of the next draw's first vertex. The core counts accepted vertices from
its reset in 16 bits, and a vertex's index is the count before it is accepted. A vertex is accepted, tagged and
counted at the core edge after the one at which the link transfers it. The SWAP executes at a core edge X, where
count includes a vertex accepted at X itself, which has already taken the old version. The core computes late as
bit 15 of (K - count) mod 65536.

* If the swap is not late it is armed. The vertex whose index equals K, and every later one, is tagged with the new
  version, and the current version changes and ARMED clears at the edge that accepts vertex K. K equal to count
  arms the swap for the very next vertex.
* If it is late, vertex K has already been accepted, so the version changes at X for the next accepted vertex and
  the sticky LATE flag is set.

A SWAP written more than 32,767 vertices before vertex K would be judged late, and the host must keep within that
distance. The count wraps as ordinary modulo arithmetic.

The core counts, for each version, the vertices tagged with it that are between acceptance and slot retirement.
The old version is drained when that count for the version that is not current is zero. The output FIFO holds
only colors and does not count.

In the fabric a swap is pending from the SWAP's address phase until a snapshot shows the other version current, no
swap armed and the old version drained. While it is pending, SWAP and every versioned write get ERROR. A second
SWAP a few cycles after the first would otherwise return the version while slots still read it, and a write to the
new shadow could land on rows that old vertices still read.

Resets
------

Each reset pin goes through a ``vle_reset_sync``, two flops with asynchronous assert and synchronous release
followed by two plain flops without asynchronous clear. Each functional flop that has a reset takes the last plain
flop as a synchronous reset. The functional flops thus see the reset only through a clock edge, so each of them can
be an ASAP7 scan flop, which has no reset pin, and the reset tree is timed as an ordinary path of one cycle. A
domain's flops are reset at the third rising edge of its clock after its pin falls and at every edge up to and
including the fourth after its pin rises. The fifth edge is the first normal one. A pulse shorter than a cycle still
resets the domain at two edges, but its clock must run for the reset to take effect. The testbench's core_reset run
pulls the pin low for 2 to 6 core reset edges while eight point lights stream and lookups are in flight.

A reset of either domain alone closes with a four-phase exchange. The domain raises its reset indication, keeps it
high after its reset ends until it sees the other domain's acknowledge, and reopens the command channel and the
snapshots only when that acknowledge has fallen again. A request raised before the reset is then never acted on
after it, whatever the ratio of the two clocks, provided that the reset pin has stayed high for the spacing that
the interface, section Ports, requires before it falls again. The other domain acknowledges only with its own side
of both channels idle.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset empties the slots and both FIFOs, clears the vertex count, LATE and in eco_b SATURATED, sets version 0
with no swap armed, and clears both versions' light enable masks, two-sided bits and SPOT bits. The RAMs keep their
contents. ``vtx_in_ready`` and ``col_out_valid`` are low.

The core keeps ``vtx_in_ready`` low until its reset indication falls, which happens when it sees the fabric's
acknowledge, or sees the fabric in its own reset. It ignores the command channel until the acknowledge has fallen.
While the fabric sees the core's indication, it drops a command in the channel and sets the sticky LOST flag, and
it answers every command, waiting or new, with ERROR, so the bus is never held by a core that cannot acknowledge.
It also sets PENDING and clears KNOWN, and clears PENDING only on the first snapshot after the reset that shows no
swap armed and the old version drained. The interface, section Core reset, gives the edges.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

A fabric reset leaves the core lighting on its current version, and a swap that is armed stays armed and takes
effect at vertex K. The fabric clears LOST, the channel and its registers, clears KNOWN and sets PENDING. A command
that was in the channel is executed only if the core had already taken it. It then finishes before the channel
reopens, and the first snapshot after the reset includes its effect. PENDING clears when a snapshot shows no swap
armed and the old version drained. A swap that was armed before the reset thus keeps versioned writes refused until
it has taken effect and drained. In eco_b the core keeps SATURATED through a fabric reset. The interface, section
Fabric reset, gives the responses on the bus.

Revisions
---------

Each ECO reaches the RTL and the testbench only as a patch that the build applies to a copy of them, so the base
revision still builds exactly as it was frozen. ECO A changes the issue select alone. ECO B changes the special
unit's saturate output, the core control, the AHB-Lite slave and the status snapshot. On the layout each ECO adds
or moves at most 300 instances of the revision before it, and keeps its pins, outline, macro placement, power grid
and clock tree. New flops join existing clock leaves and scan chains of their own clock.

=========  ======================  ==================================================================
Revision   Contents                Seen at the ports and registers
=========  ======================  ==================================================================
base       the frozen RTL          fixed-priority issue
eco_a      base and ECO A          round-robin issue, with the same ports and registers as base
eco_b      eco_a and ECO B         round-robin issue, and SATURATED in bit 2 of FLAGS
=========  ======================  ==================================================================

Issue select
~~~~~~~~~~~~

In base the select grants the lowest-numbered ready slot. In eco_a and eco_b it grants the first ready slot after
the last issued one, counting up from it and wrapping from slot 7 to slot 0, so the last issued slot comes last.
With slot 2 last issued and slots 0, 1 and 5 ready, slot 5 issues, and with slot 5 last issued and the same slots
ready, slot 0 issues. A last issued slot that is the only ready one issues again.

Three flops hold the number of the last issued slot. They load the granted slot in every cycle in which a slot is
ready, and a core reset sets them to 7, so the first issue after a reset goes to the lowest ready slot as under fixed
priority. The select forms two priority chains side by side, one over the ready slots above the last issued one and
one over all ready slots, and takes the first chain's grant when it has one. The flops' outputs arrive at the start
of the cycle, so the path from readiness to the parameter RAM pins gains the final 2:1 choice and the wider OR
ahead of it. This is the change for which the select path keeps 120 ps of slack (section Timing budgets).

A ready slot waits at most 7 cycles. It stays ready until it issues, because nothing but its own issue clears its
readiness, and in every cycle in which a slot is ready one slot issues. Count the slots from the last issued one up
to the waiting slot s, 1 to 8, with 8 when s issued last. An issue to another slot g takes a slot that comes before
s in this count, so after it the count from g to s is smaller. It thus falls by at least one each cycle, and s issues
at the latest when it is 1, after waiting for one issue of each other slot. Section Throughput and latency turns
this into the latency bound of a vertex.

Under round robin a step in a stream seldom issues at its least distance, so a result is seldom read over the
bypass, which fixed priority does for the highest ready slot. The testbench of eco_a and eco_b therefore also sends
eight spot-lit vertices of the uniform program one at a time, chosen with the model so that any of the low six
bits of the special unit's result register, held at 0 or at 1, changes a color word.

Saturation flag
~~~~~~~~~~~~~~~

eco_b adds SATURATED, a sticky flag that tells the next stepping's safety monitor that an attenuation reciprocal
has saturated. The flag is set by the RCP of a light that is enabled in the vertex's version, when its result is
MAX, 0x7F7FFF. RCP returns MAX exactly for an argument of +0, so the flag is set exactly when a light's attenuation
sum k0 + k1 d + k2 d² is +0 in FP24. That includes a sum whose rounded value falls below 2^-126 and is flushed to
+0. A nonzero argument gives at most 2^126 in magnitude (RCP of 2^-126 is 0x7E8000), a negative one gives a
negative result, and every zero is +0, so no other RCP result counts. The only other reciprocal is the vertex
program's RCP(2), of a constant, so the flag counts the attenuation alone. These do not set the flag: RSQ results
of MAX (a vertex at a light's position, or a half vector of zero length), the reciprocals of program lights beyond
the enabled count, which issue without writing, and MAX results of multiply-adds or EXP2.

==========================================================  =====================================================
Light and vertex                                            SATURATED
==========================================================  =====================================================
k0 = k1 = k2 = 0                                            set by every vertex
k0 = 0, vertex at the light                                 set: d² = 0, RSQ gives MAX, sum 0 × kr + 0 = 0
k0 = k1 = 0, k2 = 2^-100, vertex 2^-15 from the light       set: k2 d² = 2^-130 is flushed to +0
k0 = k1 = 0, k2 = 2^-100, vertex 2^-13 from the light       not set: sum 2^-126, reciprocal 2^126
k0 = 2^-120, vertex at the light                            not set: RSQ gives MAX, sum 2^-120
light disabled, all its parameters zero                     not set: its operations issue without writing
==========================================================  =====================================================

The special unit decodes the saturation from its input register, which holds a written RCP and its argument one
cycle after OP. The flag is set at the edge that loads the unit's first stage, at the end of cycle t+3 for an RCP
issued in cycle t. For a vertex alone in the engine that runs the point program and whose first program light
saturates, that is the 69th core edge after the link transfers the vertex: 5 edges to the bank 0 write, 61 to the
issue of the light's reciprocal in the program's 16th step, and 3 more.

A CLEAR command with bit 2 of its data set clears the flag at the core edge that executes it. A saturation in the
cycle before that edge sets the flag at the same edge, and the set wins, so the flag stays set and no saturation is
lost to a clear. A saturation one cycle earlier is cleared by the CLEAR, and one a cycle later sets the flag again.
A CLEAR with bit 2 zero leaves the flag as it is. A core reset clears the flag, and a fabric reset leaves it.

The status snapshot carries the flag to the fabric as it carries LATE, and FLAGS shows the fabric's copy from the
latest snapshot. A fabric reset clears that copy and a core reset keeps it, until the first snapshot after the
reset replaces it. The interface, section Saturation flag, gives what the host sees.

ECO B adds three flops, the flag, its bit of the snapshot and the fabric's copy, where the plan counted two. The
snapshot bit cannot be left out, because the flag can change at any core edge while the fabric may capture the
snapshot only while it is held still. The decode needs no flop in the special unit, because its input register
already holds the function, the write enable and the argument.

Scan
----

The design has eight scan chains, seven on ``core_clk`` and one on ``hclk``. No chain crosses a clock, and no lockup
latch is needed. The ASAP7 scan flop has only an inverted output, which makes the chains invert, and the shift test
accounts for the inversions. Each clock gate has its test enable on ``scan_en``, and all gated clocks run during
shift. The reset synchronizers and the first stage of every two-flop synchronizer are left off the chains. In the
shift mode, case analysis holds ``scan_en`` at 1 and both resets inactive, and both clocks run at 10 ns.

Every functional flop is mapped to a plain flop that has a scan twin of the same drive and threshold, and the scan
step swaps it for that twin with its scan enable on ``scan_en``. In run place-1 this gives 12,583 scan flops, and
16 flops stay plain and off the chains, the eight flops of the two reset synchronizers and the eight first stages
of the crossing synchronizers.

The chains are stitched by location after global placement, balanced within each clock and not across the two,
since the ``hclk`` domain is small. The ``core_clk`` flops are split into seven horizontal bands of equal count,
the lowest band for the lowest ``scan_in`` pin, and each chain runs east along the lower half of its band and
back west along the upper half, so that both of its ends lie near the scan pins on the west edge. Chain 7 takes
the ``hclk`` flops in the same way. The stitching writes the chain list, which the scan shift simulation reads.

=====  ============  ======
Chain  Clock         Flops
=====  ============  ======
0-6    ``core_clk``  1,771
7      ``hclk``      186
=====  ============  ======

One chain load at 100 MHz takes 17.7 us. Hold repair may put buffers between a flop's output and the next scan
input, and the simulation traces their parity.

Floorplan
---------

The floorplan follows the data flow. Vertices enter at the north edge on the west half and colors leave at the
north edge on the east half, because primitive assembly and the transform stage abut the block there. The host
interface, clocks, resets and scan come in on the west edge. Between them the operand network sits in the middle,
with the parameter RAMs below it on the south edge and the FIFOs above it on the north edge.

Macros
~~~~~~

==================  ===================  =====  ===============  ======================
Macro               Size (um)            Count  Area (um2)       Placed
==================  ===================  =====  ===============  ======================
fakeregfile_64x64   8.36 x 28.0          4      936.3            north, west half
fakeregfile_64x64   8.36 x 28.0          2      468.2            north, east half
fakeregfile_128x64  8.36 x 33.6          4      1,123.6          south, west of center
fakeram7_256x32     8.36 x 42.0          4      1,404.5          south, east of center
total                                    14     3,932.5
==================  ===================  =====  ===============  ======================

Every macro has its signal pins on M4 along its west long side. A macro sits flush with the north or south core
edge and is never rotated. Within a group the macros form face-to-face pairs. The west macro of a pair is mirrored
about its vertical axis so that the two pin edges face each other across a channel of 15 um, and the two pairs of
a group stand back to back. The channel holds the macros' input and output registers and opens toward the logic
that uses them, north for the south-edge RAMs and south for the FIFOs. Each macro keeps a halo of four rows,
1.08 um, and any narrower gap between macros, or between a macro and the core edge, is blocked for placement,
because cells there could neither be reached nor tapped.

The channel width comes from the routing out of its open end. A parameter pair brings 2 x 210 = 420 signal pins
into the channel, and every one of them leaves through the 15 um end, which offers 416 vertical tracks on M3 and
312 on M5. The pins thus take 58% of those tracks and leave the rest to the clock, reset, scan and repair buffers.
A pair with its channel is 2 x 8.36 + 15 = 31.7 um wide, and a group of two pairs 63.4 um.

The input FIFO pairs are centered at one eighth and three eighths of the core width, under the vertex pins, with
words 0 and 1 in the western pair. The output FIFO pair is centered at three quarters of the width, under the color
pins. On the south edge the parameter group ends 10 um west of the center and the specular group starts 10 um east
of it, with the front pair nearer the center. The 20 um gap between them carries the operand network from the
center of the block down to the parameter rows and the specular lookup.

Outline
~~~~~~~

The core is a 2:1 rectangle with the long edge north, sized for 46% utilization of standard cells and macros
together, with every flop counted as the scan flop it becomes. Its height is rounded up to whole rows of 0.27 um
and its width to whole sites of 0.054 um. With the planning estimate of 7,000 um2 of cells the core area would be
(3,932.5 + 7,000) / 0.46 = 23,766 um2, or 218 x 109 um.

The first synthesis at four pipes (run synth-1) had 81,334 cells, and its floorplan a core of 277.6 x 138.8 um. The
outline shrank with the register file, because the floorplan derives it from the synthesized area.

With four pipes and 38 registers a slot, synthesis gives 71,334 standard cells, and the floorplan derives a core
of 252.774 x 126.360 um (31,940.5 um2) on 468 rows, at 46.4% utilization. The die is 254.934 x 128.520 um. After
placement in run place-1 the design holds 72,782 cells and 5,566 taps with 11,000.6 um2 of cell area. Cells, taps
and macros then fill 47.3% of the core, and the cell density outside the macros is 39.3%.

The outline was fixed at RTL freeze. The present schedule needs 40 registers a slot, and with its read ports
chosen per register (section Register file) synthesis gives 73,855 standard cells, which fill 47.1% of the fixed
core at the floorplan with taps and macros, within the 46% and 1.5 points that the floorplan check holds it to
(run ports-1).

The north edge carries 226 pins of the vertex link on its west half and 130 of the color link on its east half, on
M5. Each link's pins follow the abutting neighbor's order with bit 0 westmost, then valid and ready. The west edge
carries 108 pins on M4. The 87 AHB-Lite pins with ``hclk`` and ``hresetn`` take its northern half, and
``core_clk``, ``core_rst_n`` and the 17 scan pins its southern half. The pins are spread evenly over their range,
so on the present outline the vertex pins stand about 0.56 um apart and the AHB-Lite pins 0.71 um. The die
extends four rows, 1.08 um, beyond the core on every side to hold the pins, their vias and their first turn.

==================================  ============================================================
Region                              Contents
==================================  ============================================================
north band, west half               input FIFO, two macro pairs, vertex link registers
north band, east half               output FIFO, one macro pair, color link registers
below the input FIFO                input conversion
west band                           AHB-Lite slave, crossings, reset synchronizers
south edge, west of center          parameter RAMs, two pairs, channels opening north
center                              sequencer, register file, bypass, FMA pipes
south edge, east of center          specular RAMs, two pairs, and the special unit
east of the pipes                   output unit
==================================  ============================================================

Power grid
~~~~~~~~~~

Signals route on M2 to M7, and M1 carries only cell pins and rails. The grid has followpin rails on M1 and M2,
straps on M5 and M6, and M7 straps that are the block's supply pins. Over each macro the grid adds three M5 straps
of each net, 1.4 um clear of its west and east edges and so of its pin column, and the macro's M4 supply bars are
connected to them.

The static drop must stay within 3% on each rail at the slow corner, 18.9 mV of 0.63 V. The power estimate below
was made before placement, and we round it up to 50 mW.

================================================  ========
Load                                              Power
================================================  ========
14 macros at 1.2 mW or 0.9 mW each                15.6 mW
clock pins of about 15,400 flops, 1 fJ a cycle    14 mW
clock tree                                        6 mW
65,000 logic cells at an activity of 0.1          9 mW
total                                             44.6 mW
================================================  ========

That is 79 mA at 0.63 V, or about 2 uA/um2 over the core. The densest load is a 64x64 macro, 1.2 mW over
234 um2, which is 8.1 uA/um2 at 0.63 V, and we size every strap for it. A strap fed from both ends by the straps
of the layer above drops J p r L^2 / 8, where J is the current density, p the pitch of one net's straps, r the
strap's resistance per um and L the pitch of the feeding straps. The kit gives 0.46, 0.38 and 0.40 ohm a square
on M5, M6 and M7.

=====  ========  =======  ===================================  ==========================
Layer  Width     Pitch    Use                                  Drop at 8.1 uA/um2
=====  ========  =======  ===================================  ==========================
M1,M2  0.018 um  0.54 um  rails on each row                    under 0.1 mV
M5     0.12 um   5.4 um   vertical straps, fed by M6           0.6 mV
M6     0.288 um  5.4 um   horizontal straps, fed by M7         0.8 mV
M7     0.544 um  10.8 um  vertical straps, supply pins         fed at the pins
=====  ========  =======  ===================================  ==========================

The pitch is that of one net, with VDD and VSS straps alternating at half of it. For example, the M6 drop is
8.1 uA/um2 x 5.4 um x (0.38 / 0.288) ohm/um x (10.8 um)^2 / 8 = 0.8 mV. The straps alone thus drop about 1.5 mV,
0.25% of the supply, and the rest of the 3% is left to the vias and the rails.

The grid was first planned with M6 and M7 at twice these pitches and with only the core's M5 straps over the
macros, which the hand estimate put at 1.5%. On the first routed layout that grid dropped 4.42% on VDD at a north
input FIFO macro, whose few M5 straps carried its whole current, at 99.9 mW of power, twice the estimate above
(run so-3). With the grid of the table the sign-off's drop analysis read 1.11% on VDD and 1.18% on VSS (run
route-7).

Size
----

The size budget in cells is the following.

=======================================  ================
Part                                     Cells
=======================================  ================
register file and bypass                 15,000 to 20,000
FMA pipes                                3,000 each
special unit and specular lookup         6,000
sequencer                                3,000
FIFO control, conversion, output         4,000
AHB-Lite slave and crossings             2,500
reserve                                  7,500
=======================================  ================

The reserve covers about 2,500 hold buffers on the macro inputs, 2,600 scan hold buffers, 600 clock tree cells and
clock gates, and setup repair. With four pipes the budget comes to 50,000 to 55,000 cells.

``NUM_PIPES`` is chosen from the first synthesis. The multiply-adds bound the steps at eight lights from below by
123 with three pipes, 92 with four, 74 with five and 62 with six, and the row rule by 91 at four pipes (section
Throughput and latency). Three pipes cannot meet the goal of 99, so the choice is
among four to six pipes, and we take the count whose placed cell count comes nearest 50,000.

The register file budget assumes 24 to 32 registers a slot, 4,608 to 6,144 flops for the eight slots. The first
synthesis at four pipes (run synth-1) has 81,334 cells and 15,440 flops, because its schedule needs 52 registers a
slot, 9,984 flops in the register file alone. Each register saved in a slot saves 192 flops and about 350 cells of select
logic, so the schedule generator now limits the values in flight.

The final schedule needs 40 registers a slot, 7,680 flops in the register file. With an earlier 39-register
schedule, and synthesized with the same scripts but without ABC's buffering, the block has 66,770 cells at four
pipes and 61,226 at three (run synth-2), so a pipe with its operand selection costs about 5,500 cells. No setting
reaches 50,000 cells. Three pipes would come nearer, but they cannot meet 99 cycles, because eight point lights
need 304 multiply-adds, which is at least 102 steps of three. Four pipes are thus the fewest that meet the goal, and
we keep the planned ``NUM_PIPES`` = 4. The planned size of about 50,000 placed cells was a planning estimate, not a
target, and it is corrected to the measured 78,456 placed cells after clock tree synthesis and repair (run grt-7).

A quick synthesis of each module alone, with RVT cells only, shows where the cells are.

==================  ===============================  ============
Module              Unit                             Cells
==================  ===============================  ============
``vle_orf``         register file and bypass         about 28,000
``vle_fma``         FMA pipe                         3,100 each
``vle_seq``         sequencer                        5,800
``vle_sfu``         special-function unit            4,700
``vle_out``         output unit                      2,900
``vle_out_fifo``    output FIFO control              2,200
``vle_spec``        specular lookup                  1,300
``vle_in_conv``     input conversion                 1,300
``vle_core_ctl``    versions and commands, core      1,100
``vle_ahb``         AHB-Lite slave                   800
==================  ===============================  ============

RTL freeze
----------

The RTL is frozen at commit dd58beb, whose RTL files the base design is built from. The first full pass through
clock trees, routing and sign-off called for no change to them. From the freeze on, every RTL change cites the
report, review finding or failing test that calls for it.
