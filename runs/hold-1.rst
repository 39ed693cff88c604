Run hold-1: why the post-route hold pass aborted
================================================

Scratch OpenROAD sessions at 4 threads on run rel-5's repaired route
(``12_route_repair.odb``, after 664 setup and slew swaps and no hold swap)
with the SPEF that its repair extracted from the same wires, and the
functional SDC. No cell was swapped before the first two probes.

================================================  =====================
probe                                             result
================================================  =====================
``find_timing_paths`` of the min paths under      296 paths, then an
2 ps, then for each path its pins, reading each   abort (signal 6) in
output pin's ``slack_max`` as it goes             the first paths
the same paths, all their output pins read        296 paths, 532 pins,
first, then ``slack_max`` of each pin             no abort
the hold pass of commit 010224a, which works      207 cells swapped
so, at 2 ps and a 40 ps setup reserve             slower in pass 0, none
                                                  in pass 1
================================================  =====================

So the abort in rel-5 came from reading a pin's setup slack while the min
paths of ``find_timing_paths`` were still held: OpenSTA then rebuilds the
paths under the objects still to be read. It had nothing to do with the
swaps, which is why commit 74db54c did not mend it. On rel-4's route the
pass had met a single path and read it before any other query (run
repair-1).

After the pass, on the same wires: setup at SS 0.0 ps (TNS 0.0), hold at SS
+11.8 ps, hold at FF -10.3 ps against -13.8 ps before, hold TNS at FF
-473.4 ps against -1,053.1. The 202 paths left under 2 ps have no cell of
the data path in the L or SL flavour with 40 ps of setup slack: most of
them run through hold buffers that are already R. Flavours alone therefore
do not close hold after rel-5's route. The route moved hold at FF from
+10.1 ps at global route to -13.8 ps, so the hold margin before routing, or
a buffer inserted after it, has to cover about 25 ps.
