r04: tile routed, first sign-off of layout, timing and decks
=============================================================

The tile went through the clock tree, global and detailed routing, fill and
GDS, and ``signoff run`` judged its layout, timing and decks groups
(``--only``, so function and logic were not part of this run). The detailed
router converged from 9,026 markers to 483 and then 0 in 24 minutes on five
threads (15 GB peak).

=================== =================================================
Check               Result
=================== =================================================
placement, grid     pass
routing             pass, 195,590 um of signal wire
drc                 pass (10,384 markers in 13 rules that stock blocks
                    break too, not judged), 36 of 165 windows
lvs                 pass (metal traced to pins; no device extraction
                    on this kit; SRAMs as black boxes)
clocks, sdc,        pass; port skew 11 ps of 50, clock slew at TT
constrained,        23.6 ps of 60, latency at SS 264 ps, skew 25 ps
exceptions
slack               setup +62.7 ps; hold -0.3 ps at FF (one scan path)
electrical          4 pins at 321.9 ps against the 320 ps slew limit
parasitics          6 SRAM clock nets without parasitics
power, ir           could not run
=================== =================================================

The tool's own lines::

   ERROR power  yosys exited with 1: final.v:82904: ERROR: Cannot add cell
         `\u_bank_0_u_ram_clock' because a signal with the same name was
         already created at final.v:428
   fail slew/func/SS: 4 pins over; worst u_lane_0/u_multiplier/_4736_/B
         0.3219 ns (at most 0.32)
   fail hold/func/FF: -0.000324 ns, u_input/residue_value[7]$_DFFE_PP_/QN
         to u_control/command_address[0]$_DFFE_PP_/SI

Diagnosis: the buffers that hang each SRAM clock pin on the register tree
were given the same name as the net they drive, so the written netlist could
not be read back, and the same clash left those six nets out of the SPEF. The
slew misses are 2 ps over on a multiplier net after routing, and the hold
miss is a scan path at the fast corner.

Fix: the buffers are named ``..._clock_buffer``; ``repair_design`` runs with
10% slew and capacitance margins at the tree and after routing; hold repair
keeps a 20 ps margin at global route. The tile was rebuilt from the clock tree
stage.
