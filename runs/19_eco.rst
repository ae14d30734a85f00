Register address ECO
====================

Release 1.2 listed the register request bus as a qualified crossing, held from before the toggle
that announces it until the toggle's answer. The timed rate change runs of runs/18 found that each
histogram's input stage loaded the bus into stage1_address in every core_clk cycle without an
event, outside any synchronized request, and dropped it. This record covers the lock's testbench,
the survey of every flop that takes the bus, the change, and its metal-only ECO on the routed
database of release 1.2, which stays frozen.

Locked testbench
----------------

The lock now holds the testbench revision that runs/18 prepared as a patch, and the patch and
``make bench_revision`` are retired. Its bad cases run against the locked files in
``make bench_bad``, which is one of the own checks' bad cases:

.. list-table::
   :header-rows: 1

   * - Bad case
     - 111 MHz
     - 125 MHz
   * - NCO measured flag set early (core_ticks_measured_early.sed)
     - fails the dropout run
     - fails the dropout run
   * - CORE_TICKS_HI reset to 3277 (core_ticks_hi_reset.sed)
     - fails the register run
     - fails the register run
   * - Decoder gate opened with the reset released (decoder_gate_reset_inverted.sed), 64 random
       starts
     - reset check fires from 4, the RTL passes all 64
     - reset check fires from 4, the RTL passes all 64
   * - Free run guard with clk_hi at 3.0 ns
     - fires
     -

Survey
------

``make request_survey`` flattens the RTL, follows the request bus registers of the register port
(request_address, request_write, request_write_data) through the logic to every flop whose next
state they reach, and states for each the condition under which it takes the bus. It proves that
condition on two copies of the logic that differ only in the bus, one clock step with the flop
states free, and counts a flop as qualified when its next state cannot depend on the bus while no
synchronized request is in progress (register_access and access_request low). It runs on the
released RTL and on the patched copy.

.. list-table::
   :header-rows: 1

   * - Flops
     - Clock
     - Bus bits
     - Takes the bus when
   * - u_phase_histogram0 to 3, stage1_address[7:0] (32)
     - histogram clock (core_clk)
     - request_address[7:0]
     - released: every cycle without an event, outside any request (unqualified); patched: access_take
   * - u_phase_histogram0 to 3, stage1_write
     - histogram clock
     - request_write
     - access_take
   * - u_phase_histogram0 to 3, access_data[31:0]
     - histogram clock
     - request_write_data
     - access_take
   * - u_register_file.acknowledge_data[31:0]
     - core_clk
     - request_address, request_write
     - state READ
   * - u_register_file.state, branch, lane
     - core_clk
     - request_address
     - state IDLE and a new request
   * - u_register_file strobes (acquisition_start, adjust_valid, slip_valid, nco_capture, dropout)
     - core_clk
     - all three
     - start of the access
   * - u_register_file storage (periods, reciprocals, core ticks, acquisition settings, loop gains,
       window guard, adjust and slip values, pixel offsets)
     - registers clock (core_clk)
     - all three
     - start of the access

Of 1,088 flops in 38 groups that take the bus, the released RTL has the 32 stage1_address flops
taking it outside a synchronized request, and the patched copy none. No flop of hclk or another
clock depends on the bus. The bus bits are over-counted where a wide compare reads every address
bit.

Change
------

eco/histogram_address.patch makes the input stage load access_address only with access_take, and
hold stage1_address otherwise. ``make histogram_address`` binds an assertion into every histogram
that stage1_address changes only in a cycle that takes an event or an access. The locked
workload run passes it on the patched copy over 2,018 cycles a histogram without either, 32 of
them with an access. ``make histogram_address_bad`` sees the released RTL fail it about 1,455
times a histogram.

The other way, the register file presenting access_address gated by its access state, takes
about eight gates at the register file, but stage1_address would still change in each cycle after
an event, and the assertion states the hold. The hold needs a 2:1 multiplexer on each of the 32
flops. Its select is the D input of the unit's stage1_valid register, mapped_valid or access_take,
which is high exactly when the stage loads.

