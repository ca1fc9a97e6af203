models-1: the slow-corner timing models of release 3.0
=======================================================

Release 3.0's func-slow and shift-slow models read back 11 to 12 ps optimistic in run release-7, against
the read-back's 10 ps bound. We traced the failing arcs on 3.0's own layout and views (the clean-clone
build of commit b9c0aee), found where the two calculations part, fixed the model writer and wrote the
six models again from 3.0's layout into our own build. Every figure below comes from that layout.

Trace
-----

The writer's session (``flow/handoff.tcl``: routed database, SPEF of the corner, the constraints without
driving cells, propagated clocks) was run again by hand with zero input delays and
``report_checks -format full_clock_expanded -fields {slew cap input_pins}``, and so was the read-back's
block session (netlist, the same SPEF, ``measure.MODE.sdc``, the same timer as
``checks/handoff/port_figures.tcl``). The writer's own report gives the model's figure exactly: the
hold table of ``ring_in_data[15]`` at zero clock and zero data slew holds 0.79016 ns, and the writer's
session reports a slack of -0.7902 ns. The two reports are equal, stage for stage, up to the ring clock's
root mux::

    writer      0.0176  0.0812  0.2067  0.3065 ^ u_clock_reset.u_ring_mux.u_cell/X (sg13g2_mux2_2)
                        0.0812  0.0002  0.3067 ^ clkbuf_0__1382_/A (sg13g2_buf_16)
                0.0808  0.0512  0.1456  0.4523 ^ clkbuf_0__1382_/X (sg13g2_buf_16)
    read-back   0.0176  0.1003  0.2066  0.3064 ^ u_clock_reset.u_ring_mux.u_cell/X (sg13g2_mux2_2)
                        0.1003  0.0002  0.3066 ^ clkbuf_0__1382_/A (sg13g2_buf_16)
                0.0808  0.0519  0.1565  0.4632 ^ clkbuf_0__1382_/X (sg13g2_buf_16)

Same load, same mux delay, but a slower edge at the mux output in the read-back, so the root buffer
below it is 11 ps slower. That adds 11 ps of ring latency to every ring register, and so to every
failing arc. In shift mode the mux passes ``scan_clk`` on A1 and parts from the writer at the same pin.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 44

   * - Arc (slow corner)
     - Writer (ns)
     - Read-back (ns)
     - After fix (ns)
     - Stage where they part
   * - func ring ``ring_in_data[15]`` hold
     - 0.7902
     - 0.8016
     - 0.8014
     - ring mux X slew 0.0812 against 0.1003 ns, root buffer 0.1456 against 0.1565 ns
   * - func ring ``ring_in_valid`` hold
     - 0.8032
     - 0.8142
     - 0.8145
     - the same
   * - func ring ``ring_out_data[0]`` clock to output, late
     - 2.7098
     - 2.7207
     - 2.7211
     - the same, on the launch clock
   * - shift scan ``core_rst_n`` hold (removal at ``u_core_reset_in_ring``)
     - 1.6860
     - 1.6976
     - 1.6974
     - ring mux X slew 0.0809 against 0.1003 ns, root buffer 0.1454 against 0.1565 ns
   * - shift scan ``pix_rst_n`` hold (removal at ``u_pix_reset_in_ring``)
     - 1.4203
     - 1.4314
     - 1.4317
     - the same
   * - shift scan ``ring_in_data[15]`` hold
     - 1.4674
     - 1.4791
     - 1.4788
     - the same

Cause
-----

The mux's select pin is held by case analysis (``scan_mode``). It is driven by ``_1720_``, an
``sg13g2_inv_1`` with six loads, whose output edge the read-back times at 0.94 ns. The read-back's
timer merges the arcs of the held select into the slew at X, and the S-to-X arc gives the 0.1003 ns
edge. The writer's timer gives a held net no edge at all (0 ns at ``_1720_/Y``) and leaves the held
input's arcs out of the output slew, even when the select is given a 0.94 ns slew by hand. The sign-off
timer agrees with the read-back (0.8016 ns for the same arc). With the select's slew set to zero in the
read-back's session the block reads 0.7903 ns, which is the model's figure. The core and pix root muxes
have faster select nets. Their late slews agreed within 0.3 ps and the core mux's early slew was 8 ps
apart, inside the bound. The clock gates have no arc from their held scan enable to the gated clock.

The same difference shows on a netlist of four cells (an inverter pair driving the held select of a
``sg13g2_mux2_2`` under a 0.15 pF load, a flop on the mux output): the read-back's timer gives a
0.1076 ns hold and a 0.3991 ns clock to output, the writer's 0.1004 and 0.3850 ns, and the model
written there reads back 0.1004 and 0.3854 ns. The extraction itself is faithful to the writer's
timing. The other suspects were ruled out on the way:

* Derates are applied alike (every other stage of the reports agrees to 0.1 ps).
* The model's table is read at its first index, as written (0.79016 ns at zero clock and data slew).
* Clock ports have zero slew in both sessions.
* The writer reading the Verilog netlist instead of the routed database gives the same 0.7902 ns.
* Loads agree at every pin of the traced paths, so none of their nets is estimated by the writer.

Writing the model with the read-back's own timer instead was tried too. It stores every check as one
number and read back up to 273 ps optimistic at func slow (237 figures beyond the bounds), so it was
dropped.

Fix
---

``make handoff`` now runs ``flow/handoff_slews.tcl`` in the read-back's timer before each model. It
lists each clock-tree output whose cell has an input held by case analysis with an arc to that output,
and writes that output's rising and falling, early and late slews. The writer's session sets them with
``set_assigned_transition`` before ``write_timing_model``. On 3.0's layout it finds the three root muxes
in every mode and corner. Data cells are left out, because their slews must follow the input ports.

