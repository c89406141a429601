Channel floorplan: grid, site grid and first checks
===================================================

The floorplan, pin, macro and grid scripts were first run before the
channel RTL existed, on a temporary netlist in the build folder with the
channel's ports, the four capture SRAMs and about 33,000 cells of filler
logic. The netlist was never committed, and none of its figures stand for
the design. Three faults in the scripts showed up on it.

Grid
----

The first grid tied the Metal1 rails to the Metal5 straps::

   [WARNING PDN-0178] Remaining channel (4.8000, 3.5600) - (2654.8800, 219.4600) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

Metal1 rails and Metal5 straps both run horizontally, so they never cross.
The rails now connect straight to the vertical TopMetal1 straps, and
Metal5 connects to TopMetal1 as well. With the TopMetal1 pitch at 50.4 um
the 20 um strip of rows east of the SRAMs held no VDD strap::

   [WARNING PDN-0178] Remaining channel (2634.7200, 211.4600) - (2654.8800, 416.0200) on Metal1 for nets: VDD

The pitch is now 18.9 um (4 um straps), below the width of that strip.
TopMetal1 carries no signal in the channel, so the denser straps cost no
routing.

Macro site grid
---------------

The CI check of macro legality reported three SRAMs off the site grid::

   ci miss: macro g_sram\[1\].u_sram/u_macro: off the site grid

The gap between SRAMs was twice the 5 um halo, 10 um, which is not a
multiple of the 0.48 um site. It is now rounded up to 10.08 um.

Scan and supplies at global placement
-------------------------------------

The same check found 5,656 unconstrained endpoints, all ``SCD`` and
``SCE`` pins of the new scan flops, because the chains were not stitched.
They are now stitched by ``execute_dft_plan`` right after global
placement, on the scan ports that the RTL declares (8 chains). The supply
check failed on every cell that the placer had not yet legalized, so
``check_power_grid`` now runs with the standard cells unplaced, and the
supply pins of all cells are checked for a net separately.
