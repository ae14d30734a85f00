Clock gates on register enables
===============================

Run: ``make layout``, ``make clock_report`` and ``make power_ratio`` on a trial of the flow in which
synthesis turns register enables into scan-capable kit clock gates (sg13g2_slgcp_1, at least 8
bits a gate) in the always-on units, from the RTL of commit c025a28. The trial was not merged.

Idle power in a dropout was 43% of full load, against 15%, because registers that hold their
value through a multiplexer, and the clock tree leaves that drive them, keep switching. Synthesis
at first inferred no gate at all. It refuses an enable read from a register whose clock and clear
one input can both change, and scan_mode does that everywhere through the test clock muxes and
the scan bypass of each reset synchronizer. The trial therefore synthesized a reset synchronizer
without the bypass and put the bypass mux back into the netlist, which equivalence then proved
against the real RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without gates
     - With gates
   * - Inferred gates
     - 0
     - 589, over 4,497 bits
   * - Cells, synthesized / routed
     - 106,054 / 124,235
     - 95,842 / 116,625
   * - Setup WNS, slow (worst mode)
     - +0.747 ns
     - +0.227 ns (scan_shift)
   * - Hold WNS, fast
     - +0.115 ns
     - +0.114 ns
   * - core_clk insertion, slow, high_rate
     - 2.630 ns
     - 3.389 ns (limit 3.0)
   * - clk_hi insertion, slow
     - 2.787 ns
     - 3.616 ns (limit 3.0)
   * - Idle / full-load standard-cell power
     - 30.9 / 71.1 mW (43.4%)
     - 20.6 / 65.9 mW (31.2%)

Both power figures come from the first idle window, in which the front end still offered events
into the dropout; the quiet-link window now in use gives 42.1% without gates. The ratio fell by a
quarter but stays over 15%, and the clock insertion budget broke: the tree
builder put a two-inverter tree behind every gate, although each drives 8 flops or fewer, and
balanced every other branch to that depth. Of the 20.6 mW left in idle, about 10 mW is clock
trunk up to the branch gates and the always-on leaves, which gates at the leaves cannot stop.
The register file's write enables cross from hclk under an exception, so synthesis left them
ungated (2.1 mW).

We did not merge the trial. Meeting 15% needs idle under about 9.9 mW, which takes gates high in
the trees that close in a dropout (per unit on the core and decoder branches) and gating of the
register file, both changes to the RTL and its clock structure, and a tree that is not rebuilt
behind leaf gates. The ratio stays an open item.