ECO
---

``make eco_layout`` runs eco/eco.tcl on build/flow/final.odb and writes the changed database, DEF,
netlist, GDS and picture under build/eco/flow. The stage finds the registers and their enables by
name, and the free spares by prefix, master and open output.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Hold multiplexers
     - 32: 17 from a cluster's mux2, 15 from two AND gates, an OR gate and an inverter
   * - Enable buffers
     - 26, one for each unit in each cluster that it uses
   * - Spare cells used
     - 103 of 1,072, in 17 of 67 clusters
   * - Register to cluster
     - 353 um on average, 726 um at most
   * - Nets whose pins change
     - 203, their wires removed and routed anew
   * - Nets rerouted in all
     - 225: the 203, and 22 neighbours that the router moved by a jog beside a changed pin
   * - Router markers, wiring faults, antenna
     - 0, 0, clean (jumpers on 8 nets)
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - Masks that change
     - Metal1 to Metal5 and Via1 to Via4 (nine)
   * - Masks that stay
     - every base layer, TopVia1, TopMetal1, TopVia2 and TopMetal2

Every new via lands on a cell pin on Metal1, so Metal1 and Via1 change with any spare that is
used. Two trials tried to keep more masks. Limiting the changed nets to Metal2 and Metal3 moved
50 neighbours in place of 22 and still changed Metal4 and Metal5, where the touched nets' old
wires were removed. The router's own top layer at Metal3 routes every net with wire above it anew,
and its first pass had 130,000 violations, so it was stopped.

The first layout gave every unit's enable to all its cluster buffers from the one NAND gate that
drives the stage1_valid register: slew reached 3.65 ns against the limit of 2.51 ns, and the gate
had 0.40 pF against 0.30. A chain through the buffers cured that, but put seven buffers on the
enable of histogram 1 and missed setup at 8.0 ns by 0.066 ns, from mapped_valid to
stage1_address[5]. With a tree, each cluster's buffer joining the nearest point already reached,
the 125 MHz sign-off's setup slack equals that of the released layout in every mode, and hold is
within 2 ps of it.

Frozen check
------------

The changed configurations (signoff/slot_sync_eco.toml and signoff/slot_sync_125_eco.toml) take
each grade's locked limits, the patched copy's design file and synthesis, and a ``[frozen]`` table
that starts from the released final DEF. It keeps ports, pins, pin order, outline, placement, base
layers and the clock tree, and holds the top metals. Goals bar any added or moved cell, and hold
the rerouted nets to the 203 whose pins change. The 22 jogged neighbours break that goal, which
signoff/pending lists as open: neither giving every other net priority in detailed routing nor
dont_touch on them kept their wires. A trial that gave every other net the FIXED wire type found
the cause: the router then keeps those wires, and stops because 15 pins of the used spares, most of
them outputs that were open when the layout was routed, have no way in left. A second trial, on the working tree of b651029, planned those nets with the change: every net
with wire on Metal1 or Metal2 over one of the 135 cells whose pins change (230 nets, found from the
released and changed DEFs), and gave every other net the FIXED wire type for the detailed route, then ROUTED
again. The route ended with no violation and jumpers on 7 nets, and changed 222 nets: the 203 and
19 of the 230, none outside the plan. The ECO stage does not do this yet, so the signed-off layout
is the one above.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow corner unless named)
     - Released, 111 MHz
     - ECO, 111 MHz
     - Released, 125 MHz
     - ECO, 125 MHz
   * - Setup, high_rate / low_rate / scan_shift
     - +1.801 / +1.957 / +1.055 ns
     - +1.801 / +1.957 / +1.055 ns
     - +0.822 / +1.453 / +0.581 ns
     - +0.822 / +1.453 / +0.581 ns
   * - Hold, slow / fast
     - +0.359 / +0.112 ns
     - +0.361 / +0.112 ns
     - +0.359 / +0.112 ns
     - +0.361 / +0.112 ns

The ECO's paths from mapped_valid through the enable tree to stage1_address are not the worst of
any mode. The ECO figures come from the whole sign-off runs below. The released figures are those
of runs/18.

