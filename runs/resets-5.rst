resets-5: the reset trees of release 4.0
========================================

Release 4.0 builds its reset trees with 3.1's detailed placement stage, unchanged, over the new
floorplan: each synchronizer, its scan bypass and the root stand at the centre of the tree's loads, and
the levels are named by what they drive (record resets-4). The core tree has 2,978 sinks and 460
buffers (7 branches, 52 twigs, 400 leaves and the root), against 464 in 3.1.

The figures are from ``make check-reset-tree`` in ``make signoff`` on the main build of commit 71abc16,
the layout of the release. Func slow, every domain with the trees of its own reset and of the resets
crossing into it:

======  ======================  =====================  =====================================
Domain  Latest arrival (ns)     Worst slew at a pin    Slowest net above a spare flop (ns)
======  ======================  =====================  =====================================
core    1.175 (3.1: 1.161)      0.152 (3.1: 0.150)     0.161, reset_branch_core_3_net (3.1: 0.196)
pix     0.968 (3.1: 1.160)      0.146 (3.1: 0.127)     0.140, reset_root_pix_net (3.1: 0.196)
ring    0.851 (3.1: 0.822)      0.129 (3.1: 0.125)     0.114, reset_leaf_ring_5_net (3.1: 0.118)
======  ======================  =====================  =====================================

The bounds are 1.5 ns, 0.5 ns and 0.2 ns. No spare flop is a domain's latest or worst pin. The
slowest nets above a spare flop keep 39, 60 and 86 ps to the 0.2 ns rule, where 3.1 kept 4 ps in core
and pix. In core the net is a branch that drives the twig above ``spare_g087_flop``, and in pix the
root net itself, which drives ``spare_g065_flop``'s leaf among others.

Recovery at slow and removal at fast, worst slack of each domain in ns:

=====  ======  ================  ================  ===============  ===============
Mode   Domain  Recovery, slow    Recovery, fast    Removal, slow    Removal, fast
=====  ======  ================  ================  ===============  ===============
func   core    5.333             6.450             0.761            0.277
func   pix     17.480            18.391            0.833            0.305
func   ring    37.444            38.364            0.899            0.338
shift  core    26.317            27.858            1.183            0.489
shift  pix     26.329            27.887            1.486            0.611
shift  ring    26.289            27.843            1.065            0.418
=====  ======  ================  ================  ===============  ===============

The least removal slack at fast is 0.277 ns in core (3.1: 0.262 ns). The pix tree's latest arrival is
0.19 ns earlier than 3.1's. It has 180 sinks against 203, since the two removed macros' read registers
go, and the stage builds it with one level fewer: 5 twigs and 27 leaves under the root, where 3.1 had 2
branches, 9 twigs and 32 leaves.

Not checked: the pix path was not read stage by stage against 3.1's.
