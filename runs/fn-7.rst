fn-7: a second draw of mutants, the read data hold and the channel's reopening wait state
==========================================================================================

The mutants check draws its 50 mutants from each expression's own text, so the bench had met only the draw that
it was improved on (fn-2 to fn-6). ``signoff run signoff/vle.toml --only lock,design,bench,mutants --seed 2`` on
commit 8acb4e4 (the bench of fn-6, its own output folder) drew another 50, as a review:

::

   pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   survivor 6 (all): rtl/vle_ahb.sv:124: u_ahb.running stuck at 1
   survivor 22 (all): rtl/vle_spec_ram.sv:15: 'read_enable | write_enable' stuck at 1, in the logic of u_spec.ram_rdata
   survivor 23 (all): rtl/vle_orf.sv:314: u_orf.param_word[24] inverted (Yosys's $dff, pin Q, bit 0 of 24)
   survivor 24 (all): rtl/vle_orf.sv:170: u_orf.g_slot[0].g_bank[0].g_register[4].g_present.value[1] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 24)
   survivor 97 (control): rtl/vle_ahb.sv:318: u_ahb.ahb_hreadyout stuck at 0 in '!ahb_hreadyout', in the logic of u_ahb.ahb_hrdata
   survivor 108 (control): rtl/vle_seq.sv:412: u_seq.g_slot[4].load stuck at 1 as the condition of 'end else if (load) begin', in the logic of u_seq.slot_family

Both bars still held, the first with one mutant to spare. Three of the six now have tests; the other three are listed
below with what was found about them.

Survivor 97: read data outside a read's load edge
-------------------------------------------------

With the fault, ``ahb_hrdata`` is loaded in both cycles of a read's data phase instead of the first alone, so it
changes again at the edge that completes the read when the register read changed at the edge before, as STATUS
does with each snapshot. The master samples it before that change, so no read returned a wrong value. The
interface (section AHB-Lite slave) says that outside read data phases ``ahb_hrdata`` keeps its last value, and
the bench's AHB checker now holds it to that: from the fourth edge after the fabric reset ends, ``ahb_hrdata`` may
change only at the edge that ends the first cycle of a read's data phase. It caught the mutant in core_reset::

   ASSERT ahb: HRDATA changed from 00870018 to 008d0018 outside a read's load edge (hclk edge 3828, hreadyout 1, hresp 0)

Survivor 6: the command channel during a core reset
---------------------------------------------------

With the fault, the fabric side of the command channel takes the core as running during its reset, so the idle
channel is never released and is still idle when it reopens. The interface (section Core reset) says that a
command write sampled at F, the third hclk edge after the core's reset indication falls, gets one wait state.
After the second core reset of the core_reset run, whose pin is low long enough that the indication falls at the
fifth core edge after the pin rises, the bench now sends a FLAGS write with no bit set, sampled at F, and expects
OKAY with exactly one wait state. With the expectation set to none, the bench fails on base (``took 1 wait states,
expected 0``), which shows that the write is sampled at F, and the mutant fails it the other way::

   ERROR [core cycle 12179, hclk cycle 5412] bus: write 0x1010 size 2 data 0x00000000 took 0 wait states, expected 1

Survivor 108: a slot's program family across a draw boundary
-------------------------------------------------------------

With the fault, slot 4's program family is loaded in every cycle, so it follows the version of the vertex being
converted. A slot 4 vertex then misses its break for the tail, and runs the predicated steps of the lights that it
does not have, when a vertex of a draw with the other program is loaded while it runs: its colors stay right and
it is late. A late SWAP while a vertex runs alone does not show it (tried on this draw), since no vertex of the
new version is converted. The specification (section Throughput and latency) now states that in base a vertex
that comes into an empty engine keeps its exact latency while the vertices after it sit in slots of higher
numbers, and the lightmix run ends with 24 pairs of single vertices across a draw boundary between the two
programs: V, then 20 cycles after its link transfer W, the first vertex of the other draw, which is loaded while V
runs its main program. A filler vertex before every third pair moves V through every slot with both programs. In
base V's latency is checked whenever W's slot is above V's (lightmix: 11 point and 10 uniform program vertices),
and the run fails with fewer than 8 of each; in eco_a and eco_b, whose round robin lets W take V's cycles, the
ECO patch turns that case off. On the ``--seed 2`` draw the mutant then failed::

   ERROR [core cycle 44898, hclk cycle 19953] vertex 516 alone (lightmix_point_2 B, 2 lights,   point) took 389 cycles, expected 178

(the message calls the vertex alone also in this case). 389 cycles is the point program's eight-light latency.

Still surviving
---------------

- 22, the specular table RAM enabled in every cycle. By reasoning it changes only the RAM's pins while the table is
  idle: the table's read data register loads the RAM's output in every cycle, but its value is written on only in
  the cycles after a read, whose enable the fault does not change, and the writes go to the shadow version's own
  RAM. That is the kind of mutant that the check sets aside without proof for a kit RAM, when its analysis
  finishes; here it stayed a survivor. No test can catch it if the reasoning holds.
- 23, the lowest bit of parameter word 1 inverted, and 24, bit 1 of one register of slot 0 held at 0. Each moves
  a value by one unit in its last place, which changes a color word only where a color sits on an 8-bit rounding
  step, as the datapath survivors of fn-4 did. No vertex for either has been searched for; the way fn-4 found
  them (a model of the fault in ``model/fault_search.py`` and the case generator keeping only vertices that show
  it) would serve.

Results
-------

Each run on the design of commit 8acb4e4 (the RTL of release 1.0), with its own output folder. "First bench" is
that of commit 0024d44 (the read data hold and the reopening wait state); commit 35b57ec adds the FLAGS write while
a swap is armed (below, A third draw), and the final bench the pairs across a draw boundary. The ``--seed 3`` draw
was not run again with the final bench.