The assigned slew does not follow the clock port's slew, so a model timed with a slow clock edge at its
clock pin keeps the mux output edge of a zero-slew clock. The read-back keeps clock ports at zero and
does not test this.

Models of 3.0's layout
----------------------

``make handoff THREADS=4`` on commit a7c84eb, with ``HANDOFF_LAYOUT`` set to the flow folder of run
closing-7's clean clone of b9c0aee, took 800 s. Every read-back passed, now at zero slew
and at 0.2 ns slew on the 99 ring and AXI data inputs (the panel ports are all outputs). Largest
differences of the model from the block, in ns, optimistic (model better than the block) and
pessimistic:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Model
     - Zero slew, optimistic
     - Zero slew, pessimistic
     - 0.2 ns, optimistic
     - 0.2 ns, pessimistic
     - Before the fix (release-7, zero slew)
   * - func slow
     - 0.0015
     - 0.0336
     - 0.0015
     - 0.0337
     - 0.0117 optimistic, 36 arcs fail
   * - func fast
     - 0.0010
     - 0.0132
     - 0.0010
     - 0.0132
     - pass
   * - func typical
     - 0.0009
     - 0.0212
     - 0.0009
     - 0.0212
     - pass
   * - shift slow
     - 0.0014
     - 0.0336
     - 0.0014
     - 0.0336
     - 0.0120 optimistic, 20 arcs fail
   * - shift fast
     - 0.0010
     - 0.0132
     - 0.0010
     - 0.0132
     - pass
   * - shift typical
     - 0.0009
     - 0.0213
     - 0.0009
     - 0.0214
     - pass

The largest pessimistic figure is the ``axi_rvalid`` hold in every model, as in 3.0. Release 3.0's own
slow models at 0.2 ns slew read 11.5 ps (func) and 11.8 ps (shift) optimistic, with the same 36 and 20
failing arcs.

Lines from the run::

    HANDOFF PASS liberty func slow: 647 figures of the model within 0.01 ns optimistic and 0.05 ns pessimistic of the block's
    HANDOFF PASS liberty func slow at 0.2 ns input slew: 647 figures of the model within 0.01 ns optimistic and 0.05 ns
                 pessimistic of the block's
    HANDOFF PASS liberty shift slow: 644 figures of the model within 0.01 ns optimistic and 0.05 ns pessimistic of the block's
    HANDOFF PASS liberty shift slow at 0.2 ns input slew: 644 figures of the model within 0.01 ns optimistic and 0.05 ns
                 pessimistic of the block's
    HANDOFF PASS lef build/handoff/abelia_gdc.lef keeps the names, directions, layers, edges, order, pin shapes and
                 outline of checks/handoff/release_3.0.lef: 344 signal pins, 2 supply pins, obstructions the same (not compared)
    HANDOFF PASS netlist timing equals the flow's final figures

The slew read-back was seen to fail on a copy of the new func-slow model whose check tables keep only
their zero-slew column, that is a hold or setup stored as one number over the input slew. At zero slew
it passed, and at 0.2 ns::

    HANDOFF FAIL liberty func slow at 0.2 ns input slew: core axi_arready hold: model 1.5963, block 1.5093 ns
    HANDOFF FAIL liberty func slow at 0.2 ns input slew: 194 differences beyond 0.01 ns optimistic or 0.05 ns
                 pessimistic, or missing arcs

References from release 3.0
---------------------------

``make footprint-reference`` (``checks/handoff/footprint_reference.py``) wrote
``checks/handoff/release_3.0.lef`` from 3.0's hand-off abstract, and check-footprint and
check-handoff-footprint now hold a new abstract to it with ``compare_lef.py --pins``: names, directions,
layers, edges, order, every pin shape and the outline, with obstructions and antenna figures only
reported. The ``--order`` mode stays for the older pairs. Seen failing on a copy of 3.0's abstract with
the rectangle of ``ring_in_data[0]`` moved 0.48 um along the east edge, which ``--order`` passes::

    FOOTPRINT FAIL lef: pin ring_in_data[0] shape Metal3 2087.76 263.72 2088.48 263.92, Metal3 2087.76 263.24 2088.48
                   263.44 in checks/handoff/release_3.0.lef

It passes on 3.0's own abstract, on the abstract of our hand-off run, and in ``make check-footprint``
on 3.0's routed database.

``make handoff-arcs-reference`` with ``ARCS_OLD_NAME=3.0`` wrote ``release_3.0_arcs.txt`` and
``release_3.0_paths.txt`` from the views and read-back of run release-7 (3,873 arcs, none different from
the release's own models). The arc comparison now runs 3.1 against 3.0. On the models above it gave
``ARCS PASS 3873 arcs compared, 0 moved by more than 100 ps``.

Release 3.1
-----------

``make handoff`` on 3.1's layout (main build folder, commit 6759475, the layout of closing-8) wrote
the six models with the assigned slews of three root muxes in each mode and corner, and every model
read back within tolerance at zero slew and at 0.2 ns on the ring and AXI inputs. The read-back was
then tried with 0.2 ns on the four clock ports as well (review row Q5), on func slow, shift slow and
func fast: all passed (most optimistic 0.0015, 0.0022 and 0.0011 ns, most pessimistic 0.0330, 0.0322
and 0.0128 ns), and the clock ports joined the slew run's ports (commit 827030d). Record release-8
has the six models read back on the release clone.

Open
----

The fix works around the writer's timer, whose handling of held inputs stays as it is, so the item
stays listed with a reason that starts with 'tool:'. The assigned slews are taken at zero clock-port
slew. The read-back at 0.2 ns on the clock ports passed with them, but a much slower clock edge at
the block's pins would need the slews taken again at that edge.
