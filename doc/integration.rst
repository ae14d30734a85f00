Slot Synchronizer Integration
=============================

``slot_sync`` is hardened as one flat block of 3,131 by 2,087 um in IHP SG13G2, with its signal
pins on Metal2 and Metal3 at the die edge (ingress west, decoder east, AHB-Lite, clocks and scan
south) and its supply on TopMetal1. The chip feeds it from a TopMetal2 grid, which the block leaves
free. Ports and protocols are in the Slot Synchronizer Interface.

Supply pins
-----------

The block has one supply and one ground, VDD and VSS at 1.2 V nominal, with no power switch or
second domain. Their pins are the block's TopMetal1 straps, which run vertically over the whole
core. The SRAMs' VDD!, VDDARRAY! and VSS! join VDD and VSS inside the block.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - Pitch
     - Extent
   * - VDD
     - TopMetal1
     - 41, first at x = 66.78 um
     - 2.2 um
     - 75.6 um
     - y = 11.1 to 2,075.4 um
   * - VSS
     - TopMetal1
     - 41 full straps, first at x = 28.98 um, and two short pieces at x = 3,099.98 um
     - 2.2 um
     - 75.6 um
     - y = 10.7 to 2,075.4 um

Below TopMetal1 the grid uses Metal5 only over the SRAMs, where it carries their Metal4 supply
stripes up to the straps. Standard-cell rails on Metal1 reach the straps through via stacks.

Chip grid above the block
-------------------------

TopMetal2 belongs to the chip. We assume that the chip runs horizontal TopMetal2 straps over the
block, VDD and VSS taking turns:

* width 10 um, on a pitch of 150 um for each net, so that neighbouring straps of the two nets are
  75 um apart (65 um of space, well clear of the 5 um that rule TM2.bR asks of wide lines);
* the first VDD strap centred 75 um above the block's origin, and the first VSS strap 150 um
  above it;
* a TopVia2 array wherever a strap crosses a TopMetal1 strap of its own net.

Over the block this gives 14 VDD and 13 VSS straps. Their crossings with the block's straps are
the feed points: 574 for VDD and 535 for VSS. ``make power_sources`` computes them from the final
DEF and writes them to ``signoff/power_sources.toml``, which the static IR analysis takes as its
sources. A chip whose grid has another pitch or offset should regenerate that file with its own
figures (``CHIP_STRAP_PITCH``, ``CHIP_STRAP_WIDTH`` and ``CHIP_STRAP_FIRST`` in ``power.mk``).

No TopMetal2 in the block
-------------------------

The block draws nothing on TopMetal2: no strap, pin, label or fill. ``make check_top_metal`` reads
the merged GDS and counts the shapes on TopMetal2's GDS layer, every datatype and every level of
the hierarchy, taking the layer number from the kit's layer properties. It fails on any shape. The
final layout has none. ``make check_top_metal_bad`` writes a small GDS with one TopMetal2 shape
and passes only if the check fails on it.

Power
-----

Power is taken at the typical corner (1.2 V, 25 C) in high-rate mode, on the final netlist with its
extracted parasitics, from activity that the testbench produces on that netlist.
``make power_ratio`` on the final layout runs two windows of the testbench and reports the
standard-cell power of each. The SRAM macros are left out of the ratio, as the specification's
limit is on standard cells.

* Full load is 4 us of the workload run, from 85 us, while all four lanes take an event every
  tdc_clk cycle and the symbol stream and the extrinsic return both run. The acquisition bank is
  gated in this window, since the workload starts no dwell.
* Idle is 0.8 us of the dropout run, from 60.0 us, after the dropout has closed the branch gates
  and before the testbench's histogram reads open one again. A dropout means a lost link, so the
  photons and the extrinsic return are held off from 200 ns before the window.

Each window is checked as it is dumped (events, beats, extrinsic words and register accesses at
the ports), and the report checks that every branch clock gate was shut through the idle window.

.. list-table::
   :header-rows: 1

   * - Window
     - Standard cells, mW
     - Sequential, mW
     - Combinational, mW
     - Clock tree, mW
     - SRAMs, mW
   * - Full load
     - 71.12
     - 36.34
     - 8.87
     - 25.91
     - 44.90
   * - Idle
     - 29.94
     - 16.03
     - 0.19
     - 13.72
     - 0.01

The dumps annotate every pin of the netlist (451,672 pins). Idle standard-cell power is 42.1% of
full load, against the specification's limit of 15%, so this target is not met. The idle figure
comes mostly from registers and clock tree leaves that keep their clock in a dropout, because
they hold their value through a multiplexer and not behind a clock gate: the clock trees of the
always-on core branch, tdc_clk, the decoder side of clk_hi and hclk, the decoder port's FIFOs, the
tdc side of the ingress FIFOs, the register file and the NCO.

IR drop
-------

The sign-off command's power and ir checks were run on the final layout of commit f52104f with the
feed points above as the only sources (``signoff run`` with ``--only power,ir``, which reads
``signoff/power_sources.toml`` through the configuration). Its power comes from the whole workload run (140 us)
rather than a window, so it differs from the table above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Power, all
     - 125.8 mW
     -
   * - Power, SRAMs
     - 34.1 mW
     -
   * - Static drop, VDD
     - 1.5 mV (0.12%)
     - 3%
   * - Static drop, VSS
     - 0.9 mV (0.07%)
     - 3%

The 3% per rail is the block's share of the chip's budget. The drop in the chip's grid and
package adds to it.
