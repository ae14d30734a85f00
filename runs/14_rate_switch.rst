Rate switch
===========

Release 1.1's first record (runs/13) left one design fault open: after a rate switch a few events
fell into closed symbols (RING_LATE 3 in the grade's rate_switch run). This record gives the cause,
the fix and the runs that decided it. The simulations are the grade's bench on the RTL
(``make throughput``), the sign-off's function checks and the layout at 8.0 ns.

Cause
-----

The NCO moved its base at the rate change by 16 times the difference of the programmed periods,
which keeps the symbol in progress only if the base trails the switch time by exactly 16 old
periods. The core clock's stop (26 to 65 ns in these runs) leaves it further behind, and the old
grid's advances went on for two cycles after the rate change. A trace of the grade's rate_switch
run (seed 1, switch 4 to high rate) showed the base on symbol 2742, 15.05 low-rate periods behind
the switch time, when the move landed: the new grid then numbered the switch time 2753 where the
old one had 2757, and the first events after the switch, mapped to 2753 and 2754, fell behind the
window that events of the old grid had already closed to 2754. A check of the kept symbol, added to
the bench's wrapper, reads the NCO's switch time inside the design and requires the symbol whose
start both grids share to be the one in progress at that time. On the RTL of release 1.1's first
record it failed at every switch (4 or 5 symbols early from high to low, 1 late from low to high).

Fix
---

At the rate change the NCO keeps the old period and takes its lead from the switch time; the base
advances on the old grid until it trails that time by less than 16 old periods with no advance in
flight, then moves by k whole old periods' worth of the difference (k = 15, or 14), so the symbol
in progress keeps its number and start. The grid's period and reciprocal change with the moved
base, and the mappers hold their heads until then (Slot Synchronizer Specification, Rate switch).

The revisions on the way, each run and read before the next:

.. list-table::
   :header-rows: 1

   * - Revision
     - Finding
     - Change
   * - The move computed each cycle from the period registers (e40532f)
     - RING_LATE 0 and every kept symbol right; the layout kept +0.611 ns at the slow corner, the
       move's three 34-bit adders on the worst paths (+0.62 ns), 131,506 cells
     - the two candidate moves registered apart from the decision: +0.877 ns, 129,614 cells
   * - The ring's closure stopped through the move, as the mappers
     - the sparse rate-switch run (FIFOs empty through each switch) counted 1 to 32 events in
       RING_LATE at 8.0 ns: the window fell more than 32 symbols behind the events after a
       switch to low rate; the full-traffic runs did not show it
     - the closure runs on; the safe time is mapped on the old grid, behind the new grid from low
       to high and, from high to low, too far behind the switch time to reach it before the
       move ends
   * - NCO_PERIOD held with the grid's period
     - the locked testbench's loop run reads NCO_PERIOD at once after a switch and found the old
       period
     - NCO_PERIOD follows the rate from the next cycle; the grid's period is a register of its own

Then the mutant check's run with no mutant on failed resets_domains from random state: a reset
synchronizer that starts low gives the decoder port no reset edge, and the decoder gate opened at
the second clock edge, so dec_symbol_valid kept a random 1 while dec_rst_n was low. The decoder
gate's enable is now ORed with its domain's reset (review row L9).

Runs
----

``make throughput`` on the RTL of 0457496, three seeds each:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - With the move of release 1.1's first record
   * - rate_switch at 8.0 ns, full traffic
     - RING_LATE 0, 12 of 12 kept symbols right, every photon in its symbol and slot
     - RING_LATE 3, every kept symbol wrong
   * - rate_switch at 9.009 ns and 0.5 ns slots, full traffic
     - RING_LATE 0, 12 of 12 kept symbols right
     - RING_LATE 0, 12, 4, 19 and 23 over seeds 1 to 5, every kept symbol wrong
   * - rate_switch +sparse at both clocks
     - RING_LATE 0
     - (not run)

Bad cases, each run by ``make throughput_bad``: the move of 16 old periods fails every kept
symbol (12 of 12); the mappers freed through the move give RING_LATE 26; the fixed move of
release 1.0 leaves 80 to 91% of the low-rate symbols without their photon.

The sign-off's mutant check at 111 MHz, with the sparse rate switch as an extra bench, went from
24 of 30 (survivor 19 was the closure's stop through the move, which no run caught) to 26 of 30
on the RTL of 0457496, 86.7% by the locked testbench alone, and 100% in control, so it passes and
the tool row that it had since release 1.0 was removed. Survivors: a scan output gate's scan_mode
pin stuck high, the histogram gate's test enable inverted, one lane's write-quiet flag stuck low
and the mapper's product_symbol unreset.

Layout
------

``make layout`` of 0457496 (8 threads), build/flow/reports/final.txt at the flow's slow corner with
the 8.0 ns constraints: 127,774 cells, 65.3% utilization, 0 router markers, setup +1.027 ns
(high_rate and low_rate) and +0.926 ns (scan_shift, a clock switch synchronizer to its gate, as
before), hold +0.339 ns slow and +0.121 ns fast. The NCO's advance loop, which now selects the
switch time in place of TDC time while the base settles, is no longer among the worst paths;
the first of them after the synchronizer are the decoder port's inputs at +1.03 ns. The sign-off
figures of this layout are in the release record.
