place-probe: how to place
=========================

Placement probes on the synth-1 netlist (about 88,000 movable cells), before the final scripts. Two global
placements were compared, each followed by the same repair at SS.

.. list-table::
   :header-rows: 1

   * - global placement
     - its run time
     - after repair_design
     - after repair_timing
     - after detailed placement
   * - timing driven
     - 1,812 s
     - WNS -248 ps
     - stalled, stopped after 20 minutes
     - not reached
   * - wire length only
     - 116 s
     - WNS -254 ps, TNS -28.5 ns, 192 endpoints
     - WNS +0.1 ps (534 s)
     - WNS -2.6 ps, TNS -8.3 ps

Timing-driven placement cost half an hour and gave repair nothing to start from, and its repair_timing reported
17,240 violating endpoints at a positive WNS and made no progress. Placement for wire length is what the flow now
uses. The worst paths of the wire-length run all ended at the register file's read ports and started at the
issue grant register, whose fanout tree took about 800 ps before the read mux. The register file now reads each
register through masks decoded from the issued pc (place-1), which removed that tree from the path.

Hold and the select path were not measured on these databases.
