DRC windows of the final layout
===============================

The sign-off ``drc`` check runs the flow's KLayout deck for the kit on a
sample of the die. It cuts the die into 22 x 29 windows of 9.887 x 9.739 um
(638 in all), draws 128 of them, and checks a clip of the GDS around each.
Markers in rules that the kit's own blocks break too are counted as stock
and not judged, and any marker in another rule fails the check. A seed
(``--seed``) draws another sample.

Eight further seeds (2 to 9) were run on the final layout of run 20
(``build/dprx``, the flow of commit ``8095f0e``), each with

.. code-block:: text

   signoff run signoff/dprx.toml --only drc --seed N -j 2 --out FOLDER

Each run took 37 to 47 minutes on two cores, most of it in the deck. The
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

Nine draws of 128 windows covered 327 of the 638 windows together (51.3%),
and 251 windows were drawn by more than one run. No run found a marker in
a judged rule, so there was nothing to trace to a cause. Every marker lies
in one of 17 rules that the kit's own blocks break too:

.. code-block:: text

   run                           windows   new  together  markers  judged
   release run, default draw         128   128       128    62572       0
   seed 2                            128    74       202    62144       0
   seed 3                            128    40       242    61050       0
   seed 4                            128    26       268    64593       0
   seed 5                            128    13       281    63602       0
   seed 6                            128    10       291    62291       0
   seed 7                            128    16       307    61542       0
   seed 8                            128    10       317    61496       0
   seed 9                            128    10       327    62612       0

   Windows covered together: 327 of 638 (51.3%), grid 22 x 29 of 9.887 x 9.739 um
   Distinct markers: 0 judged, 141286 stock, in 17 rules

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Windows
   * - ``V4.M5.AUX.2``, ``V5.M6.AUX.2``
     - 37,794 and 35,028
     - 327 each
   * - ``M1.S.2``, ``LIG.S.4-5``
     - 17,994 and 17,287
     - 275 each
   * - ``V2.M3.AUX.2``
     - 16,054
     - 299
   * - ``V7.M8.AUX.2``
     - 9,258
     - 296
   * - ``M4.S.5``, ``M5.S.5``
     - 4,054 and 1,632
     - 255 and 165
   * - ``LIG.LISD.S.7``, ``V0.S.1``, ``M4.S.3``, ``M4.S.4``, ``M8.S.6``, ``M8.S.8``, ``V1.S.4``, ``GATE.S.1``, ``LIG.SDT.S.8``
     - 1,396 to 14
     - 2 to 59

``GATE.S.1`` appeared only in five of the draws, in two windows, and is a
stock rule like the rest. A marker that several draws report is counted
once, in the window of the first draw that holds it. The 27 ``M8.S.6`` and
``M8.S.8`` markers run across the whole die along the M8 pin straps, so
every draw reports them.

Not covered
-----------

311 windows were drawn by no run: 138 over standard cells and 173 mostly
over macros (of the 205 windows that lie mostly over macros). The windows
left out hold few cells. Counted by their origin, the covered windows hold
58,393 of the 60,134 logic cells (median 178 per window), and the windows
left out 1,741 (median 0). Over the macros only the routing, the pins and
the supply grid could be found, since the macros have no layout.

The draws favour the same windows. Any two of seeds 2 to 6 share 54 to 68
windows where an even draw would share 26, and the last three seeds added 10 to 16 new
windows each, so further seeds add little. The map of
``scripts/drc_windows.py --map`` shows the covered windows (``#``), those
left out over cells (``.``) and those left out mostly over macros (``:``),
north up:

.. code-block:: text

   .#..:..:::##:::#.:..#.
   ....:##:#:##:::##:#.#.
   ....:##:::##:::..::##.
   ....:##:#:##:::.#:##..
   ....###:::##::#..::.#.
   ####:##:#:##:::#.::...
   ####:##:::####:#.::...
   ####:##:::####:#.::...
   ####:##:::##:::##::...
   ####:##:::###::##::#..
   ####:##::####::#.#:#..
   ####:##:::##:::##::###
   ####:##::###:::##::###
   ####:##:::###::##::###
   #..#:.#:::##:::##::###
   #..#:##:::##:####::###
   ...#:##:#:##:::###:###
   ####:##:::##::###:####
   ####:##:::##:#########
   #######:#:##:#########
   ####:###::##:#######..
   #######:::##:#######..
   ####:##:::.##..#.###..
   ########::.#:......#..
   ..##:##:::..:.#..#.#..
   .###:##:::.#:...#....#
   #########:..:.#.......
   ########.......##.....
   .#.######....#...#....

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
