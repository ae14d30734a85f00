Rate change under traffic
=========================

Runs: ``make rate_change`` and ``make rate_change_bad`` at commit d9376b2, on the RTL and on the
final layout that the second full sign-off passed (05ac08e). The netlist is written from that
database by ``scripts/write_netlist.tcl``, and the SDF of each corner by ``scripts/write_sdf.tcl``
from the same database with the sign-off's extraction of that corner.

What runs
---------

``tests/rate_change_tb.sv`` wraps the testbench and runs its ``rate_switch`` test unchanged. Every
lane is offered an event in every tdc_clk cycle from the NCO anchor until the front end drains, and
in that time RATE is written to low rate and back. The test then switches twice more without
traffic, with one scripted event from before the last switch. The wrapper adds three checks, all
taken at the block's ports or at the kit cells that the RTL instantiates, so they read the same in
RTL and netlist:

* Runt pulses. Every high and low phase at the switch output (``u_clock_switch``'s OR cell) and at
  the core clock (the test mux output) must be at least the shortest phase of either source less
  0.1 ns, which is 4.404 ns (clk_hi's 4.504 ns low phase). No core path is timed for a shorter
  phase in any mode. Each high phase is also traced to its source, through the OR cell's inputs in
  the netlist, and must be at least that source's own high phase less 0.1 ns. A truncated clk_lo
  phase of 5 to 12 ns is therefore caught as well. The 0.1 ns allows for unequal rise and fall
  delays through the gate, OR cell and test mux, which shorten the core clock's low phase by 76 ps
  at the slow corner.
* Stop time. A rising edge from the other source ends a switch. The stop runs from the last rising
  edge of the old clock to the first of the new one at the switch output, as in the clock switch
  bench, and must lie within the specification's 26 to 92 ns (with 0.1 ns). At least one switch to
  clk_lo and the following one back must have every lane offered events during both stops.
* Events per lane. Events in are counted at tdc_valid and tdc_ready. Events out are the mapped
  events, read from the lane's histogram words of the traffic pixel, plus the events dropped and
  counted at the mapper (LATE_COUNT), both read by the bench over the bus after the traffic has
  drained. In must equal mapped plus dropped on every lane.

The run passes only if the testbench's own checks pass too.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - Netlist, no delays
     - Netlist, slow SDF (max)
     - Netlist, fast SDF (min)
   * - Shortest high / low, switch output, ns
     - 4.505 / 4.504
     - 4.505 / 4.504
     - 4.525 / 4.484
     - 4.511 / 4.498
   * - Shortest high / low, core clock, ns
     - 4.505 / 4.504
     - 4.505 / 4.504
     - 4.545 / 4.428
     - 4.525 / 4.484
   * - Shortest high / low on clk_lo, ns
     - 12.500 / 12.500
     - 12.500 / 12.500
     - 12.520 / 12.480
     - 12.506 / 12.494
   * - Stop, high to low under traffic, ns
     - 64.417
     - 64.417
     - 64.391
     - 64.407
   * - Stop, low to high under traffic, ns
     - 33.991
     - 33.991
     - 31.990
     - 31.974
   * - Stop, second high to low / low to high, ns
     - 45.340 / 31.000
     - 45.340 / 31.000
     - 59.278 / 28.098
     - 45.330 / 31.010
   * - Events in per lane
     - 2,054
     - 2,054
     - 2,059
     - 2,053
   * - Mapped + dropped per lane
     - 2,051 + 3
     - 2,051 + 3
     - 2,055 + 4
     - 2,049 + 4
   * - Events lost
     - 0
     - 0
     - 0
     - 0

The table is seed 1, which the timed runs use. Seeds 2 and 3 of the RTL and of the netlist without
delays passed as well, with 2,060 events in per lane (2,056 mapped, 4 dropped) and stops from
26.575 to 64.417 ns over all seeds. By hand, seeds 2, 4 and 5 of the timed runs also passed at both
corners, with stops from 27.689 to 66.631 ns and a shortest core clock phase of 4.428 ns.

All four lanes gave the same counts in every run. The drops are the events mapped before the NCO
anchored, which the bench already allows for. RING_LATE stayed 0. During the stop from high to
low every lane was offered and took 6 events. During the stop back to high rate every lane was
offered 3 or 4 events and took none, because its FIFO was full from the low-rate backlog and
tdc_ready was low. The later switches without traffic differ between runs because their RATE
writes land at other phases of the clocks.

Timing checks
-------------

The timed runs keep the cells' timing checks, which the simulator reports without acting on them.
From 1 us on (after the resets) the slow run reported 163 setup violations at synchronizer first
stages and 11 at ``u_phase_histogramN.stage1_address``, and the fast run 33 and 3. There was no
hold violation. The first stages sample asynchronous data by design. ``stage1_address`` loads the
register port's request address, an hclk signal, in every cycle without a mapped event, whether
or not an access is pending, so it samples that bus asynchronously. Its value is used only with
``stage1_valid``, which follows the request's synchronizer, so the function is not affected, but
the flop is an unsynchronized capture that a crossing review should see.

Bad cases
---------

* ``tests/cases/clock_switch_runt.sv``, a plain mux in place of the switch: the run fails with a
  zero-width high pulse at the switch output and the core clock at 20,410.503 ns, a clk_lo high
  phase cut to 9.442 ns, and stops of 5.4 to 20.3 ns.
* ``tests/cases/fifo_overrun.sed`` holds tdc_ready high on a full ingress FIFO: the run fails with
  928 events lost on each lane (2,972 in, 2,039 mapped, 5 dropped).

Delay model and what is left unchecked
--------------------------------------

* The RTL and the plain netlist run without delays or timing checks. The timed runs use the SDF of
  one corner each, with the slow corner's maximum and the fast corner's minimum delays, from the
  sign-off's extraction at that corner. The simulator matched every cell and applied every path
  delay and timing check, and all but 125 of 326,535 interconnect delays. The SRAM models' timing
  checks were annotated as well, and none of them fired. The SDF writer found no parasitics for
  138 drivers: 128 unused read outputs of the histogram SRAMs' write ports, 9 unused AHB-Lite inputs
  and one buffer.
* The SDF is written without constraints, so it holds the cells' and wires' delays with ideal
  slews at the input ports. Clock jitter, on-chip variation and crosstalk are not in it.
* The sources are ideal clocks with a fixed phase between clk_hi and clk_lo for the seed. The
  clock switch bench covers random phases with 20 switches a seed, on RTL and netlists without
  delays.
* The rate_switch test offers traffic during the first pair of switches only. A reset inside a
  switch is covered by the bench's resets_domains test, not by this run, and a switch during a
  dropout by neither.
* The stage1_address captures above are not judged by the run, because the simulator's timing checks
  only report.
