Slot Synchronizer Integration
=============================

``slot_sync`` is hardened as one flat block of 3,131 by 2,087 um in IHP SG13G2, with its signal
pins on Metal2 and Metal3 at the die edge (ingress west, decoder east, AHB-Lite, clocks and scan
south) and its supply on TopMetal1. The chip feeds it from a TopMetal2 grid, which the block leaves
free. Ports and protocols are in the Slot Synchronizer Interface.

Clocks
------

The chip provides five clocks. They are mutually asynchronous, and the block makes no
assumption about their phase. The clock pins sit at the east end of the south edge, near the
die centre, and the block's trees start there.

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Source on the chip
     - Used for
   * - clk_hi
     - 111 MHz, or 125 MHz for the 125 MHz grade
     - chip clock generator
     - decoder interface always, core in high-rate mode
   * - clk_lo
     - 40 MHz
     - station's disciplined reference
     - core in low-rate mode
   * - tdc_clk
     - 100 MHz
     - TDC front end
     - ingress write side and TDC time
   * - hclk
     - 50 MHz
     - fabric clock
     - AHB-Lite slave
   * - scan_clk
     - 25 MHz
     - tester
     - every scan flop during shift and capture

clk_hi must run whenever the decoder interface is in use, whatever the rate. clk_lo may be
absent in high-rate mode: the block watches both core clocks from hclk and refuses a switch to a
clock that is absent. If clk_lo stops in low-rate mode, hresetn and then core_rst_n bring the
core up on clk_hi (see Outcomes where requests meet in the Slot Synchronizer Interface).
The port budgets of the Slot Synchronizer Interface count from the mean clock arrival at the port
registers, which the timing models give as each clock pin's latency.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - How it is entered
     - Pins held
   * - high_rate
     - after core_rst_n, or a write of 0 to RATE
     - scan_mode = 0, scan_en = 0
   * - low_rate
     - a write of 1 to RATE while clk_lo is present
     - scan_mode = 0, scan_en = 0
   * - scan_shift
     - scan_mode = 1, with scan_en = 1 to shift and 0 to capture
     - scan_mode = 1

A rate switch stops the core clock for 26 to 92 ns while the loop flywheels. No event is lost
across it: the symbol in progress at the switch keeps its number and its start, and the mappers
hold their FIFOs for a few core cycles after the switch while the NCO moves its grid (7 to 10
clk_lo cycles from high to low rate and 3 or 4 clk_hi cycles from low to high in the rate-switch
runs of ``make throughput`` at both grades), which the FIFOs absorb. A link dropout is a register setting within either rate mode, not a mode of its own.

Resets
------

Each domain has its own active-low reset pin, asserted asynchronously. The resets may be
asserted and released in any order, alone or together. Each must be held low for at least
100 ns, four clk_lo periods, so that the slowest clock captures it. core_rst_n, tdc_rst_n and
dec_rst_n are released through synchronizers inside the block and need no timing from the chip.
hresetn must be released synchronously to hclk, as the AHB-Lite protocol has it, because it is
timed as an hclk input with the bus's 8 ns budget. After a release, each port accepts its first
transfer only after the number of cycles that the Slot Synchronizer Interface gives.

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

Metal fill and density
----------------------

The block's GDS holds the router's filler cells but no metal or active fill, and the kit's
density rules are not checked on the block alone. Density is judged over windows that cross the
block's edge, and the chip's TopMetal2 and its own fill change it, so fill is left to the chip,
which must fill over the block as over any other area.

Scan
----

Every functional flop outside the glitch-free mux is a scan flop, in 16 chains of near equal
length. scan_in[15:0] and scan_out[15:0] are on the south edge. scan_out is held low while
scan_mode is 0, so the chip may leave it unconnected or share the pins. Chains cross clock
domains only through lockup latches, so a single scan_clk shifts every chain. scan_en is a
scan_clk input with the mode's 16 ns budget, like scan_in, and its buffer tree inside the block
is timed from the pin to every scan enable and clock gate test enable in scan_shift, so the
tester needs no extra setup time for the change between shift and capture.

Spare cells
-----------

