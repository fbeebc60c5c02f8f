.. ------------------------------------------------------------------
.. 06-signoff-repeat.rst  Whole sign-off repeated on a new build host
.. ------------------------------------------------------------------

==========================================
Run 10: sign-off repeated from a new clone
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
2e87b67 with an empty build folder, on a newly installed build host with
the same tool versions (``tools/README.rst``): the flow from synthesis to
GDS and the hand-off views, the whole sign-off command (version 1.6d), and
the project's own checks on the routed netlist. It took 23 minutes on 8
threads and ended:

::

    SIGNOFF PASS capuchin_mmu: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The figures that it recorded in ``runs/signoff.csv`` are equal, digit for
digit, to those of run 9 (``05-signoff.rst``), and so are the pin order
(``doc/pin_order.txt``) and the routed picture: the flow repeats exactly
with its thread count pinned. The worst paths, the IR drop and the table
of figures in the record of run 9 therefore hold for this commit too.

The project's own checks passed after the sign-off command: the placement
and supply check, the floorplan and scan check, the abstract check (pins,
supplies, M7 bands, layers), the timing-model check (clock-to-output
shorter at fast than at typical than at slow for each of the 10 arcs read),
the scan shift simulation through all 16 chains of the routed netlist, and
the four-state reset check of the RTL and of the routed netlist.
