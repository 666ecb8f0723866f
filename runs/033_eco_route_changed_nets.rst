ECO route on changed nets only
==============================

The ECO round of record "Full run with scan input branches" failed in its detailed
route with millions of violations. We changed the round so that only the nets it
changed are routed again, and split it into three sessions. The change did not
cure the failure, whose cause we have not found.

Guides
------

Every signal net of the routed database keeps its global route guides (293,698 of
293,702 nets have guides and a wire). The detailed router routes again every net
that has guides, over the wire that it already has. The failed round's track
assignment placed 1,338,503 vertical wires, as many as a first route, although it
had destroyed the wires of only 9,188 nets.

We tested this on the routed database with four threads. With the wires of every
ten thousandth signal net destroyed and the guides of every other signal net
cleared, track assignment placed 118,725 vertical wires, and the first iteration reached
10% with no violation. That test cleared the guides of signal nets only, so the
clock nets were routed again too; we did not count which of the wires were theirs. We stopped the test there.

Change
------

- After the incremental global route, only the nets that the round changed keep
  their guides. A changed net is a net of a repaired or moved cell, or a net whose
  pins differ from those before the repair, which covers removed buffers. The
  round stops if a changed net with more than one pin has no guide.
- The round runs in three sessions: repair (extraction, repair, legalization,
  incremental global route), detailed route without the timer, and a report with
  a second extraction. The repair session holds about 12 GB, and the router's
  session alone reached 24 GB.
- ``make eco`` builds ``6_3_eco_repair.odb``, ``6_3_eco.odb`` and
  ``reports/6_3_eco_routed.txt`` in turn. The final stage still reads the routed
  database.

Run
---

The repair session on the routed database of run 031 C gave the same repair as in
that record (1,251 repaired cells, 4,695 moved, setup +4.5 ps at SS before the
second route) and marked 9,192 nets for routing, four more than the legalization's
own list. Its detailed route session read the guides of those nets only, and track
assignment placed 52,967 vertical and 42,520 horizontal wires. A first attempt of
that session was stopped by the kernel for memory at 24.4 GB beside the whole
sign-off run of record "Whole sign-off run of the layout of 414a197".

The second attempt ran alone with ten threads. Its first iteration reached 10% with
no violation, then 2,574,355 violations at 20% and 3,773,173 at 30% and 40%,
against 2,597,030 and 3,805,565 in the failed round, which had routed every net
again. We stopped it. The violations therefore do not come from the nets routed
twice. They appear between 10% and 20% of the first iteration in both runs, and we
have not yet read the router's markers to find the rule and the place.
