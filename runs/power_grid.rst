Power grid through the M7 reservation
=====================================

The grid has followpin rails on M1 and M2, vertical M5 straps (0.12 um wide,
5.4 um pitch) and horizontal M6 straps (0.288 um, 5.4 um) over the core and
the macros, and M8 straps as the block's supply pins. The macros' M4 supply
stripes join the M5 straps through a macro grid. M6 reaches M8 only through
via stacks whose M7 pad sits on a free track.

First attempt
-------------

The grid generator was given narrow M7 straps on free tracks (0.032 um wide,
1.92 um pitch, centred on tracks that are not reserved), with the M6 to M7
and M7 to M8 connections, after the reservation obstructions had been made.
It kept 102 pieces of M7 on two columns and dropped every other strap, with
no message, because it keeps its own shapes clear of obstructions by more
than the spacing rule. Without M7, M6 and M8 never cross, as both are
horizontal, and the generator then made no M8 at all.

Fix
---

``flow/power_grid.tcl`` builds the rails, M5, M6 and the macro grid with the
generator, and then writes the upper level itself:

- an M8 strap over every second M6 strap of each net (26 per net, 10.8 um
  pitch), each one a supply pin;
- on every 30th M7 track (1.92 um), skipping reserved ones, a stack of three
  ``VIA67`` and three ``VIA78`` cuts at 0.078 um pitch with an M7 pad of
  0.032 x 0.210 um between them.

That gives 2,912 stacks per net. ``check_power_grid`` passes for both nets,
and the floorplan check finds 40,768 block shapes on M7 and none on a
reserved track.

Not checked
-----------

No DRC has been run on the stacks, so their spacing to signal wires on the
neighbouring tracks is unproven until routing. The generator warns 330 times
(PDN-0110) that one M5 strap overlaps the west end of the M4 stripes of one
bank (``u_linebuf.u_group0.g_bank[1]``, at x = 65.118 um) by 0.042 um, too
little for a via. The other straps over that bank connect. IR drop has not
been analysed.
