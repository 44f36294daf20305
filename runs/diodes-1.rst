diodes-1: the macro pin diodes, built to the fill and checked on the GDS
=======================================================================

``make views NUM_CORES=8`` from an empty build folder at the flow of commit 18d0fb1 (the bench and own-check commits
around it change no flow input), started at 10:17 on 31 December. It stopped in the clock stage at 11:46. The
stages before it ran as usual: clock tree 11 min, its repair 2 min, global route 14 min, detailed route 54 min.

Result: the diodes clear the stricter antenna count, and the clock stage stops on a macro lead.

- The floor plan placed 1,872 input diodes. The global route joined 500 of them to a new net of their pin (476 pins
  behind a buffer that a repair at placement or after the clock tree put ahead of them, and the 24 clock pins) and added 408 diodes, one beside each gate
  on a macro output. The global route had no overflow, and setup read -0.026 ns at slow on one endpoint (estimated,
  before the ECO). The detailed route ended with no violation.
- The clock stage stopped::

    Error: eco_clock_stage.tcl, 67 ECO clock trim: no sizes of the route of u_core/g_port[5].u_gc_buf/u_macro keep its nets within the slew limit

  That macro's lead was 0.683 ns on the extraction of ``5_3_fill``, under the window of 0.7 to 0.9 ns, among 71
  items of the trim's plan. Its clock pins read 0.050 ns of slew with the diodes on them, so the miss lies on the
  route above the leaf. It was not traced further.
- ``5_3_fill`` was streamed by ``flow/gds.py`` into a scratch GDS (seal ring and fill, as ``make gds`` does for the
  final layout, 12 min), and the own check ``antenna_gds`` read it in 19 min at 10 threads::

    Metal3       200.1 against 200, stands: lupine_chip polygon: (2251.085,1132.67;...)
    Metal3       200.1 against 200, stands: lupine_chip polygon: (2251.085,1130.865;...)
    antenna_gds PASS no gate over a metal ratio of 220, 2 over 200, no item of other rules

  Both gates lie in the east band, 196 um east of the nearest macro; their nets were not looked up. The layout
  before the clock stage and the ECO is not the final one: both route nets again, and both call
  ``macro_pin_diodes`` on what they change.

Not run: the clock stage's rounds, the ECO, the final GDS and views, the sign-off and the own checks after them.
The scratch GDS and its probe scripts were kept outside the repository, and with no final GDS the run has no
layout picture; the committed picture stays signoff-14's.
