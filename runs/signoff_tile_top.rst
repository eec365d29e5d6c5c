Whole sign-off runs of the tile and the top
===========================================

``signoff run signoff/mud_tile.toml --out build/signoff/mud_tile`` and
``signoff run signoff/mud_top.toml --out build/signoff/mud_top`` were run on
the tree of commit ba4f4f2, with no routed tile or top in the build. The
tile's detailed route was in its seventh iteration (9 violations), and the
top had reached global route only, against the head's views and an interim
tile abstract (``runs/top_backend.rst``).

Both runs end in SIGNOFF FAIL. Every check that reads the layout stops on
the missing database or the missing tile views::

  SIGNOFF FAIL mud_tile-base (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record
          error run: files.odb: there is no file build/backend/mud_tile/results/asap7/mud_tile/base/6_final.odb

  SIGNOFF FAIL mud_top-base (not signed off): 6 passed; failed: gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, record
          error run: corner SS: there is no file build/backend/mud_tile/views/mud_tile_slow.lib

What passed at the tile: lock, design, bench, coverage (100% of lines and
branches), mutants, size (21,436 synthesized cells), and gate simulation of
the synthesized netlist. At the top: lock, design, bench, coverage, mutants
and goals (112 lane cycles per RE against 112, latency 188 cycles under its
limit). Each failing check has a row in ``signoff/pending``.

These runs say nothing about the tile's or the top's layout. They stand as
the first whole runs at those levels, and the next ones follow the tile's
placement on the grid with SRAM straps, its route, and the top's route on
its views.
