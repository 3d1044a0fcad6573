DRC windows of the final layout
===============================

The sign-off ``drc`` check runs the flow's KLayout deck for the kit on a
sample of the die. It cuts the die into 22 x 29 windows of 9.887 x 9.739 um
(638 in all), draws 128 of them, and checks a clip of the GDS around each.
Markers in rules that the kit's own blocks break too are counted as stock
and not judged, and any marker in another rule fails the check. A seed
(``--seed``) draws another sample.

Five further seeds (2, 3, 7, 8 and 9) were run on the final layout of run
20 (``build/dprx``, the flow of commit ``8095f0e``), each with

.. code-block:: text

   signoff run signoff/dprx.toml --only drc --seed N -j 2 --out FOLDER

Each run took 41 to 47 minutes on two cores, most of it in the deck. The
default draw is that of the release run (run record "Release 1.0
sign-off") on the same layout.

Reading the runs
----------------

``scripts/drc_windows.py`` reads the output folders of several such runs
and prints what they covered together. Run it with a Python that has
KLayout's module:

.. code-block:: text

   scripts/drc_windows.py --map RUN_FOLDER...

It finds the window of each clip (``drc/window*.gds``) by the shapes that
the clip holds, takes the markers from ``drc/violations.txt`` and the
judged rules from the failed ``rule/`` items of ``report.json``. It stops
on a run that did not finish, on runs of different layouts, on a marker
that lies in no drawn window, and when its counts of judged and stock
markers differ from the check's own figures. A clip also holds a margin
around its window, so a few markers lie just outside their window and are
given to the nearest drawn one.

Results
-------

Six draws of 128 windows covered 303 of the 638 windows together (47.5%),
and 212 windows were drawn by more than one run. No run found a marker in
a judged rule, so there was nothing to trace to a cause. Every marker lies
in one of 17 rules that the kit's own blocks break too:

.. code-block:: text

   run                           windows   new  together  markers  judged
   release run, default draw         128   128       128    62572       0
   seed 2                            128    74       202    62144       0
   seed 3                            128    40       242    61050       0
   seed 7                            128    29       271    61542       0
   seed 8                            128    16       287    61496       0
   seed 9                            128    16       303    62612       0

   Windows covered together: 303 of 638 (47.5%), grid 22 x 29 of 9.887 x 9.739 um
   Distinct markers: 0 judged, 133646 stock, in 17 rules

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Windows
   * - ``V4.M5.AUX.2``, ``V5.M6.AUX.2``
     - 35,256 and 33,596
     - 303 each
   * - ``M1.S.2``, ``LIG.S.4-5``
     - 17,198 and 16,522
     - 257 each
   * - ``V2.M3.AUX.2``
     - 15,152
     - 279
   * - ``V7.M8.AUX.2``
     - 8,526
     - 272
   * - ``M4.S.5``, ``M5.S.5``
     - 3,952 and 1,585
     - 244 and 157
   * - ``LIG.LISD.S.7``, ``V0.S.1``, ``M4.S.3``, ``M4.S.4``, ``M8.S.6``, ``M8.S.8``, ``V1.S.4``, ``GATE.S.1``, ``LIG.SDT.S.8``
     - 1,140 to 14
     - 2 to 92

``GATE.S.1`` appeared only in three of the further draws, in two windows;
it is a stock rule like the rest.

Not covered
-----------

335 windows were drawn by no run: 157 over standard cells and 178 mostly
over macros (of the 205 windows that lie mostly over macros). Over the
macros only the routing, the pins and the supply grid could be found, since
the macros have no layout. The draws favour the same windows: the last two
seeds added 16 new windows each, so further seeds add little. The map of
``scripts/drc_windows.py --map`` shows the covered windows (``#``), north
up:

.. code-block:: text

   ....:..:::#.:::#.:..#.
   ....:##:#:##:::##:#.#.
   ....:##:::##:::..::##.
   ....:##:#:##:::.#:##..
   ....###:::##::#..::.#.
   ###.:##:#:##:::#.::...
   ###.:##:::####:#.::...
   ####:.#:::####:#.::...
   ####:##:::##:::##::...
   ####:##:::###::##::#..
   ####:##::####::#.::#..
   #.##:##:::##:::##::###
   ####:.#:::##:::##::###
   ###.:##:::###::##::#.#
   ...#:.#:::##:::##::###
   #..#:##:::##:#:##::###
   ...#:##:::##:::###:###
   ####:##:::##::###::###
   ####:##:::##:#########
   #######:#:##:#########
   ####:###::##:######...
   ###.###:::#.:#######..
   ####:##:::.##..#.#.#..
   #####.##::.#:......#..
   ..#.:##:::..:....#.#..
   .###:##:::.#:...#....#
   ########.:..:.#.......
   ########.......##.....
   .#.#####.....#...#....

The uncovered windows over cells (``.``) are still unchecked by the deck.
The router's own check of the whole layout found no violation
(``routing`` in sign-off), which covers the routing rules but not the
rules of the cells' layers below M1.

Not checked
-----------

The stock markers are not judged by the check, and were not looked at one
by one here. The macros are black boxes with no layout, so over them only
the routing, the pins and the grid were checked. The deck holds no
density rules.
