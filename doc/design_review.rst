Design review findings
======================

The plan was reviewed twice before the RTL was written, each time by readers who had only the requirements and
the plan. Every finding below came with a failing case. The table gives the case in short, its severity, the fix
that the design now carries (or why there is none), and the bench run or flow run that shows it. Bench runs are
named by their ``+test=`` argument, as in the testbench. The second review's findings are R14 to R19.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A SWAP written while the last vertices of draw A were still upstream tagged them with draw B's state, and
       releasing B only after a drain emptied the engine at every draw.
     - serious
     - SWAP carries K, the index of B's first vertex, and the core switches exactly at K. The host releases B once
       STATUS shows the swap armed. A SWAP that arrives after vertex K applies at once and sets LATE.
     - bench ``swap``
   * - R2
     - A fabric reset in mid-draw set the version bit that the core sampled, so the rest of the draw was lit from
       half-written state.
     - serious
     - The core owns the version and the fabric learns it from the status snapshot. See also R14.
     - bench ``fabric_reset``
   * - R3
     - A table write was pending when the core entered reset, its acknowledge never came, and a following SWAP
       held HREADYOUT low indefinitely.
     - serious
     - While the fabric sees the core in reset, the pending command is dropped with LOST and every command gets
       ERROR, so the bus is never held.
     - bench ``core_reset``, crossing unit bench
   * - R4
     - With no logic between pin and flop, the output register saw ``col_out_ready`` a cycle late, and the AHB
       slave could not form its data-phase response.
     - serious
     - ``col_out_ready`` enables the output register's load through one mux level. The AHB address phase is
       decoded into the flops that drive HREADYOUT and HRESP, and reads take one wait state.
     - bench ``backpressure`` and link and AHB assertions in every run, port paths in the placed timing report
   * - R5
     - Steps held only multiply-adds, so a vertex outside a spot cone was still lit, and a negative N·L subtracted
       diffuse light.
     - serious
     - Every FMA operation has a result mode: plain, clamp at zero, or a select that gives zero when a named
       operand is negative (or, per R16, zero or negative).
     - bench ``lightmix``, model comparison against double precision
   * - R6
     - With steps five cycles apart, low slots ran alone at the end of each round and a vertex took about 124
       cycles against 99. The starvation bound was also understated.
     - serious
     - Lights are interleaved inside a slot, the sequencer model measures both select policies before the RTL,
       and the bound is stated as the current and the next vertex of every higher slot. See also R17.
     - sequencer model, bench ``workload`` (``FIGURE vertex_cycles_8l``), bench ``starvation``
   * - R7
     - At 24 registers a slot a six-way write select on every bit cost about 24,600 cells.
     - serious
     - The register file is banked by writer, and each register has its own clock gate, so a bit costs no write
       select at all.
     - first synthesis, cells per unit (run ``synth-1``)
   * - R8
     - Macro hold buffers, scan hold buffers and clock cells exceeded the reserve, and the block neared 60,000
       cells.
     - serious
     - A larger reserve, macro clock pins hung on the register tree after clock tree synthesis, and ``NUM_PIPES``
       set from the first synthesis.
     - cell counts after synthesis and placement in the run table
   * - R9
     - The specular index reached the lookup a cycle after the dot product's result and the lookup then took 7
       cycles, so the interpolated operand came at 8.
     - serious
     - The special unit and the specular lookup take 6 cycles from their input register, which is loaded over the
       bypass. The RTL asserts the 7-cycle latency.
     - RTL assertion, active in every bench run, and through core reset pulses of 2 to 6 edges in bench
       ``core_reset``
   * - R10
     - An FMA result reached the file at the end of the cycle in which a late step read it, so the step saw a
       stale value.
     - moderate
     - The file is written on the same edge that loads the result register, and OP bypasses from the result
       registers.
     - bench ``starvation`` and ``backpressure`` (irregular issue), arithmetic unit benches
   * - R11
     - A second SWAP a few cycles after the first made the pending version writable while slots still read it.
     - moderate
     - SWAP gets ERROR while a swap is pending.
     - bench ``swap``, crossing unit bench
   * - R12
     - A registered parameter address made the row arrive a cycle after the register operands, and back-to-back
       macro pairs left one macro facing away from the pipes.
     - moderate
     - The select drives the parameter RAM address pins directly, and macros are placed as face-to-face pairs
       around tapped channels.
     - select path slack in the placed timing report, floorplan check in CI
   * - R13
     - The link budgets left out uncertainty, setup and clock-to-output.
     - moderate
     - 592 ps from the vertex pins and 491 ps to the color pins before the derate, with port delays counted from
       the registers' mean clock arrival.
     - port paths in the placed timing report
   * - R14
     - A fabric reset cleared the fabric's pending state while a swap was armed and the old version undrained, so
       the next snapshot made a version in use writable.
     - serious
     - After a fabric reset the fabric treats a swap as pending until a snapshot taken after the reset shows no
       swap armed and the old version drained. Both resets close with a four-phase handshake before either
       channel reopens, so no snapshot from before the reset can be judged.
     - bench ``fabric_reset``, crossing unit bench (fabric reset with a swap armed)
   * - R15
     - The asynchronously asserted reset reached synchronous reset inputs untimed, so one flop could see it a cycle
       before its neighbour and write a live parameter row.
     - serious
     - Each reset synchronizer is followed by two plain flops, and every functional flop takes the last one as a
       synchronous reset, so both edges of the reset are timed.
     - reset paths in the placed timing report
   * - R16
     - The specular switch tested only for a negative N·L, so a panel lit exactly edge-on (N·L = 0, N·H > 0)
       received specular light that OpenGL removes.
     - serious
     - A second select mode gives zero when its operand is zero or negative, and the specular switches use it.
     - bench ``lightmix`` (N·L exactly 0), arithmetic unit bench
   * - R17
     - At one step in three cycles, fixed priority left the oldest slots running alone at the end of each round,
       for about 111 cycles a vertex.
     - serious
     - Point and directional draws run a program without the spot operations in which every step comes exactly
       four cycles after the last, so ready slots interleave without gaps and fixed priority loses about one cycle a
       vertex (93.1 in the sequencer model). 99 cycles under fixed priority is the model's pass limit. Draws with
       spot lights run the longer uniform program and stay above 99 cycles.
     - sequencer model, bench ``workload`` (``FIGURE vertex_cycles_8l 94``)
   * - R18
     - A core reset shorter than the fabric's synchronizer could end before the fabric withdrew its command, so the
       restarted core executed a stale SWAP.
     - serious
     - The core holds its reset indication until the fabric acknowledges it with the command request low (or is
       itself in reset), and ignores the command channel and keeps ``vtx_in_ready`` low until then.
     - crossing unit bench (short core reset), bench ``core_reset``
   * - R19
     - K had no wrap rule, so a SWAP for a draw starting after the 16-bit count wrapped could be taken as late.
     - moderate
     - A SWAP is late when bit 15 of (K minus the accepted count) modulo 65,536 is set. The host sends SWAP at most
       32,767 vertices ahead of K.
     - crossing unit bench (lead of 32,767 and 32,768, across the wrap)
