========================================================
r56: ECO stage attempts on rerouted nets, commit f1cc91a
========================================================

1 Runs
======

Three changes to the ECO stage of run r55 were each judged on a full ECO
run, with the frozen check, the clock report, the route check and the
worst slack. The third one is the stage of commit f1cc91a.

1. Short scan links. Each new flop links to a near member of a chain of its
   domain, and the chains are balanced again by handing release flops to a
   neighbouring chain where two chains pass within 40 um of each other. Thirteen
   handoffs were needed, with links of 36 to 54 um.
2. Spacing. Double spacing is kept only for new scan links over 1,000 um,
   of which none is left.
3. Shared gates. A cone gate that the layout already has, with the same
   function and every input pin on the same signal ahead of any buffers, is
   used instead of a copy. 33 of the 452 cone gates matched, since synthesis
   of the patched RTL builds the unchanged parts of the cones differently.

2 Result
========

The figures of the four runs are listed below (worst setup and hold in ns
after extraction, capture equal to func).

=================== ===== ======= ====== ====== =========== =========== =========== ===========
Run                 Added Removed Moved  Nets   func slow   func fast   shift slow  shift fast
=================== ===== ======= ====== ====== =========== =========== =========== ===========
r55                 666   97      0      1,635  .463 / .183 1.360 /.100 1.028 /.283 2.377 /.080
1, short links      642   97      0      1,541  .471 / .182 1.362 /.098 1.031 /.282 2.377 /.080
2, with 1           651   97      0      1,395  .463 / .183 1.363 /.101 1.031 /.282 2.377 /.080
3, with 1 and 2     645   94      0      1,352  .433 / .183 1.362 /.099 1.024 /.283 2.377 /.080
=================== ===== ======= ====== ====== =========== =========== =========== ===========

Every run had no router, antenna or unrouted fault and passed the clock
report, the worst clock-path slew being 0.171 ns (limit 0.175 ns). Nothing
was resized. The figures of attempt 1 come from a comparison of the two
DEFs, which was within two nets of the frozen check on the other runs.
Attempt 3 runs the same at eight and at five threads. On its layout the
equivalence check against the patched synthesis and the scan shift
simulation of all 16 chains passed. Shared gates cost 30 ps of setup slack
in func at the slow corner, through the extra load on the shared gates.

3 Miss
======

The goal of at most 1,200 rerouted nets is still missed, by 152. Of the
1,352, 645 are new nets, 94 removed, 303 changed pins and 312 neighbours
that the detailed router moved beside new or changed wiring. Only routing
the ECO's nets with every other net's wires held would leave the
neighbours alone, which would give about 1,040. That is a change of the
stage's structure that was not made. The item stands in signoff/pending
with this figure.
