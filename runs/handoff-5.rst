handoff-5: hand-off views of release 1.2
========================================

``make handoff`` and then ``make handoff-eco`` at commit 69accde, in the main checkout and again on the
clean clone of release-3, with the same results. The second writes release 1.2's views from the ECO's
routed database, reads each back with the same checks as release 1.1's, and compares the two abstracts.

The abstract of 1.2 equals 1.1's line by line (346 pins, obstructions and size), as the ECO moved no
pin and rerouted no net at a pin. The GDS, netlist, SPEF and the six timing models are new. Each model
was written in a session of its own and timed against the block at its mode and corner by the
read-back check, which passed for all six.

Worst figures of the timing models, in ns from the edge at the clock pin, 1.1 against 1.2:

=====  =====  ======  ================  ================  ==========================================
Mode   Clock  Corner  Setup             Hold              Clock to output
=====  =====  ======  ================  ================  ==========================================
func   core   slow    1.160 / 1.158     1.543 / 1.545     2.435 to 4.255 / 2.436 to 4.257
func   core   fast    0.396 / 0.395     0.731 / 0.731     1.089 to 1.860 / 1.090 to 1.861
func   pix    slow    -0.472 / -0.475   0.893 / 0.896     2.315 to 3.189 / 2.317 to 3.191
func   pix    fast    -0.238 / -0.239   0.420 / 0.421     0.994 to 1.404 / 0.995 to 1.405
func   ring   slow    1.459 / 1.610     1.016 / 1.028     2.265 to 3.280 / 2.267 to 3.280
func   ring   fast    0.547 / 0.603     0.487 / 0.492     0.979 to 1.397 / 0.979 to 1.397
shift  scan   slow    1.636 / 1.635     1.611 / 1.623     2.440 to 4.261 / 2.441 to 4.262
shift  scan   fast    0.753 / 0.752     0.727 / 0.731     1.078 to 1.847 / 1.078 to 1.848
=====  =====  ======  ================  ================  ==========================================

Every figure moved by at most 13 ps but the setup of ``ring_in_valid``, 151 ps more at slow and 56 ps
at fast. ``ring_in_valid`` leads to the ring node's read gate and output register, next to the ECO's
new read-back cells. We did not trace which rerouted net or new load moved it. It stays far inside its
budget (18 ns of input delay on a 40 ns ring period). The lcd outputs still come from the same registers on
pix, and their clock-to-output figures moved by 2 ps at most (the new sinks on pix leaf nets).

Checks of this run seen failing on bad inputs are in record handoff-4 (tolerances by path kind, abstract
comparison, missing layout files).
