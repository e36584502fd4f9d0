synth-3: state registers keep their encoding
============================================

The sign-off's ``rtl`` check compared the stitched netlist of the first stitched run with the RTL and failed:

::

   fail outputs: 2 of 164 outputs differ from the RTL: ahb_hrdata[8], ahb_hrdata[10]
   fail registers: 4766 of 12716 ... differ: u_ahb.param_address[0] ...

Yosys's FSM pass had recoded ``u_ahb.phase`` one-hot and kept its name, so the netlist's ``phase[2]`` (phase is
PARAM) was paired with the RTL's binary bit 2, and every register behind it compared as different. Synthesis now
runs with ``-nofsm``, so every state register keeps the encoding written in the RTL.

That alone did not make the check pass. On the ``-nofsm`` netlist (run of the stitched database of 05:02):

::

   fail outputs: 2 of 164 outputs differ from the RTL: ahb_hrdata[8], ahb_hrdata[10]
   fail registers: 4638 of 12719 registers' next states differ from the RTL: g_pipe[1].u_fma.stage2_slot, ...
   note: 196 registers of the RTL have no partner: ..., g_pipe[3].u_fma.stage2_slot[1], ...
   note: 32 registers of the final netlist have no partner: g_pipe[1].u_fma.stage2_slot[0], ...

The unpaired registers point at registers that synthesis merged or renamed (equal stage registers of several FMA
pipes among them). The cause is still being traced, and the check stays open.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - SLVT
   * - with FSM recoding (place-1 RTL and flow)
     - 71,348
     - 19.3%
   * - ``-nofsm``
     - 71,035
     - 19.0%
