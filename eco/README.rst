Register address ECO
====================

The metal-only ECO that qualified the register address at the histogram input stages on the routed
layout of release 1.2. The RTL now holds the change itself (the histogram input stage loads the
register address only in a cycle that takes an access), and the layout is built from it by the
flow, so the build, the sign-off and CI no longer run these files.

* eco.mk: the make rules of the stage (source copy, synthesis, ECO on the final database, views,
  timed runs). Makefile included it up to commit e70d608.
* eco.tcl: the ECO on the final database.
* histogram_address.patch: the change, as applied to the RTL of release 1.2.
* slot_sync_eco.toml, slot_sync_125_eco.toml: the sign-off configurations of the changed layout at
  each grade. They ran from signoff/ at commit e70d608.

To run them, check out e70d608, where ``make eco_layout`` and the sign-off of both configurations
run as runs/19 describes.