The block carries spare cells for metal-only ECOs, in 67 clusters of 16 spares and 4 tie cells.
They are added after global placement, before the repairs and legalization of the placement
stage. We cut the core into tiles of about 260 um. Every tile whose rows cover at least 30% of it
gets one cluster, at the free place nearest its centre and clear of the SRAMs and their halos.
Each cluster is packed into a block of rows about as wide as it is high, and lies within about
30 by 40 um once legalized.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
     - In the block
   * - nand2
     - sg13g2_nand2_1
     - 2
     - 134
   * - nor2
     - sg13g2_nor2_1
     - 2
     - 134
   * - and2
     - sg13g2_and2_1
     - 2
     - 134
   * - or2
     - sg13g2_or2_1
     - 1
     - 67
   * - xor2
     - sg13g2_xor2_1
     - 1
     - 67
   * - mux2
     - sg13g2_mux2_1
     - 1
     - 67
   * - inv
     - sg13g2_inv_1
     - 2
     - 134
   * - buf
     - sg13g2_buf_1
     - 2
     - 134
   * - flop
     - sg13g2_dfrbpq_1
     - 3
     - 201
   * - tie
     - sg13g2_tielo
     - 4
     - 268

The 1,072 spares are 0.8% of the other standard cells. The west region holds 43 clusters. The
channel along the south edge and the two channels between the SRAM rows hold 7 each, and three
stand in the strips beside and between the histogram SRAMs. Every standard cell of the final
layout lies within 436 um (Manhattan) of a cluster's centre. The farthest are in the narrow
strip east of the histogram SRAMs, whose tiles are mostly macro. The placement stage lists each
cluster's site in ``build/flow/reports/spares.txt``.

* Every input is held low by a tie cell of its cluster, with at most eight pins on a tie, and every
  output is open. The flops therefore sit in reset at 0, and they are on no scan chain.
* Names give the cluster and the kind: ``spare_12_nand2_1`` is the second NAND2 of cluster 12, its
  ties are ``spare_12_tie_0`` to ``spare_12_tie_3`` and their nets ``spare_12_low_0`` to
  ``spare_12_low_3``.
* The gates and ties are dont_touch, so the repairs of later stages leave them. The flops are
  not, because the clock tree builder stops on a dont_touch register.
* The flow's reports count the spares and their ties apart from the design's cells
  (``spare_cells``, 1,340 in all, beside ``cells`` and ``placed_cells``). Their area, 0.3% of the
  core, is in the utilization.
* ``make check_floorplan`` holds the count, the mix of each cluster, the ties and the spread. It
  also runs the placement with the spares removed and with all of them moved into the core's
  south-west corner, and fails unless the check fails on each for that fault.

A metal-only ECO takes the spares on the routed database, with every cell where it stands.
``eco/eco.tcl`` did so for the register address change on the release 1.2 layout, and eco/README.rst
gives the commit at which its make rules run. It is the pattern for the next one:

#. The RTL change is a patch in eco/, which make applies to a copy of the design files
   (``make eco_source``). Synthesis of that copy (``make eco_synth``) gives the netlist that the
   changed layout must equal.
#. Read the final database and the constraints, and start an incremental route with
   ``global_route -start_incremental``, with no capacity held back on any layer so that the new
   wires need no room from the old ones.
#. Find the changed registers, and the nets that drive the change, by name in the database.
#. Find the free spares by query: the name prefix, the master, and an open output. Spares whose
   boxes lie within 15 um of each other form a cluster. Join the nearest register and cluster
   pairs first. A cluster gives one 2:1 multiplexer from its mux2 and one more from two AND gates,
   an OR gate and an inverter.
#. Clear dont_touch on each spare that takes part, take its inputs off their tie nets, and connect
   it. A signal that many clusters need reaches them through a spare buffer in each, every cluster
   joining the nearest point already reached. One gate driving all of them broke the slew limit
   (3.6 ns), and a chain through them missed setup at 8.0 ns.
#. Destroy the wires of every net whose pins changed (``odb::dbWire_destroy``), the tie nets that
   lost a pin among them, end the incremental route with ``global_route -end_incremental``, and run
   ``detailed_route``. The router reroutes only those nets, in seconds, and cures their antenna
   violations with jumpers.
#. Run the final stage (``flow/final.tcl``), the GDS merge and the picture on the result, then the
   sign-off configuration of the change with its ``[frozen]`` table (``eco/slot_sync_eco.toml``
   and ``eco/slot_sync_125_eco.toml``), whose equivalence compares the layout with the new
   synthesis.

