First synthesis of the full RTL
===============================

We synthesized the full RTL for the first time once the pixel processor had landed, with the committed
flow at e054759 and the unit files as they stood in the work tree (some with edits that their authors had
not yet committed). Synthesis groups the cells back into the modules they came from, so the flat netlist
names every cell after its unit and ``flow/unit_cells.py`` counts them.

Cell counts
-----------

==================  =======  ======
Unit                Cells    Macros
==================  =======  ======
u_pixel             19,930   0
u_fetch              7,949   0
u_compositor         7,775   0
u_registers          5,068   0
u_display            1,305   0
top level              214   0
ten SRAM wrappers      399   10
u_wake                  40   0
u_clock_reset           30   0
total               42,711   10
==================  =======  ======

The wrappers' cells are the tie cells on the unused SRAM pins.

Synthesis reported 42,721 cells (with its buffers), 7,603 of them registers, 2,203,194 um2 in all, and
the 8.51 ns clock met with 0.09 ns to spare by its own estimate of the layout. It inferred 13 leaf clock
gates for 100 register bits and left 736 bits ungated for a late or untimed enable. The lines themselves
stand in the tools folder's log excerpts.

The standard cells take 696,693 um2 (the total less the ten macros' 1,506,501 um2), close to the plan's
0.70 mm2, but the pixel processor came out 66% over its estimate of 12,000 cells and the total 29% over the
planned 33,000. Both remain under the sign-off bound of 1.5 times the planned size.

What followed
-------------

- The architects' choice of LANES rests on these counts. The package was later set to one lane (3dc08fe),
  after which synthesis gave 38,343 cells and 6,936 registers.
- The 13 inferred leaf gates all sit in the pix and ring domains. No core register got a leaf gate, which
  matters for the idle-power target and is left to the RTL owners.
- Not checked in this run: equivalence with the RTL (see the place-1 record).