.. list-table::
   :header-rows: 1

   * - Run
     - all
     - control
     - survivors
   * - base, ``--seed 2``, bench of fn-6
     - 26 of 30
     - 18 of 20
     - 6, 22, 23, 24, 97, 108
   * - base, ``--seed 2``, first bench
     - 27 of 30
     - 19 of 20
     - 22, 23, 24, 108
   * - base, ``--seed 2``, bench of commit 35b57ec
     - 27 of 30
     - 19 of 20
     - 22, 23, 24, 108
   * - base, ``--seed 2``, final bench
     - 27 of 30
     - 20 of 20
     - 22, 23, 24
   * - base, ``--seed 3``, first bench
     - 27 of 30
     - 16 of 20
     - 2, 4, 23, 99, 102, 104, 107
   * - base, ``--seed 3``, bench of commit 35b57ec
     - 27 of 30
     - 17 of 20
     - 2, 4, 23, 99, 102, 104
   * - base, the check's own draw, every bench here
     - 30 of 30
     - 19 of 20
     - 96 (fn-6)
   * - eco_a, the check's own draw (``make eco_function``), first and final bench
     - 30 of 30
     - 20 of 20 (the fetch valid reset proved equivalent)
     - none
   * - eco_a, the same, bench of commit 35b57ec
     - 30 of 30
     - 19 of 20
     - the fetch valid reset (95 in its draw), whose proof did not decide it that time
   * - eco_b, the check's own draw (``make eco_function``), every bench here
     - 30 of 30
     - 19 of 20
     - the fetch valid reset of fn-6

The check's proof of a mutant is bounded in time, and the runs here shared the machine with the flow, so the
fetch valid reset of eco_a was proved equivalent in one run (fn-6, and the first bench here) and left undecided in
another. With the final bench coverage stayed at 100% of lines and branches on the three revisions (1,601, 1,612
and 1,621 lines), and the eleven base runs pass with the bench's FIGURE lines as before. The ECO patches change
only in their bench sections again; applied to the new sources they give the revisions' RTL byte for byte as
before.

A third draw
------------

``--seed 3`` with the first bench drew another 50:

::

   pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   survivor 2 (all): rtl/vle_arith_pkg.sv:46: bit 1 of 'found_3[2 * i + 1] ? {1'b0, count_3[2 * i + 1]} : {1'b1, count_3[2 * i]}' stuck at 1, in the logic of g_pipe[2].u_fma.trailing (Yosys's $mux, pin Y, bit 1 of 4)
   survivor 4 (all): rtl/vle_out.sv:34: bit 1 of '{fixed, 8'd0} - {8'd0, fixed}' stuck at 1 in '{fixed, 8'd0} - {8'd0, fixed} + 24'h008000', in the logic of u_out.codes (Yosys's $add, pin A, bit 1 of 24)
   survivor 23 (all): rtl/vle_arith_pkg.sv:31: '~value[2 * i + 1]' stuck at 1, in the logic of g_pipe[0].u_fma.trailing
   survivor 99 (control): rtl/vle_ahb.sv:474: u_ahb.snapshot_capture inverted as the condition of 'end else if (snapshot_capture) begin', in the logic of u_ahb.status_count
   survivor 102 (control): rtl/vle_ahb.sv:410: '!snapshot_acknowledge' stuck at 1 in 'core_reset_sync && !command_request && !snapshot_acknowledge', in the logic of u_ahb.reset_acknowledge
   survivor 104 (control): rtl/vle_seq.sv:341: u_seq.alloc_pointer[1] inverted in 'alloc_pointer + 3'd1', in the logic of u_seq.alloc_pointer (Yosys's $add, pin A, bit 1 of 3)
   survivor 107 (control): rtl/vle_core_ctl.sv:218: u_core_ctl.execute_swap stuck at 1 as the condition of 'if (swap_late) begin', in the logic of u_core_ctl.swap_index_next

Both bars held. One of the seven now has a test.

Survivor 107 keeps the SWAP index loading from the held command's data in every cycle in which that data lies
ahead of the count, so an unversioned command written while a swap is armed moves K. The interface (section
Register map) says that register bits not listed are ignored on writes. The swap run now sends, right after its
first SWAP and while that swap is armed, a FLAGS write with no flag bit set and bits 15:3 of a vertex index 8 ahead
of K, and the draw must still change state at K. The mutant then lit eight vertices with the old state::

   ERROR [core cycle 13910, hclk cycle 6182] color mismatch: vertex 215 (case vertex 0, state swap B)

The other six:

- 2 and 23 change the trailing-zero count of an FMA pipe's addend, which sets its sticky bit; like fn-4's survivor
  0, such a fault changes a result only on a rounding tie.
- 4 moves the rounding offset of the conversion to 8-bit color codes by up to two units of the fixed-point
  fraction, so a code changes only for a color within two units of a step.
- 104 makes the allocation pointer step through slots 0, 3, 2, 1, 4, 7, 6, 5 while loads and retirements keep their
  order, so a vertex waits for a slot that retires later; colors stay right, and the workload run printed
  ``FIGURE vertex_cycles_8l 96`` against 95. The bench holds that figure to the goal of at most 99, so it passes.
- 99 loads the fabric's status registers from the snapshot's data lines in every cycle except the capture, so
  STATUS shows a new snapshot a few hclk cycles before the capture that the interface times it by, and the same
  values after it. Only a read timed to the snapshot's own edges would show it, which the bench cannot see from
  the ports. 102 lets the fabric acknowledge a core reset while it still acknowledges a snapshot; what that changes
  at the ports was not worked out.

No draw of the ECO revisions other than the check's own was made.