A tie that loses all its pins stays in place with its net open. The new vias reach the cells'
pins on Metal1, so Metal1 to Metal5 and Via1 to Via4 are cut again. The base layers and the top
metals do not change. The router also moves some neighbouring nets by a jog beside a changed pin
(22 in the first change), whatever their priority.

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
     - 72.12
     - 36.83
     - 9.30
     - 25.99
     - 44.90
   * - Idle
     - 6.92
     - 2.88
     - 0.19
     - 3.86
     - 0.01

The dumps annotate every pin of the netlist (458,510 pins). Idle standard-cell power is 9.6% of
full load, within the specification's limit of 15%, on the layout of commit 3df9f57. In a dropout
nine root gates stop every register but about 1,200: the NCO, the dropout and rate control, the
register request path, the tdc side's port flags and discard counters, the extrinsic discard, the
AHB-Lite slave and the switch's own chains. ``make power_ratio`` gives the power of each clock and
branch in both windows.

IR drop
-------

The sign-off command's power and ir checks ran on the final layout of commit 3df9f57 in the
release run (``make signoff`` from a clean checkout of eceb923), with the feed points above as the
only sources, which it reads from ``signoff/power_sources.toml`` through the configuration. Its
power comes from the whole workload run (140 us) rather than a window, so it differs from the
table above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Power, all
     - 126.8 mW
     -
   * - Power, SRAMs
     - 34.1 mW
     -
   * - Static drop, VDD
     - 1.1 mV (0.092%)
     - 3%
   * - Static drop, VSS
     - 1.02 mV (0.085%)
     - 3%

The 3% per rail is the block's share of the chip's budget. The drop in the chip's grid and
package adds to it.

Views
-----

``make views`` builds the hand-off views from the final layout into ``build/views``. The abstract
and the timing models are also kept under ``views/``, where ``make update_views`` copies them from a
build, and the sign-off compares the kept files with a fresh build.

.. list-table::
   :header-rows: 1

   * - File
     - Kept in views/
     - Contents
   * - ``slot_sync.gds``
     - no
     - Layout, a copy of the flow's final GDS
   * - ``slot_sync.lef``
     - yes
     - Abstract with signal pins on Metal2 (south) and Metal3 (west and east), VDD and VSS on
       TopMetal1, and obstructions on Metal1 to Metal5 and TopMetal1
   * - ``slot_sync_<mode>_<corner>.lib``
     - yes
     - Timing model for high_rate and low_rate at the slow, typ and fast corners, at 111 MHz
   * - ``slot_sync_125_<mode>_<corner>.lib``
     - yes
     - The same models under the 125 MHz grade's constraints
   * - ``slot_sync.v``, ``slot_sync_power.v``
     - no
     - Final netlist without and with supply pins
   * - ``slot_sync_max.spef``, ``slot_sync_min.spef``
     - no
     - Parasitics at the maximum and minimum interconnect corners, the platform's extraction with
       its capacitance scaled by 1.12 and 0.88
   * - ``slot_sync_<mode>.sdc``, ``slot_sync_125_<mode>.sdc``
     - no
     - Constraints of each mode and grade as the sign-off reads them, with the sourced files
       written in after a first line that sets the grade's clk_hi period

We write each timing model in a session of its own, with one corner's libraries loaded, because
with several loaded the fast model took the slow delays. The slow models take the maximum
interconnect corner, the fast ones the minimum and the typical ones the nominal extraction. The
constraints are read without set_driving_cell, so that no driver on a clock port is counted into
the arcs.

* The models carry no clock uncertainty, and their delay arcs carry no derate. The chip applies its
  own uncertainty and 5% derate to them. Their setup and hold checks at the inputs already hold
  the block's derate.
* A model leaves out exceptions given with -through or -to (the lockup links, the crossings
  between clocks), so the arcs of the reset and scan inputs can be tighter than in the block. The
  arcs of the budgeted ports are not affected.
* The constraints source the sign-off's port budget procedures, as the block's own files do.

``make check_views`` holds the abstract to the netlist's ports and to the edge of each port's
interface, and each model to the final layout's port slacks and arrivals at its corner, within
10 ps. ``make check_views_bad`` must see it fail on a pin moved to the west edge, a removed setup
arc and a slow model named fast (``tests/cases``).