Timed rate change
-----------------

``make eco_rate_change_timed`` runs the timed rate change runs on the changed netlist with the SDF
of its own parasitics, and fails on any timing check at the histogram input stages from 1 us on.
``make eco_rate_change_timed_bad`` runs them on the released layout, which must show such checks.

.. list-table::
   :header-rows: 1

   * - Run, timing checks from 1 us
     - Released layout
     - ECO layout
   * - 111 MHz, slow corner
     - 161: 149 at synchronizer first stages, 12 at stage1_address
     - 149, all at synchronizer first stages
   * - 111 MHz, fast corner
     - 115: 110 at synchronizer first stages, 5 at stage1_address
     - 110, all at synchronizer first stages
   * - 125 MHz, slow and fast corners
     - none
     - none

The runs are from the working tree of e634466, whose changed layout is the same DEF as the clean
checkout's below, and the released layout's from the same build. Every run passed its own checks
(four switches, no runt, no event lost, RING_LATE 0). No timing
check fell at u_slot_mapper3.entry_time in any of the eight runs, so there is nothing left to
trace there. The checks before 1 us fall while the resets are asserted and the request bus flops,
which have no reset, are unknown.

Equivalence
-----------

The sign-off's equivalence check proved the changed netlist equal to the synthesis of the patched
copy in both whole runs below (6 of 6 items, with scan_en at 0), and its RTL check matched the
patched RTL (7 of 7). CI runs the same equivalence check, with the frozen check, on every commit.

Whole sign-off
--------------

In a clean checkout of a235b8e with build/ linked to a fresh folder, ``make layout`` rebuilt the
released layout and ``make eco_layout eco_synth eco_designs`` the change, whose final DEF was the
same file as in the working tree. Each changed configuration then ran its whole sign-off with
``--record``, one after the other, and the function checks of the released configurations
(lock, design, bench, coverage, mutants, with ``--record``) ran beside the first.

.. list-table::
   :header-rows: 1

   * - Check
     - ECO, 111 MHz
     - ECO, 125 MHz
   * - Verdict
     - SIGNOFF OPEN, 28 passed, open: mutants, goals
     - SIGNOFF OPEN, 28 passed, open: mutants, goals
   * - Frozen
     - 11 of 11: ports, pins, pin order, outline, placement, base layers, clock tree, TopVia1,
       TopMetal1, TopVia2, TopMetal2 unchanged
     - 11 of 11, the same
   * - Goals
     - cells added 0, cells moved 0; nets rerouted 225 against 203 (open)
     - the same; nets rerouted 225 against 203 (open)
   * - Equivalence to the patched synthesis, RTL match
     - 6 of 6 (280 s), 7 of 7
     - 6 of 6 (336 s), 7 of 7
   * - DRC with the kit's extra rules, LVS, antenna
     - 0 markers of 862 rules (4,315 s), clean, clean
     - 0 markers of 862 rules (4,002 s), clean, clean
   * - Gate simulation
     - 24 of 24
     - 24 of 24
   * - IR drop, power
     - 0.115%, 127.5 mW
     - 0.129%, 143.7 mW
   * - Coverage, mutants
     - 98.8% / 98.0%; 25 of 30 (83.3%), control 20 of 20
     - 98.9% / 98.0%; 25 of 30 (83.3%), control 20 of 20
   * - Run time
     - 4,330 s
     - 4,018 s

The released configurations' function checks, with the locked testbench, caught 25 of 30 mutants
at each grade with every control mutant, covered 98.8% and 98.9% of lines and 98.0% of branches,
and passed the bench 19 of 19. Their record renewed bench_extrinsic_to_phase_ns at 111 MHz to
143.9 ns. The changed configurations' views check was added after these runs, in 3c7ad86, and
passed 6 of 6 at each grade in a run of that check alone. Excerpts:
runs/excerpts/signoff_eco_111_a235b8e.txt, signoff_eco_125_a235b8e.txt,
signoff_function_111_a235b8e.txt and signoff_function_125_a235b8e.txt.
