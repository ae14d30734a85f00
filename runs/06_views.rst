Hand-off views and their interconnect corners
=============================================

Run: ``make views`` and ``make check_views`` on the final layout of the flow of commit f52104f
(124,235 cells), first at commit 562222f and then at commit 2c91a4a, with two sessions of one
thread side by side. A whole build of the views takes about 3.5 minutes.

At commit 562222f the maximum and minimum SPEF came from the kit's corner rules for the extractor
(``ihp-sg13g2.max.magic.rules`` and ``.min``). They gave 2.6 times the capacitance of the
platform's rules, which the flow and the sign-off use, and four times the coupling. The slow models
then carried 1.7 ns more clock-to-output than the sign-off sees. The kit's own flow configuration
names only the platform's set and leaves the corner rules commented out. We now extract once with
the platform's rules and scale the capacitance unit of the file by 1.12 and 0.88 for the maximum
and minimum corners, as the sign-off's corners do.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit's corner rules (562222f)
     - Scaled platform rules (2c91a4a)
   * - Wire capacitance, maximum corner (ground and coupling)
     - 3,299 pF
     - 1,271 pF
   * - Wire capacitance, minimum corner
     - 2,622 pF
     - 999 pF
   * - dec_extrinsic_ready late rise, slow, high_rate
     - 5.565 ns
     - 3.822 ns
   * - dec_extrinsic_ready late rise, fast, high_rate
     - 2.119 ns
     - 1.535 ns
   * - Largest model to layout difference, slow
     - 7.0 ps
     - 3.4 ps

The check first failed every output of the slow model by 0.23 to 0.29 ns. The models' delay arcs
carry no derate, because the reader applies its own to every cell arc, while their setup and hold
checks already hold it. The check now applies the 5% derate to the delay arcs and counts the
pin's own capacitance on the load axis, and then every model agrees with the layout within 4.3 ps
(1,340 port figures a model, limit 10 ps).

Not checked: the write of each model warns that it leaves out exceptions given with -through or
-to, so the arcs of the reset and scan inputs can be tighter than in the block. The check compares
only the budgeted ports (tdc_*, dec_* and the AHB-Lite ports).
