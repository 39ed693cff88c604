Run grid-3: M8 strap edges clear of the stack landings
=======================================================

The power grid stage alone, at 4 threads in a scratch clone, on run rel-4's
pin placement database (``4_pins.odb``), once for each strap setting below.
Its M8 shapes (straps, joins and the M8 landings of every via stack) were
read from ``5_grid.odb``, written to a GDS of layer 80/0 alone, and the DRC
deck that rel-4's sign-off run had written was run over that GDS with
klayout, over the whole die and not only sign-off's windows. Signal routing
uses M2 to M7, so the final M8 is the grid's M8. This is a probe of the grid
only: sign-off's own DRC on a GDS with the new straps comes from run rel-5.

Rel-4's sign-off found M8.L.1 (minimum feature length, 40 nm) 126 times and
M8.S.1 (40 nm between edges of 80 nm or more) 56 times in its 82 windows,
rules that stock blocks do not break. The markers sat where a hole around a
stack of the other net crossed a strap's edge and ended 10 nm inside it, and
where a landing of the strap's own net stood 20 nm outside the edge. The
5.6 um strap pitch is no multiple of the 0.54 um row pair, so the edges
drifted across the landings from strap to strap.

===========================================  ======  ======  ======  ======  ======
straps                                       M8.L.1  M8.S.1  M8.S.6  M8.S.8  M8.W.2
===========================================  ======  ======  ======  ======  ======
rel-4: 1.8 um every 5.6 um                   510     240     535     5,196   17,092
1.76 um every 5.4 um, edges at fixed phase   132     66      123     1,442   16,636
the same, holes carried past short steps     0       0       0       1,367   16,360
and landings beside an edge joined
1.7 um every 5.4 um, with both               0       0       0       5,352   16,442
1.76 um every 5.94 um, with both (chosen)    0       0       0       4,923   16,316
===========================================  ======  ======  ======  ======  ======

With a pitch of whole row pairs, the markers left in the second row all lay
over the coefficient SRAMs, whose supply pins, and so their stacks'
landings, stand at any phase to the straps. The third row adds the two
geometric fixes of the power grid stage (commit 11d8282); its first try made
joins of zero height where a landing touched an edge, and
``check_power_grid`` then failed on VDD (PSM-0069), so a join needs a gap.
At 5.4 um the two straps of a period stand 0.94 um apart, under the 1 um
that M8.S.8 asks beside edges 1 um long, and 20 of that row's M8.S.8
markers are whole strap gaps. At 5.94 um (eleven row pairs) the gap is
1.21 um and the VSS strap meets the VDD landings as the VDD strap meets the
VSS landings.

M8.W.2 (the 40 nm landings themselves) and M8.S.8 (landings within 1 um of
a long strap edge) are broken by stock blocks too, and sign-off does not
judge them. Their counts are regions that klayout merges, so a row in which
whole strap gaps fail swallows the landing markers inside them, and the
counts do not compare across rows. Both nets' feed points for sign-off stay
108 (VDD) and 120 (VSS), and ``check_power_grid`` passes on both nets.
