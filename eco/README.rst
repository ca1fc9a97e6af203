ECO scripts of earlier releases
===============================

Two releases were made as ECOs on a frozen layout. Their scripts and patches
are kept here as they were at the release commit, each under the path it had
then. Make and the landing checks do not read them at this commit, because
every later release is laid out from the RTL.

.. list-table::
   :header-rows: 1

   * - Folder
     - Release
     - Runs at
     - What it does
   * - ``release_1.2/``
     - 1.2 (117.5 MHz)
     - 69accde
     - RTL and testbench patches applied to a copy, a gate-level patch of
       1.1's routed database (``flow/eco1.tcl``) and the ECO level's
       sign-off configuration
   * - ``release_2.2/``
     - 2.2 (metal-only fix on 2.1)
     - 314307c
     - the metal-only ECO on 2.1's routed database with spare cells
       (``flow/eco2*.tcl`` and the scripts they call), its RTL and testbench
       patches, mask and path checks, and the ECO level's sign-off
       configuration

To run one, check out its commit. There ``make signoff`` builds the base
layout and applies the ECO, as the README of that commit says.
