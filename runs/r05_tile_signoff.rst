r05: tile rebuilt from the clock tree, whole sign-off run
==========================================================

After the fixes of r04 the tile was rebuilt from the clock tree stage and
``signoff run signoff/bcu_tile.toml`` was started on it (every check). When
this record was written the run had finished these checks:

============== =============================================================
Check          Result
============== =============================================================
lock, design   pass
size           pass
structure      fail: out_data[31:28] constant and in_data[31:28] unread,
               which the residue word's format makes so; listed under
               [[allow]] with the reason after this run
placement,     pass
grid, macros
lvs            pass
equiv          pass (final netlist against the synthesized one)
crossings      pass
routing        pass
parasitics     pass (the SRAM clock nets now carry parasitics)
electrical     pass
slack          pass: setup +58.9 ps at SS, +368.0 ps at FF; hold +29.3 ps at
               SS, +9.1 ps at FF (func mode)
corners,       pass
clocks, sdc,
constrained,
exceptions
power          pass
============== =============================================================

Still running then, and so not judged here: ir, drc, gatesim, rtl, bench,
coverage, mutants and the project checks. The r04 misses (2 ps of slew, 0.3 ps
of hold, the SRAM clock buffer name) are gone.
